`timescale 1ns/1ps

module melrose_tb;

  import melrose_tb_program::*;

  // CLOCKS AND RESETS
  realtime     clk_period = 8.194;
  realtime     pclk_period = 31.25;
  realtime     reset_length = 100.0;        // the specification's minimum for both resets
  logic        clk = 0;
  logic        pclk = 0;
  logic        rst_n = 0;
  logic        presetn = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  // AHB-LITE MANAGER
  logic [31:0] m_haddr;
  logic [1:0]  m_htrans;
  logic        m_hwrite;
  logic [2:0]  m_hsize;
  logic [2:0]  m_hburst;
  logic [3:0]  m_hprot;
  logic        m_hmastlock;
  logic [31:0] m_hwdata;
  logic [31:0] m_hrdata;
  logic        m_hready;
  logic        m_hresp;

  // AHB-LITE SUBORDINATE
  logic        s_hsel = 0;
  logic [31:0] s_haddr = 0;
  logic [1:0]  s_htrans = 0;
  logic        s_hwrite = 0;
  logic [2:0]  s_hsize = 0;
  logic [2:0]  s_hburst = 0;
  logic [3:0]  s_hprot = 0;
  logic        s_hmastlock = 0;
  logic [31:0] s_hwdata = 0;
  logic        s_hready;
  logic        s_hreadyout;
  logic        s_hresp;
  logic [31:0] s_hrdata;

  // APB
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // ENTROPY, INTERRUPTS, ALARMS
  logic        ent_valid;
  logic [31:0] ent_data;
  logic        ent_ready;
  logic [15:0] irq;
  logic [7:0]  alarm;

  // The bench is the only manager on the subordinate bus, so HREADY is the subordinate's own HREADYOUT.
  assign s_hready = s_hreadyout;

  melrose dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .m_haddr     (m_haddr),
    .m_htrans    (m_htrans),
    .m_hwrite    (m_hwrite),
    .m_hsize     (m_hsize),
    .m_hburst    (m_hburst),
    .m_hprot     (m_hprot),
    .m_hmastlock (m_hmastlock),
    .m_hwdata    (m_hwdata),
    .m_hrdata    (m_hrdata),
    .m_hready    (m_hready),
    .m_hresp     (m_hresp),
    .s_hsel      (s_hsel),
    .s_haddr     (s_haddr),
    .s_htrans    (s_htrans),
    .s_hwrite    (s_hwrite),
    .s_hsize     (s_hsize),
    .s_hburst    (s_hburst),
    .s_hprot     (s_hprot),
    .s_hmastlock (s_hmastlock),
    .s_hwdata    (s_hwdata),
    .s_hready    (s_hready),
    .s_hreadyout (s_hreadyout),
    .s_hresp     (s_hresp),
    .s_hrdata    (s_hrdata),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .ent_valid   (ent_valid),
    .ent_data    (ent_data),
    .ent_ready   (ent_ready),
    .irq         (irq),
    .alarm       (alarm),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  melrose_tb_manager manager (
    .clk         (clk),
    .rst_n       (rst_n),
    .m_haddr     (m_haddr),
    .m_htrans    (m_htrans),
    .m_hwrite    (m_hwrite),
    .m_hsize     (m_hsize),
    .m_hburst    (m_hburst),
    .m_hprot     (m_hprot),
    .m_hmastlock (m_hmastlock),
    .m_hwdata    (m_hwdata),
    .m_hrdata    (m_hrdata),
    .m_hready    (m_hready),
    .m_hresp     (m_hresp),
    .irq         (irq)
  );

  melrose_tb_entropy entropy (
    .clk         (clk),
    .rst_n       (rst_n),
    .ent_ready   (ent_ready),
    .ent_valid   (ent_valid),
    .ent_data    (ent_data)
  );

  `include "melrose_tb_checks.svh"
  `include "melrose_tb_drivers.svh"
  `include "melrose_tb_tests.svh"
  `include "melrose_tb_mends.svh"

endmodule
