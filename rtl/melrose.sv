// Melrose-CPU, a side-channel-hardened RV32IM core with its memories and ports.
module melrose (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  output logic [31:0] m_haddr,
  output logic [1:0]  m_htrans,
  output logic        m_hwrite,
  output logic [2:0]  m_hsize,
  output logic [2:0]  m_hburst,
  output logic [3:0]  m_hprot,
  output logic        m_hmastlock,
  output logic [31:0] m_hwdata,
  input  logic [31:0] m_hrdata,
  input  logic        m_hready,
  input  logic        m_hresp,

  input  logic        s_hsel,
  input  logic [31:0] s_haddr,
  input  logic [1:0]  s_htrans,
  input  logic        s_hwrite,
  input  logic [2:0]  s_hsize,
  input  logic [2:0]  s_hburst,
  input  logic [3:0]  s_hprot,
  input  logic        s_hmastlock,
  input  logic [31:0] s_hwdata,
  input  logic        s_hready,
  output logic        s_hreadyout,
  output logic        s_hresp,
  output logic [31:0] s_hrdata,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        ent_valid,
  input  logic [31:0] ent_data,
  output logic        ent_ready,

  input  logic [15:0] irq,
  output logic [7:0]  alarm,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,              // used only after scan stitching
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic core_reset_for_pclk;
  logic apb_reset_for_clk;

  melrose_reset u_reset (
    .clk                 (clk),
    .pclk                (pclk),
    .rst_n               (rst_n),
    .presetn             (presetn),
    .test_mode           (test_mode),
    .core_rst_n          (core_rst_n),
    .apb_rst_n           (apb_rst_n),
    .core_reset_for_pclk (core_reset_for_pclk),
    .apb_reset_for_clk   (apb_reset_for_clk)
  );

  // CONTROL PORT AND SETTINGS
  logic        crypto_present;
  logic [7:0]  alarm_event;
  logic        running;
  logic        seeded;
  logic        boot_failed;
  logic        shuffle_en;
  logic [3:0]  dummy_k;
  logic [5:0]  hold_en;
  logic [3:0]  hold_rate;
  logic [15:0] reseed_interval;
  logic [15:0] ent_timeout;
  logic        start;

  melrose_ctrl u_ctrl (
    .pclk                (pclk),
    .apb_rst_n           (apb_rst_n),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .core_reset_for_pclk (core_reset_for_pclk),
    .apb_reset_for_clk   (apb_reset_for_clk),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .revision            (crypto_present),
    .alarm_event         (alarm_event),
    .alarm               (alarm),
    .running             (running),
    .seeded              (seeded),
    .shuffle_en          (shuffle_en),
    .dummy_k             (dummy_k),
    .hold_en             (hold_en),
    .hold_rate           (hold_rate),
    .reseed_interval     (reseed_interval),
    .ent_timeout         (ent_timeout),
    .start               (start)
  );

  // RANDOM EXPANDER AND HOLDS
  logic [95:0] random;
  logic        alarm_starve;
  logic        alarm_zero;
  logic        upcoming_writeback_hold;
  logic [5:0]  hold;

  melrose_rng u_rng (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .ent_valid       (ent_valid),
    .ent_data        (ent_data),
    .ent_ready       (ent_ready),
    .reseed_interval (reseed_interval),
    .ent_timeout     (ent_timeout),
    .seeded          (seeded),
    .boot_failed     (boot_failed),
    .random          (random),
    .alarm_starve    (alarm_starve),
    .alarm_zero      (alarm_zero)
  );

  melrose_hold u_hold (
    .clk                     (clk),
    .core_rst_n              (core_rst_n),
    .active                  (running),
    .hold_en                 (hold_en),
    .hold_rate               (hold_rate),
    .random                  (random[17:0]),
    .upcoming_writeback_hold (upcoming_writeback_hold),
    .hold                    (hold)
  );

  // CORE START
  // The core starts on a start pulse once every generator is seeded, and
  // never after a failed boot.
  logic start_seen;
  logic running_state;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_seen <= 1'b0;
      running_state <= 1'b0;
    end else begin
      if (start) begin
        start_seen <= 1'b1;
      end
      if (start_seen && seeded && !boot_failed) begin
        running_state <= 1'b1;
      end
    end
  end

  assign running = running_state;

  // STAGE ADVANCE
  // A hold keeps its stage and stalls every earlier one, and a bubble goes
  // into the stage after it.
  logic [5:0] stall;
  logic [5:0] advance;

  assign stall[5] = hold[5];
  assign stall[4] = hold[4] || stall[5];
  assign stall[3] = hold[3] || stall[4];
  assign stall[2] = hold[2] || stall[3];
  assign stall[1] = hold[1] || stall[2];
  assign stall[0] = hold[0] || stall[1];
  assign advance = ~stall;

  // MEMORIES
  logic         fetch_read;
  logic [9:0]   fetch_bundle;
  logic         fetch_lock;
  logic [127:0] fetch_data;
  logic         fetch_yield;
  logic         code_relief;
  logic         redirect_address;
  logic [9:0]   code_target;
  logic         core_req;
  logic         core_key;
  logic         core_write;
  logic [10:0]  core_word;
  logic [31:0]  core_wdata;
  logic [5:0]   core_capture;
  logic [5:0][31:0] core_rdata;
  logic [5:0]   core_lock;
  logic         mem_relief;
  logic         sub_violation;

  melrose_mem u_mem (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .fetch_read    (fetch_read),
    .fetch_bundle  (fetch_bundle),
    .fetch_lock    (fetch_lock),
    .fetch_redirect (redirect_address),
    .fetch_target  (code_target),
    .fetch_data    (fetch_data),
    .fetch_yield   (fetch_yield),
    .code_relief   (code_relief),
    .core_req      (core_req),
    .core_key      (core_key),
    .core_write    (core_write),
    .core_word     (core_word),
    .core_wdata    (core_wdata),
    .core_capture  (core_capture),
    .core_rdata    (core_rdata),
    .core_lock     (core_lock),
    .mem_relief    (mem_relief),
    .s_hsel        (s_hsel),
    .s_haddr       (s_haddr),
    .s_htrans      (s_htrans),
    .s_hwrite      (s_hwrite),
    .s_hsize       (s_hsize),
    .s_hburst      (s_hburst),
    .s_hprot       (s_hprot),
    .s_hmastlock   (s_hmastlock),
    .s_hwdata      (s_hwdata),
    .s_hready      (s_hready),
    .s_hreadyout   (s_hreadyout),
    .s_hresp       (s_hresp),
    .s_hrdata      (s_hrdata),
    .sub_violation (sub_violation)
  );

  // REDIRECT AND FLUSH
  logic        execute_redirect;
  logic        execute_redirect_fetch;
  logic [31:2] execute_target;
  logic        execute_in_window;
  logic        execute_redirect_possible;
  logic        late_trap_valid;
  logic [4:0]  late_trap_code;
  logic [31:2] late_trap_pc;
  logic [31:0] late_trap_value;
  logic [31:2] trap_vector;
  logic        redirect_valid;
  logic [31:2] redirect_target;
  logic        redirect_in_window;
  logic        flush;
  logic        park_needed;
  logic        replay_trap;
  logic        replay_trap_load;

  assign redirect_valid = execute_redirect || late_trap_valid;
  assign redirect_address = execute_redirect_fetch || late_trap_valid;  // same, lightly loaded for fetch
  assign redirect_target = late_trap_valid ? trap_vector : execute_target;
  assign redirect_in_window = late_trap_valid ? (trap_vector[31:14] == 18'd0) : execute_in_window;
  assign flush = redirect_valid;

  // STAGE CLOCKS
  logic fetch_clk;
  logic issue_clk;
  logic read_clk;
  logic execute_clk;
  logic operand_clk;
  logic memory_clk;
  logic writeback_clk;
  logic execute_valid;

  // The enables of the fetch, issue and read gates are kit cells, so that
  // synthesis keeps them apart from the stall logic. Placement copies each
  // gate once for every eight registers, and the copies load its enable heavily.
  logic fetch_enable;
  logic issue_enable;
  logic read_enable;

  sg13g2_nor2_2 u_fetch_enable (
    .A (hold[0]),
    .B (stall[1]),
    .Y (fetch_enable)
  );

  sg13g2_nor2_2 u_issue_enable (
    .A (hold[1]),
    .B (stall[2]),
    .Y (issue_enable)
  );

  sg13g2_nor2_2 u_read_enable (
    .A (hold[2]),
    .B (stall[3]),
    .Y (read_enable)
  );

  melrose_clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (fetch_enable),
    .scan_en (scan_en),
    .gclk    (fetch_clk)
  );

  melrose_clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (issue_enable),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  melrose_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  melrose_clock_gate u_execute_gate (
    .clk     (clk),
    .enable  (advance[3] || late_trap_valid),
    .scan_en (scan_en),
    .gclk    (execute_clk)
  );

  // The operand registers also run while execute is held, to keep bypassed values.
  melrose_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (advance[3] || execute_valid),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  melrose_clock_gate u_memory_gate (
    .clk     (clk),
    .enable  (advance[4]),
    .scan_en (scan_en),
    .gclk    (memory_clk)
  );

  melrose_clock_gate u_writeback_gate (
    .clk     (clk),
    .enable  (advance[5]),
    .scan_en (scan_en),
    .gclk    (writeback_clk)
  );

  // FETCH
  logic         take;
  logic         bundle_valid;
  logic [127:0] bundle_word;
  logic [31:4]  bundle_address;
  logic [1:0]   bundle_first;
  logic         bundle_fault;

  melrose_fetch u_fetch (
    .clk               (fetch_clk),
    .core_clk          (clk),
    .core_rst_n        (core_rst_n),
    .running           (running),
    .stall             (stall[0]),
    .redirect_valid    (redirect_address),
    .redirect_target   (redirect_target),
    .redirect_in_window (redirect_in_window),
    .redirect_possible (execute_redirect_possible || late_trap_valid),
    .take              (take),
    .fetch_data        (fetch_data),
    .fetch_yield       (fetch_yield),
    .fetch_read        (fetch_read),
    .fetch_bundle      (fetch_bundle),
    .fetch_lock        (fetch_lock),
    .bundle_valid      (bundle_valid),
    .bundle_word       (bundle_word),
    .bundle_address    (bundle_address),
    .bundle_first      (bundle_first),
    .bundle_fault      (bundle_fault)
  );

  // ISSUE
  logic        issue_block;
  logic        memory_block;
  logic        memory_busy;
  logic        barrier_block;
  logic        divide_busy;
  logic        csr_busy;
  logic        interrupt_request;
  logic [3:0]  interrupt_index;
  logic        wake;
  logic        pipeline_empty;
  logic [31:0] long_set;
  logic [31:0] long_clear;

  logic        issue_valid;
  logic        issue_dummy;
  logic        issue_interrupt;
  logic [3:0]  issue_interrupt_index;
  logic [31:0] issue_instruction;
  logic [31:2] issue_pc;
  logic        issue_fetch_fault;
  logic        issue_illegal;
  logic [4:0]  issue_rs1;
  logic [4:0]  issue_rs2;
  logic [4:0]  issue_rd;
  logic        issue_use_rs1;
  logic        issue_use_rs2;
  logic        issue_write_rd;
  logic        issue_memory;
  logic        issue_subword_store;
  logic        issue_barrier;
  logic        issue_divide;
  logic        issue_csr;
  logic [3:0]  issue_dummy_operation;
  logic [4:0]  issue_shadow_source;
  logic [4:0]  issue_shadow_target;
  logic [31:0] issue_random_word;
  logic [1:0]  issue_dummy_detail;

  melrose_issue u_issue (
    .clk                   (clk),
    .issue_clk             (issue_clk),
    .core_rst_n            (core_rst_n),
    .stall                 (stall[1]),
    .fetch_stall           (stall[0]),
    .flush                 (flush),
    .crypto_present        (crypto_present),
    .bundle_valid          (bundle_valid),
    .bundle_word           (bundle_word),
    .bundle_address        (bundle_address),
    .bundle_first          (bundle_first),
    .bundle_fault          (bundle_fault),
    .take                  (take),
    .shuffle_en            (shuffle_en),
    .dummy_k               (dummy_k),
    .random                (random[95:18]),
    .issue_block           (issue_block),
    .memory_block          (memory_block),
    .memory_busy           (memory_busy),
    .barrier_block         (barrier_block),
    .divide_busy           (divide_busy),
    .csr_busy              (csr_busy),
    .interrupt_request     (interrupt_request),
    .interrupt_index       (interrupt_index),
    .wake                  (wake),
    .pipeline_empty        (pipeline_empty),
    .long_set              (long_set),
    .long_clear            (long_clear),
    .issue_valid           (issue_valid),
    .issue_dummy           (issue_dummy),
    .issue_interrupt       (issue_interrupt),
    .issue_interrupt_index (issue_interrupt_index),
    .issue_instruction     (issue_instruction),
    .issue_pc              (issue_pc),
    .issue_fetch_fault     (issue_fetch_fault),
    .issue_illegal         (issue_illegal),
    .issue_rs1             (issue_rs1),
    .issue_rs2             (issue_rs2),
    .issue_rd              (issue_rd),
    .issue_use_rs1         (issue_use_rs1),
    .issue_use_rs2         (issue_use_rs2),
    .issue_write_rd        (issue_write_rd),
    .issue_memory          (issue_memory),
    .issue_subword_store   (issue_subword_store),
    .issue_barrier         (issue_barrier),
    .issue_divide          (issue_divide),
    .issue_csr             (issue_csr),
    .issue_dummy_operation (issue_dummy_operation),
    .issue_shadow_source   (issue_shadow_source),
    .issue_shadow_target   (issue_shadow_target),
    .issue_random_word     (issue_random_word),
    .issue_dummy_detail    (issue_dummy_detail)
  );

  // READ
  logic [4:0]  register_read_a;
  logic [4:0]  register_read_b;
  logic [31:0] register_data_a;
  logic [31:0] register_data_b;
  logic [4:0]  shadow_read;
  logic [31:0] shadow_data;
  logic        register_write_enable;
  logic [4:0]  register_write_address;
  logic [31:0] register_write_data;
  logic        upcoming_write_enable;
  logic [4:0]  upcoming_write_address;
  logic        shadow_write_enable;
  logic [4:0]  shadow_write_select;
  logic [31:0] shadow_write_data;

  logic        read_valid;
  logic        read_memory;
  logic        read_subword_store;
  logic        read_barrier;
  logic        read_divide;
  logic        read_csr;

  logic        decoded_valid;
  logic        decoded_dummy;
  logic        decoded_interrupt;
  logic [3:0]  decoded_interrupt_index;
  logic        decoded_fetch_fault;
  logic        decoded_illegal;
  logic [31:2] decoded_pc;
  logic [31:0] decoded_instruction;
  logic [31:0] decoded_operand_a;
  logic [31:0] decoded_operand_b;
  logic [31:0] decoded_immediate;
  logic [4:0]  decoded_rs1;
  logic [4:0]  decoded_rs2;
  logic        decoded_use_rs1;
  logic        decoded_use_rs2;
  logic [4:0]  decoded_rd;
  logic        decoded_write_rd;
  logic [3:0]  decoded_alu_operation;
  logic        decoded_a_pc;
  logic        decoded_a_zero;
  logic        decoded_b_immediate;
  logic        decoded_branch;
  logic        decoded_jal;
  logic        decoded_jalr;
  logic        decoded_load;
  logic        decoded_store;
  logic        decoded_multiply;
  logic        decoded_divide;
  logic        decoded_csr;
  logic        decoded_sha;
  logic        decoded_aes;
  logic        decoded_ecall;
  logic        decoded_ebreak;
  logic        decoded_mret;
  logic        decoded_fence_i;
  logic        decoded_barrier;
  logic [2:0]  decoded_funct3;
  logic [2:0]  decoded_crypto_operation;
  logic [1:0]  decoded_crypto_select;

  melrose_decode u_decode (
    .clk                      (clk),
    .read_clk                 (read_clk),
    .core_rst_n               (core_rst_n),
    .advance                  (advance[2]),
    .flush                    (flush),
    .crypto_present           (crypto_present),
    .issue_valid              (issue_valid),
    .issue_dummy              (issue_dummy),
    .issue_interrupt          (issue_interrupt),
    .issue_interrupt_index    (issue_interrupt_index),
    .issue_instruction        (issue_instruction),
    .issue_pc                 (issue_pc),
    .issue_fetch_fault        (issue_fetch_fault),
    .issue_illegal            (issue_illegal),
    .issue_rs1                (issue_rs1),
    .issue_rs2                (issue_rs2),
    .issue_rd                 (issue_rd),
    .issue_use_rs1            (issue_use_rs1),
    .issue_use_rs2            (issue_use_rs2),
    .issue_write_rd           (issue_write_rd),
    .issue_memory             (issue_memory),
    .issue_subword_store      (issue_subword_store),
    .issue_barrier            (issue_barrier),
    .issue_divide             (issue_divide),
    .issue_csr                (issue_csr),
    .issue_dummy_operation    (issue_dummy_operation),
    .issue_shadow_source      (issue_shadow_source),
    .issue_shadow_target      (issue_shadow_target),
    .issue_random_word        (issue_random_word),
    .issue_dummy_detail       (issue_dummy_detail),
    .register_read_a          (register_read_a),
    .register_read_b          (register_read_b),
    .register_data_a          (register_data_a),
    .register_data_b          (register_data_b),
    .shadow_read              (shadow_read),
    .shadow_data              (shadow_data),
    .writeback_enable         (register_write_enable),
    .writeback_address        (register_write_address),
    .writeback_data           (register_write_data),
    .read_valid               (read_valid),
    .read_memory              (read_memory),
    .read_subword_store       (read_subword_store),
    .read_barrier             (read_barrier),
    .read_divide              (read_divide),
    .read_csr                 (read_csr),
    .decoded_valid            (decoded_valid),
    .decoded_dummy            (decoded_dummy),
    .decoded_interrupt        (decoded_interrupt),
    .decoded_interrupt_index  (decoded_interrupt_index),
    .decoded_fetch_fault      (decoded_fetch_fault),
    .decoded_illegal          (decoded_illegal),
    .decoded_pc               (decoded_pc),
    .decoded_instruction      (decoded_instruction),
    .decoded_operand_a        (decoded_operand_a),
    .decoded_operand_b        (decoded_operand_b),
    .decoded_immediate        (decoded_immediate),
    .decoded_rs1              (decoded_rs1),
    .decoded_rs2              (decoded_rs2),
    .decoded_use_rs1          (decoded_use_rs1),
    .decoded_use_rs2          (decoded_use_rs2),
    .decoded_rd               (decoded_rd),
    .decoded_write_rd         (decoded_write_rd),
    .decoded_alu_operation    (decoded_alu_operation),
    .decoded_a_pc             (decoded_a_pc),
    .decoded_a_zero           (decoded_a_zero),
    .decoded_b_immediate      (decoded_b_immediate),
    .decoded_branch           (decoded_branch),
    .decoded_jal              (decoded_jal),
    .decoded_jalr             (decoded_jalr),
    .decoded_load             (decoded_load),
    .decoded_store            (decoded_store),
    .decoded_multiply         (decoded_multiply),
    .decoded_divide           (decoded_divide),
    .decoded_csr              (decoded_csr),
    .decoded_sha              (decoded_sha),
    .decoded_aes              (decoded_aes),
    .decoded_ecall            (decoded_ecall),
    .decoded_ebreak           (decoded_ebreak),
    .decoded_mret             (decoded_mret),
    .decoded_fence_i          (decoded_fence_i),
    .decoded_barrier          (decoded_barrier),
    .decoded_funct3           (decoded_funct3),
    .decoded_crypto_operation (decoded_crypto_operation),
    .decoded_crypto_select    (decoded_crypto_select)
  );

  melrose_regfile u_regfile (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .upcoming_write_enable  (upcoming_write_enable),
    .upcoming_write_address (upcoming_write_address),
    .write_data             (register_write_data),
    .read_address_a         (register_read_a),
    .read_address_b         (register_read_b),
    .read_data_a            (register_data_a),
    .read_data_b            (register_data_b)
  );

  melrose_shadow u_shadow (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .write_enable (shadow_write_enable),
    .write_select (shadow_write_select),
    .write_data   (shadow_write_data),
    .read_select  (shadow_read),
    .read_data    (shadow_data)
  );

  // EXECUTE
  logic        replay_allowed;
  logic        replay_valid;
  logic        replay_ready;
  logic        replay_open;
  logic        replay_select;
  logic        replay_store;
  logic [2:0]  replay_funct3;
  logic [31:0] replay_address;
  logic [31:0] replay_data;
  logic [4:0]  replay_rd;
  logic        replay_write_rd;
  logic [31:2] replay_pc;
  logic        memory_forward_valid;
  logic [4:0]  memory_forward_rd;
  logic [31:0] memory_forward_value;
  logic        writeback_forward_valid;
  logic [4:0]  writeback_forward_rd;
  logic [31:0] writeback_forward_value;
  logic        writeback_forward_next_valid;
  logic [4:0]  writeback_forward_next_rd;

  logic        csr_commit;
  logic [11:0] csr_address;
  logic [1:0]  csr_funct3;
  logic [31:0] csr_write_data;
  logic        csr_write;
  logic [31:0] csr_read_data;
  logic        decoded_csr_illegal;
  logic        trap_valid;
  logic        trap_interrupt;
  logic [4:0]  trap_code;
  logic [31:2] trap_pc;
  logic [31:0] trap_value;
  logic        mret_valid;
  logic [31:2] return_address;

  logic        ram_request;
  logic        ram_key;
  logic        ram_write;
  logic [10:0] ram_word;
  logic [31:0] ram_data;
  logic        manager_request;
  logic        manager_write;
  logic [1:0]  manager_size;
  logic [31:0] manager_address;
  logic [31:0] manager_data;
  logic        manager_load;
  logic [2:0]  manager_funct3;
  logic [4:0]  manager_rd;
  logic [31:2] manager_pc;
  logic        park_valid;
  logic        park_store;
  logic [2:0]  park_funct3;
  logic [31:0] park_address;
  logic [31:0] park_data;
  logic [4:0]  park_rd;
  logic        park_write_rd;
  logic [31:2] park_pc;
  logic        long_set_valid;
  logic [4:0]  long_set_rd;

  logic        divider_busy;
  logic        divide_done;
  logic        divide_done_next;
  logic [31:0] divide_result;
  logic [4:0]  divide_rd;
  logic        divide_take;
  logic [31:0] multiply_result;
  logic [31:0] aes_result;

  logic        next_valid;
  logic        next_dummy;
  logic        next_retire;
  logic [4:0]  next_rd;
  logic        next_write;
  logic [31:0] next_value;
  logic        next_value_ready;
  logic        next_load;
  logic        next_multiply;
  logic        next_aes;
  logic [2:0]  next_bank;
  logic [1:0]  next_offset;
  logic [2:0]  next_funct3;
  logic        next_merge;
  logic        next_merge_key;
  logic [10:0] next_merge_word;
  logic [31:0] next_store_data;
  logic        next_clear_long;

  logic        execute_memory;
  logic        execute_subword_store;
  logic        execute_barrier;
  logic        execute_divide;

  melrose_execute u_execute (
    .clk                      (clk),
    .execute_clk              (execute_clk),
    .operand_clk              (operand_clk),
    .core_rst_n               (core_rst_n),
    .advance_read             (advance[2]),
    .advance                  (advance[3]),
    .advance_memory           (advance[4]),
    .advance_writeback        (advance[5]),
    .flush                    (flush),
    .kill                     (late_trap_valid),
    .decoded_valid            (decoded_valid),
    .decoded_dummy            (decoded_dummy),
    .decoded_interrupt        (decoded_interrupt),
    .decoded_interrupt_index  (decoded_interrupt_index),
    .decoded_fetch_fault      (decoded_fetch_fault),
    .decoded_illegal          (decoded_illegal),
    .decoded_csr_illegal      (decoded_csr_illegal),
    .decoded_pc               (decoded_pc),
    .decoded_instruction      (decoded_instruction),
    .decoded_operand_a        (decoded_operand_a),
    .decoded_operand_b        (decoded_operand_b),
    .decoded_immediate        (decoded_immediate),
    .decoded_rs1              (decoded_rs1),
    .decoded_rs2              (decoded_rs2),
    .decoded_use_rs1          (decoded_use_rs1),
    .decoded_use_rs2          (decoded_use_rs2),
    .decoded_rd               (decoded_rd),
    .decoded_write_rd         (decoded_write_rd),
    .decoded_alu_operation    (decoded_alu_operation),
    .decoded_a_pc             (decoded_a_pc),
    .decoded_a_zero           (decoded_a_zero),
    .decoded_b_immediate      (decoded_b_immediate),
    .decoded_branch           (decoded_branch),
    .decoded_jal              (decoded_jal),
    .decoded_jalr             (decoded_jalr),
    .decoded_load             (decoded_load),
    .decoded_store            (decoded_store),
    .decoded_multiply         (decoded_multiply),
    .decoded_divide           (decoded_divide),
    .decoded_csr              (decoded_csr),
    .decoded_sha              (decoded_sha),
    .decoded_aes              (decoded_aes),
    .decoded_ecall            (decoded_ecall),
    .decoded_ebreak           (decoded_ebreak),
    .decoded_mret             (decoded_mret),
    .decoded_fence_i          (decoded_fence_i),
    .decoded_barrier          (decoded_barrier),
    .decoded_funct3           (decoded_funct3),
    .decoded_crypto_operation (decoded_crypto_operation),
    .decoded_crypto_select    (decoded_crypto_select),
    .replay_valid             (replay_valid),
    .replay_select            (replay_select),
    .replay_store             (replay_store),
    .replay_funct3            (replay_funct3),
    .replay_address           (replay_address),
    .replay_data              (replay_data),
    .replay_rd                (replay_rd),
    .replay_write_rd          (replay_write_rd),
    .replay_pc                (replay_pc),
    .memory_forward_valid     (memory_forward_valid),
    .memory_forward_rd        (memory_forward_rd),
    .memory_forward_value     (memory_forward_value),
    .writeback_forward_valid  (writeback_forward_valid),
    .writeback_forward_rd     (writeback_forward_rd),
    .writeback_forward_value  (writeback_forward_value),
    .writeback_forward_next_valid (writeback_forward_next_valid),
    .writeback_forward_next_rd (writeback_forward_next_rd),
    .park_needed              (park_needed),
    .replay_trap              (replay_trap),
    .replay_trap_load         (replay_trap_load),
    .csr_commit               (csr_commit),
    .csr_address              (csr_address),
    .csr_funct3               (csr_funct3),
    .csr_write_data           (csr_write_data),
    .csr_write                (csr_write),
    .csr_read_data            (csr_read_data),
    .trap_valid               (trap_valid),
    .trap_interrupt           (trap_interrupt),
    .trap_code                (trap_code),
    .trap_pc                  (trap_pc),
    .trap_value               (trap_value),
    .mret_valid               (mret_valid),
    .trap_vector              (trap_vector),
    .return_address           (return_address),
    .redirect_valid           (execute_redirect),
    .redirect_fetch           (execute_redirect_fetch),
    .redirect_target          (execute_target),
    .redirect_in_window       (execute_in_window),
    .redirect_possible        (execute_redirect_possible),
    .ram_request              (ram_request),
    .ram_key                  (ram_key),
    .ram_write                (ram_write),
    .ram_word                 (ram_word),
    .ram_data                 (ram_data),
    .manager_request          (manager_request),
    .manager_write            (manager_write),
    .manager_size             (manager_size),
    .manager_address          (manager_address),
    .manager_data             (manager_data),
    .manager_load             (manager_load),
    .manager_funct3           (manager_funct3),
    .manager_rd               (manager_rd),
    .manager_pc               (manager_pc),
    .park_valid               (park_valid),
    .park_store               (park_store),
    .park_funct3              (park_funct3),
    .park_address             (park_address),
    .park_data                (park_data),
    .park_rd                  (park_rd),
    .park_write_rd            (park_write_rd),
    .park_pc                  (park_pc),
    .long_set_valid           (long_set_valid),
    .long_set_rd              (long_set_rd),
    .divide_busy              (divider_busy),
    .divide_done              (divide_done),
    .divide_done_next         (divide_done_next),
    .divide_result            (divide_result),
    .divide_rd                (divide_rd),
    .divide_take              (divide_take),
    .multiply_result          (multiply_result),
    .aes_result               (aes_result),
    .crypto_present           (crypto_present),
    .next_valid               (next_valid),
    .next_dummy               (next_dummy),
    .next_retire              (next_retire),
    .next_rd                  (next_rd),
    .next_write               (next_write),
    .next_value               (next_value),
    .next_value_ready         (next_value_ready),
    .next_load                (next_load),
    .next_multiply            (next_multiply),
    .next_aes                 (next_aes),
    .next_bank                (next_bank),
    .next_offset              (next_offset),
    .next_funct3              (next_funct3),
    .next_merge               (next_merge),
    .next_merge_key           (next_merge_key),
    .next_merge_word          (next_merge_word),
    .next_store_data          (next_store_data),
    .next_clear_long          (next_clear_long),
    .execute_valid            (execute_valid),
    .execute_memory           (execute_memory),
    .execute_subword_store    (execute_subword_store),
    .execute_barrier          (execute_barrier),
    .execute_divide           (execute_divide)
  );

  always_comb begin
    long_set = 32'd0;
    if (long_set_valid && (long_set_rd != 5'd0)) begin
      long_set[long_set_rd] = 1'b1;
    end
  end

  // MEMORY AND WRITEBACK
  logic manager_block;
  logic result_waiting;
  logic merge_busy;
  logic memory_pending;
  logic stages_busy;
  logic retire;

  melrose_lsu u_lsu (
    .clk                     (clk),
    .memory_clk              (memory_clk),
    .writeback_clk           (writeback_clk),
    .core_rst_n              (core_rst_n),
    .advance_memory          (advance[4]),
    .advance_writeback       (advance[5]),
    .upcoming_advance_writeback (!upcoming_writeback_hold),
    .stall_memory            (stall[4]),
    .ram_request             (ram_request),
    .ram_key                 (ram_key),
    .ram_write               (ram_write),
    .ram_word                (ram_word),
    .ram_data                (ram_data),
    .manager_request         (manager_request),
    .manager_write           (manager_write),
    .manager_size            (manager_size),
    .manager_address         (manager_address),
    .manager_data            (manager_data),
    .manager_load            (manager_load),
    .manager_funct3          (manager_funct3),
    .manager_rd              (manager_rd),
    .manager_pc              (manager_pc),
    .park_valid              (park_valid),
    .park_store              (park_store),
    .park_funct3             (park_funct3),
    .park_address            (park_address),
    .park_data               (park_data),
    .park_rd                 (park_rd),
    .park_write_rd           (park_write_rd),
    .park_pc                 (park_pc),
    .replay_allowed          (replay_allowed),
    .replay_trap             (replay_trap),
    .replay_trap_load        (replay_trap_load),
    .replay_valid            (replay_valid),
    .replay_ready            (replay_ready),
    .replay_store            (replay_store),
    .replay_funct3           (replay_funct3),
    .replay_address          (replay_address),
    .replay_data             (replay_data),
    .replay_rd               (replay_rd),
    .replay_write_rd         (replay_write_rd),
    .replay_pc               (replay_pc),
    .next_valid              (next_valid),
    .next_dummy              (next_dummy),
    .next_retire             (next_retire),
    .next_rd                 (next_rd),
    .next_write              (next_write),
    .next_value              (next_value),
    .next_value_ready        (next_value_ready),
    .next_load               (next_load),
    .next_multiply           (next_multiply),
    .next_aes                (next_aes),
    .next_bank               (next_bank),
    .next_offset             (next_offset),
    .next_funct3             (next_funct3),
    .next_merge              (next_merge),
    .next_merge_key          (next_merge_key),
    .next_merge_word         (next_merge_word),
    .next_store_data         (next_store_data),
    .next_clear_long         (next_clear_long),
    .multiply_result         (multiply_result),
    .aes_result              (aes_result),
    .divide_done             (divide_done),
    .divide_done_next        (divide_done_next),
    .divide_result           (divide_result),
    .divide_rd               (divide_rd),
    .divide_take             (divide_take),
    .core_req                (core_req),
    .core_key                (core_key),
    .core_write              (core_write),
    .core_word               (core_word),
    .core_wdata              (core_wdata),
    .core_capture            (core_capture),
    .core_rdata              (core_rdata),
    .core_lock               (core_lock),
    .m_haddr                 (m_haddr),
    .m_htrans                (m_htrans),
    .m_hwrite                (m_hwrite),
    .m_hsize                 (m_hsize),
    .m_hburst                (m_hburst),
    .m_hprot                 (m_hprot),
    .m_hmastlock             (m_hmastlock),
    .m_hwdata                (m_hwdata),
    .m_hrdata                (m_hrdata),
    .m_hready                (m_hready),
    .m_hresp                 (m_hresp),
    .register_write_enable   (register_write_enable),
    .register_write_address  (register_write_address),
    .register_write_data     (register_write_data),
    .upcoming_write_enable   (upcoming_write_enable),
    .upcoming_write_address  (upcoming_write_address),
    .shadow_write_enable     (shadow_write_enable),
    .shadow_write_select     (shadow_write_select),
    .shadow_write_data       (shadow_write_data),
    .memory_forward_valid    (memory_forward_valid),
    .memory_forward_rd       (memory_forward_rd),
    .memory_forward_value    (memory_forward_value),
    .writeback_forward_valid (writeback_forward_valid),
    .writeback_forward_rd    (writeback_forward_rd),
    .writeback_forward_value (writeback_forward_value),
    .writeback_forward_next_valid (writeback_forward_next_valid),
    .writeback_forward_next_rd (writeback_forward_next_rd),
    .park_needed             (park_needed),
    .manager_block           (manager_block),
    .result_waiting          (result_waiting),
    .merge_busy              (merge_busy),
    .memory_pending          (memory_pending),
    .stages_busy             (stages_busy),
    .long_clear              (long_clear),
    .late_trap_valid         (late_trap_valid),
    .late_trap_code          (late_trap_code),
    .late_trap_pc            (late_trap_pc),
    .late_trap_value         (late_trap_value),
    .retire                  (retire)
  );

  // CODE RAM TARGET
  // The code RAM address takes the redirect target from registers wherever
  // its kind is known before execute. These registers load with the execute
  // stage, so they describe the instruction that execute holds. Only a jalr
  // target, which needs the bypassed operand, still comes from the address
  // adder in execute.
  logic       target_vector;
  logic       target_return;
  logic       target_jump;
  logic       target_register;
  logic [9:0] jump_bundle;
  logic [9:0] link_bundle;
  logic [13:0] jump_next;
  logic [11:0] link_next;

  assign jump_next = {decoded_pc[13:2], 2'b00} + decoded_immediate[13:0];
  assign link_next = decoded_pc[13:2] + 12'd1;

  always_ff @(posedge execute_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      target_vector <= 1'b0;
      target_return <= 1'b0;
      target_jump <= 1'b0;
      target_register <= 1'b0;
      jump_bundle <= 10'd0;
      link_bundle <= 10'd0;
    end else if (replay_select) begin
      target_vector <= 1'b1;
      target_return <= 1'b0;
      target_jump <= 1'b0;
      target_register <= 1'b0;
    end else begin
      target_vector <= decoded_interrupt || decoded_fetch_fault || decoded_illegal || (decoded_csr && decoded_csr_illegal)
                    || decoded_ebreak || decoded_ecall || decoded_load || decoded_store
                    || ((decoded_branch || decoded_jal) && decoded_immediate[1]);
      target_return <= decoded_mret;
      target_jump <= decoded_branch || decoded_jal;
      target_register <= decoded_jalr;
      jump_bundle <= jump_next[13:4];
      link_bundle <= link_next[11:2];
    end
  end

  always_comb begin
    if (late_trap_valid || target_vector) begin
      code_target = trap_vector[13:4];
    end else if (target_return) begin
      code_target = return_address[13:4];
    end else if (target_jump) begin
      code_target = jump_bundle;
    end else if (target_register) begin
      code_target = execute_target[13:4];
    end else begin
      code_target = link_bundle;
    end
  end

  // Parked accesses are older than anything a redirect from execute removes,
  // so only a manager error, which empties the queue, stops a replay.
  assign replay_open = !decoded_valid && advance[3] && !execute_memory;
  assign replay_allowed = replay_open && !late_trap_valid;
  assign replay_select = replay_ready && replay_open;

  // ISSUE CONDITIONS
  // Younger slots never issue past an unresolved barrier, and a barrier waits
  // until no load or store ahead of it can still turn into a manager access.
  // Code relief holds back every instruction that can redirect, so that the
  // subordinate finds a cycle in which fetch does not need the code RAM.
  // A CSR access waits until RD and EX are empty. By the time it reaches EX
  // every older instruction has then left writeback and been counted in
  // minstret.
  assign issue_block = read_barrier || execute_barrier || manager_block || result_waiting;
  assign memory_block = mem_relief || code_relief || read_subword_store || execute_subword_store || merge_busy;
  assign memory_busy = read_memory || execute_memory || memory_pending;
  assign barrier_block = read_memory || execute_memory || code_relief;
  assign divide_busy = read_divide || execute_divide || divider_busy;
  assign csr_busy = read_valid || execute_valid;
  assign pipeline_empty = !read_valid && !execute_valid && !stages_busy && !divider_busy;

  // CSR AND TRAPS
  // The read stage shows a CSR instruction in the cycle after its issue,
  // which keeps the pick out of the snapshot enable.
  logic [7:0] pipeline_alarm;
  logic       read_loaded;
  logic       csr_entered;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_loaded <= 1'b0;
    end else begin
      read_loaded <= advance[2];
    end
  end

  assign csr_entered = read_csr && read_loaded;

  melrose_csr u_csr (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .irq               (irq),
    .csr_entered       (csr_entered),
    .csr_commit        (csr_commit),
    .csr_address       (csr_address),
    .csr_funct3        (csr_funct3),
    .csr_write_data    (csr_write_data),
    .csr_write         (csr_write),
    .csr_read_data     (csr_read_data),
    .decoded_instruction (decoded_instruction),
    .decoded_csr_illegal (decoded_csr_illegal),
    .trap_valid        (trap_valid),
    .trap_interrupt    (trap_interrupt),
    .trap_code         (trap_code),
    .trap_pc           (trap_pc),
    .trap_value        (trap_value),
    .late_trap_valid   (late_trap_valid),
    .late_trap_code    (late_trap_code),
    .late_trap_pc      (late_trap_pc),
    .late_trap_value   (late_trap_value),
    .mret_valid        (mret_valid),
    .retire            (retire),
    .trap_vector       (trap_vector),
    .return_address    (return_address),
    .interrupt_request (interrupt_request),
    .interrupt_index   (interrupt_index),
    .wake              (wake),
    .alarm_event       (pipeline_alarm)
  );

  // ALARM EVENTS
  assign alarm_event = pipeline_alarm | {2'b00, alarm_zero, 3'b000, sub_violation, alarm_starve};

endmodule
