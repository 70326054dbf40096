// Code, data and key RAM macros with their arbitration, capture registers and DMA port.
module melrose_mem (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  input  logic             fetch_read,
  input  logic [9:0]       fetch_bundle,      // sequential or held bundle, from registers
  input  logic             fetch_lock,
  input  logic             fetch_redirect,    // late: read fetch_target instead
  input  logic [9:0]       fetch_target,
  output logic [127:0]     fetch_data,
  output logic             fetch_yield,
  output logic             code_relief,       // issue stops until the subordinate has the code RAM
  input  logic             core_req,
  input  logic             core_key,
  input  logic             core_write,
  input  logic [10:0]      core_word,
  input  logic [31:0]      core_wdata,
  input  logic [5:0]       core_capture,
  output logic [5:0][31:0] core_rdata,
  input  logic [5:0]       core_lock,
  output logic             mem_relief,
  input  logic             s_hsel,
  input  logic [31:0]      s_haddr,
  input  logic [1:0]       s_htrans,
  input  logic             s_hwrite,
  input  logic [2:0]       s_hsize,
  input  logic [2:0]       s_hburst,
  input  logic [3:0]       s_hprot,
  input  logic             s_hmastlock,
  input  logic [31:0]      s_hwdata,
  input  logic             s_hready,
  output logic             s_hreadyout,
  output logic             s_hresp,
  output logic [31:0]      s_hrdata,
  output logic             sub_violation
);

  // SUBORDINATE PROTOCOL
  // Burst type, protection and lock do not change how a transfer is served.
  logic        sub_request;
  logic        sub_write;
  logic        sub_code;
  logic        sub_row;
  logic [1:0]  sub_column;
  logic [8:0]  sub_address;
  logic [31:0] sub_mask;
  logic        sub_granted;
  logic        sub_data_starting;
  logic        sub_data_writing;
  logic [31:0] sub_write_data;
  logic        sub_write_copy;
  logic [31:0] sub_read_word;

  melrose_ahb_sub u_ahb_sub (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .s_hsel         (s_hsel),
    .s_haddr        (s_haddr),
    .s_htrans       (s_htrans),
    .s_hwrite       (s_hwrite),
    .s_hsize        (s_hsize),
    .s_hwdata       (s_hwdata),
    .s_hready       (s_hready),
    .s_hreadyout    (s_hreadyout),
    .s_hresp        (s_hresp),
    .s_hrdata       (s_hrdata),
    .request        (sub_request),
    .request_write  (sub_write),
    .request_code   (sub_code),
    .request_row    (sub_row),
    .request_column (sub_column),
    .request_address(sub_address),
    .request_mask   (sub_mask),
    .write_data     (sub_write_data),
    .write_copy     (sub_write_copy),
    .data_starting  (sub_data_starting),
    .data_writing   (sub_data_writing),
    .granted        (sub_granted),
    .read_word      (sub_read_word),
    .violation      (sub_violation)
  );

  // ARBITRATION
  // Fetch owns the code RAM and the core owns a data bank. mem_relief is
  // raised from the address phase of a subordinate transfer to the data RAM
  // until it is served, so issue stops sending memory operations and the bank
  // frees within the pipeline depth. Waiting for four denials first would let
  // two more core accesses and a merge in behind them.
  // On the code RAM, code_relief rises after two refused cycles. It turns
  // off the sequential reads of fetch and holds back barriers and memory
  // operations at issue, so the last of them leaves execute and the reads
  // that a redirect needs end within four cycles. A redirect is never
  // refused.
  logic [3:0] core_data_hit;
  logic [1:0] core_key_hit;
  logic       code_grant;
  logic       data_grant;
  logic       code_waiting;
  logic       data_waiting;
  logic       code_refused;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      core_data_hit[bank] = core_req && !core_key && core_word[1:0] == bank[1:0];
    end
    for (int bank = 0; bank < 2; bank++) begin
      core_key_hit[bank] = core_req && core_key && core_word[0] == bank[0] && !test_mode;
    end
  end

  assign code_grant = sub_request && sub_code && !fetch_read && !fetch_lock;
  assign data_grant = sub_request && !sub_code && !core_data_hit[sub_column] && !core_lock[{1'b0, sub_column}];
  assign sub_granted = code_grant || data_grant;
  assign code_waiting = sub_request && sub_code && !code_grant;
  assign data_waiting = sub_request && !sub_code && !data_grant;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      code_refused <= 1'b0;
      code_relief <= 1'b0;
      mem_relief <= 1'b0;
    end else begin
      mem_relief <= sub_data_starting || sub_data_writing || data_waiting;
      code_refused <= code_waiting;
      code_relief <= code_waiting && code_refused;
    end
  end

  assign fetch_yield = code_relief;

  // CODE RAM PORTS
  // Index 4 * row + column, so row A is 0 to 3 and row B is 4 to 7. Both rows
  // of a column share one address, because the row bit of a redirect arrives
  // late. Every input but the redirect select comes from registers, and the
  // redirect picks the target in the last mux, beside each column. The
  // subordinate is granted only while fetch_read is low, which no redirect can
  // come in, so a redirect never meets a subordinate write.
  logic [7:0]       code_enable;
  logic [7:0]       code_write;
  logic [3:0][8:0]  code_quiet_address;
  logic [3:0][8:0]  code_address;
  logic [7:0][31:0] code_dout;
  logic [3:0]       code_sub_hit;
  logic [31:0]      code_write_data;

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      code_enable[macro] = fetch_read;
      code_write[macro] = 1'b0;
      if (code_grant && {sub_row, sub_column} == macro[2:0]) begin
        code_enable[macro] = 1'b1;
        code_write[macro] = sub_write;
      end
    end
    for (int column = 0; column < 4; column++) begin
      code_quiet_address[column] = (code_grant && sub_column == column[1:0]) ? sub_address : fetch_bundle[8:0];
      code_address[column] = fetch_redirect ? fetch_target[8:0] : code_quiet_address[column];
      code_sub_hit[column] = code_grant && !sub_write && sub_column == column[1:0];
    end
  end

  // Second write data register, placed beside the code rows.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      code_write_data <= '0;
    end else if (sub_write_copy) begin
      code_write_data <= sub_write_data;
    end
  end

  // DATA RAM PORTS
  logic [3:0]       data_enable;
  logic [3:0]       data_write;
  logic [3:0][8:0]  data_address;
  logic [3:0][31:0] data_wdata;
  logic [3:0][31:0] data_mask;
  logic [3:0][31:0] data_dout;
  logic [3:0]       data_sub_hit;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      data_sub_hit[bank] = 1'b0;
      if (core_data_hit[bank]) begin
        data_enable[bank] = 1'b1;
        data_write[bank] = core_write;
        data_address[bank] = core_word[10:2];
        data_wdata[bank] = core_wdata;
        data_mask[bank] = 32'hFFFF_FFFF;
      end else begin
        data_enable[bank] = data_grant && sub_column == bank[1:0];
        data_write[bank] = sub_write;
        data_address[bank] = sub_address;
        data_wdata[bank] = sub_write_data;
        data_mask[bank] = sub_mask;
        data_sub_hit[bank] = data_enable[bank] && !sub_write;
      end
    end
  end

  // MACROS
  // Flow scripts find the macros by these instance names. The key RAM is used
  // by core loads and stores only, and its enable is forced off in test mode,
  // so scan can never read the keys out.
  logic [1:0][31:0] key_dout;

  melrose_sram_512x32 u_code_a0 (.clk(clk), .enable(code_enable[0]), .write(code_write[0]), .read(!code_write[0]),
                                 .address(code_address[0]), .write_data(code_write_data), .bit_mask(sub_mask), .read_data(code_dout[0]));
  melrose_sram_512x32 u_code_a1 (.clk(clk), .enable(code_enable[1]), .write(code_write[1]), .read(!code_write[1]),
                                 .address(code_address[1]), .write_data(code_write_data), .bit_mask(sub_mask), .read_data(code_dout[1]));
  melrose_sram_512x32 u_code_a2 (.clk(clk), .enable(code_enable[2]), .write(code_write[2]), .read(!code_write[2]),
                                 .address(code_address[2]), .write_data(code_write_data), .bit_mask(sub_mask), .read_data(code_dout[2]));
  melrose_sram_512x32 u_code_a3 (.clk(clk), .enable(code_enable[3]), .write(code_write[3]), .read(!code_write[3]),
                                 .address(code_address[3]), .write_data(code_write_data), .bit_mask(sub_mask), .read_data(code_dout[3]));
  melrose_sram_512x32 u_code_b0 (.clk(clk), .enable(code_enable[4]), .write(code_write[4]), .read(!code_write[4]),
                                 .address(code_address[0]), .write_data(code_write_data), .bit_mask(sub_mask), .read_data(code_dout[4]));
  melrose_sram_512x32 u_code_b1 (.clk(clk), .enable(code_enable[5]), .write(code_write[5]), .read(!code_write[5]),
                                 .address(code_address[1]), .write_data(code_write_data), .bit_mask(sub_mask), .read_data(code_dout[5]));
  melrose_sram_512x32 u_code_b2 (.clk(clk), .enable(code_enable[6]), .write(code_write[6]), .read(!code_write[6]),
                                 .address(code_address[2]), .write_data(code_write_data), .bit_mask(sub_mask), .read_data(code_dout[6]));
  melrose_sram_512x32 u_code_b3 (.clk(clk), .enable(code_enable[7]), .write(code_write[7]), .read(!code_write[7]),
                                 .address(code_address[3]), .write_data(code_write_data), .bit_mask(sub_mask), .read_data(code_dout[7]));

  melrose_sram_512x32 u_data0 (.clk(clk), .enable(data_enable[0]), .write(data_write[0]), .read(!data_write[0]),
                               .address(data_address[0]), .write_data(data_wdata[0]), .bit_mask(data_mask[0]), .read_data(data_dout[0]));
  melrose_sram_512x32 u_data1 (.clk(clk), .enable(data_enable[1]), .write(data_write[1]), .read(!data_write[1]),
                               .address(data_address[1]), .write_data(data_wdata[1]), .bit_mask(data_mask[1]), .read_data(data_dout[1]));
  melrose_sram_512x32 u_data2 (.clk(clk), .enable(data_enable[2]), .write(data_write[2]), .read(!data_write[2]),
                               .address(data_address[2]), .write_data(data_wdata[2]), .bit_mask(data_mask[2]), .read_data(data_dout[2]));
  melrose_sram_512x32 u_data3 (.clk(clk), .enable(data_enable[3]), .write(data_write[3]), .read(!data_write[3]),
                               .address(data_address[3]), .write_data(data_wdata[3]), .bit_mask(data_mask[3]), .read_data(data_dout[3]));

  melrose_sram_256x32 u_key0 (.clk(clk), .enable(core_key_hit[0]), .write(core_write), .read(!core_write),
                              .address(core_word[8:1]), .write_data(core_wdata), .bit_mask(32'hFFFF_FFFF), .read_data(key_dout[0]));
  melrose_sram_256x32 u_key1 (.clk(clk), .enable(core_key_hit[1]), .write(core_write), .read(!core_write),
                              .address(core_word[8:1]), .write_data(core_wdata), .bit_mask(32'hFFFF_FFFF), .read_data(key_dout[1]));

  // FETCH ROW SELECT
  // Each column keeps the row of its last read for its output mux.
  logic [3:0] code_row_select;
  logic       fetch_row;

  assign fetch_row = fetch_redirect ? fetch_target[9] : fetch_bundle[9];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      code_row_select <= '0;
    end else begin
      for (int column = 0; column < 4; column++) begin
        if (fetch_read) begin
          code_row_select[column] <= fetch_row;
        end else if (code_sub_hit[column]) begin
          code_row_select[column] <= sub_row;
        end
      end
    end
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      fetch_data[32*column +: 32] = code_row_select[column] ? code_dout[4 + column] : code_dout[column];
    end
  end

  // CORE CAPTURE REGISTERS
  // A key capture takes 0 while test_mode is high. The key macro outputs
  // still hold the last word read in functional mode, and the clear at the
  // change of test_mode does not reach them.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_rdata <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (core_capture[bank]) begin
          core_rdata[bank] <= data_dout[bank];
        end
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (core_capture[4 + bank]) begin
          core_rdata[4 + bank] <= test_mode ? 32'd0 : key_dout[bank];
        end
      end
    end
  end

  // SUBORDINATE CAPTURE REGISTERS
  // One per data bank and one per code column, each beside its macros, so a
  // subordinate read never passes through a core capture register.
  logic [3:0]       data_sub_read;
  logic [3:0]       code_sub_read;
  logic [3:0][31:0] data_sub_capture;
  logic [3:0][31:0] code_sub_capture;
  logic             sub_from_code;
  logic [1:0]       sub_from_column;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data_sub_read <= '0;
      code_sub_read <= '0;
      data_sub_capture <= '0;
      code_sub_capture <= '0;
      sub_from_code <= 1'b0;
      sub_from_column <= '0;
    end else begin
      data_sub_read <= data_sub_hit;
      code_sub_read <= code_sub_hit;
      if (sub_granted) begin
        sub_from_code <= sub_code;
        sub_from_column <= sub_column;
      end
      for (int index = 0; index < 4; index++) begin
        if (data_sub_read[index]) begin
          data_sub_capture[index] <= data_dout[index];
        end
        if (code_sub_read[index]) begin
          code_sub_capture[index] <= fetch_data[32*index +: 32];
        end
      end
    end
  end

  assign sub_read_word = sub_from_code ? code_sub_capture[sub_from_column] : data_sub_capture[sub_from_column];

endmodule
