  // APB REGISTER MAP
  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] HOLD        = 12'h004;
  localparam logic [11:0] RESEED      = 12'h008;
  localparam logic [11:0] ENT_TIMEOUT = 12'h00C;
  localparam logic [11:0] STATUS      = 12'h010;
  localparam logic [11:0] ALARM       = 12'h014;
  localparam logic [11:0] ID          = 12'h018;

  localparam logic [31:0] ID_BASE  = 32'h4D43_0102;    // release 1.2
  localparam logic [31:0] ID_FINAL = 32'h4D43_0103;

  // What the settings registers must read, kept as the bench writes them
  logic [31:0] ctrl_value = 32'h0000_0042;
  logic [31:0] hold_value = 32'h0000_043F;
  logic [31:0] reseed_value = 32'h0000_0100;
  logic [31:0] timeout_value = 32'h0000_1000;
  bit          revision_final = 0;
  realtime     apb_done_time = 0;
  int          settings_writes = 0;

  function automatic void settings_reset_values();
    ctrl_value = 32'h0000_0042;
    hold_value = 32'h0000_043F;
    reseed_value = 32'h0000_0100;
    timeout_value = 32'h0000_1000;
  endfunction

  function automatic logic [31:0] stored_value(logic [11:0] addr, logic [31:0] data);
    logic [3:0] field;
    case (addr)
      CTRL: begin
        field = (data[7:4] > 8) ? 4'd8 : data[7:4];
        return {24'h0, field, 2'b00, data[1:0]};
      end
      HOLD: begin
        field = (data[11:8] > 8) ? 4'd8 : data[11:8];
        return {20'h0, field, 2'b00, data[5:0]};
      end
      RESEED, ENT_TIMEOUT: return {16'h0, data[15:0]};
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit apb_valid(bit write, logic [11:0] addr);
    if (addr[1:0] != 0 || addr > ID) return 0;
    if (write && (addr == STATUS || addr == ID)) return 0;
    return 1;
  endfunction

  // APB RESET EDGES
  // P1 is the first rising pclk edge at which presetn is high again. apb_pready is low, with apb_pslverr and apb_prdata
  // at 0, from the fall of presetn until P3, and high in every access phase after it. A presetn that moves at a rising
  // pclk edge, or a test_mode clear, leaves the edges uncertain, and then only wait states are allowed.
  int          apb_release_edges = 0;
  bit          apb_edge_race = 0;
  realtime     presetn_moved_at = -1.0;

  always @(posedge pclk) begin
    if ($realtime == presetn_moved_at) apb_edge_race = 1;
    if (presetn && apb_release_edges < 100) apb_release_edges++;
  end

  always @(presetn) begin
    presetn_moved_at = $realtime;
    if (!presetn) begin
      apb_release_edges = 0;
      apb_edge_race = 0;
    end
    if ($realtime == pclk_rise_at) apb_edge_race = 1;
  end

  function automatic void apb_ready_check(logic [11:0] addr);
    bit held;
    if (apb_edge_race || $realtime - mode_change_time < 1500.0) return;
    held = !presetn || apb_release_edges < 3;
    if (held && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
      fail($sformatf("APB access to %03x: pready %b pslverr %b prdata %08x %s", addr, apb_pready, apb_pslverr, apb_prdata,
                     presetn ? $sformatf("before P3, %0d pclk edges after presetn rose", apb_release_edges)
                             : "while presetn is low"));
    else if (!held && apb_pready !== 1'b1)
      fail($sformatf("APB access to %03x: pready %b, %0d pclk edges after presetn rose", addr, apb_pready,
                     apb_release_edges));
  endfunction

  // APB DRIVER
  // Responses are sampled a quarter period into the access phase. With now set, the setup phase starts at once,
  // which the caller does at a falling pclk edge.
  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit slverr,
                            input bit now = 0);
    int waits = 0;
    if (!now) @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : next_random();
    @(negedge pclk);
    apb_penable = 1;
    #(pclk_period / 4.0);
    apb_ready_check(addr);
    while (apb_pready !== 1'b1 && waits < 16) begin
      @(negedge pclk);
      #(pclk_period / 4.0);
      apb_ready_check(addr);
      waits++;
    end
    if (apb_pready !== 1'b1) fail($sformatf("APB access to %03x still waiting after %0d cycles", addr, waits));
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_done_time = $realtime + pclk_period / 4.0;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_paddr = next_random();
    apb_pwdata = next_random();
    apb_pwrite = next_random() & 1;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit slverr;
    if (addr == CTRL && data[0]) begin
      core_may_run = 1;
      manager.core_stopped = 0;
    end
    apb_access(1, addr, data, unused, slverr);
    if (slverr != !apb_valid(1, addr)) fail($sformatf("APB write %03x: pslverr %b", addr, slverr));
    if (apb_valid(1, addr) && addr != ALARM) settings_writes++;
    if (apb_valid(1, addr)) begin
      case (addr)
        CTRL: ctrl_value = stored_value(addr, data);
        HOLD: hold_value = stored_value(addr, data);
        RESEED: reseed_value = stored_value(addr, data);
        ENT_TIMEOUT: timeout_value = stored_value(addr, data);
        ALARM: for (int bit_index = 0; bit_index < 8; bit_index++)
                 if (data[bit_index]) alarm_clear_time[bit_index] = apb_done_time;
        default: ;
      endcase
    end
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    apb_access(0, addr, 0, data, slverr);
    if (slverr != !apb_valid(0, addr)) fail($sformatf("APB read %03x: pslverr %b", addr, slverr));
    if (slverr && data != 0) fail($sformatf("APB read %03x with pslverr gave %08x, not zero", addr, data));
    if (addr == ALARM && !slverr) alarm_judge(data, apb_done_time);
  endtask

  function automatic logic [31:0] expected_register(logic [11:0] addr);
    case (addr)
      CTRL: return ctrl_value;
      HOLD: return hold_value;
      RESEED: return reseed_value;
      ENT_TIMEOUT: return timeout_value;
      ID: return revision_final ? ID_FINAL : ID_BASE;
      default: return 32'h0;
    endcase
  endfunction

  task automatic apb_check_settings();
    logic [31:0] value;
    for (int index = 0; index < 5; index++) begin
      logic [11:0] addr;
      addr = (index == 4) ? ID : 12'(4 * index);
      apb_read(addr, value);
      if (value != expected_register(addr))
        fail($sformatf("APB register %03x reads %08x, expected %08x", addr, value, expected_register(addr)));
    end
  endtask

  task automatic apb_read_status(output logic [31:0] value);
    apb_read(STATUS, value);
    if (value[31:3] != 0) fail($sformatf("STATUS reads %08x", value));
  endtask

  // SYNCED must rise once the clk side has taken the last copy.
  // Eight reads take 24 pclk cycles, over twice the worst case of a copy queued behind another plus the STATUS lag.
  task automatic wait_synced(int limit = 8);
    logic [31:0] value;
    int count = 0;
    do begin
      apb_read_status(value);
      count++;
    end while (!value[0] && count < limit);
    if (!value[0]) fail("STATUS.SYNCED did not rise after a settings write");
  endtask

  task automatic wait_seeded(int limit = 400);
    logic [31:0] value;
    int count = 0;
    do begin
      apb_read_status(value);
      count++;
    end while (!value[2] && count < limit);
    if (!value[2]) fail($sformatf("STATUS.SEEDED did not rise, %0d entropy words taken", entropy.words));
  endtask

  task automatic read_revision();
    logic [31:0] value;
    apb_read(ID, value);
    if (value == ID_FINAL) revision_final = 1;
    else if (value == ID_BASE) revision_final = 0;
    else if (value == 32'h4D43_0100 || value == 32'h4D43_0101)
      fail($sformatf("ID reads %08x, a release 1.1 value without the boot seed check", value));
    else fail($sformatf("ID reads %08x", value));
  endtask

  // COUNTERMEASURES AND RUN
  task automatic write_settings(bit shuffle, int dummy_k, logic [5:0] hold_enable, int hold_rate);
    apb_write(HOLD, {20'h0, 4'(hold_rate), 2'b00, hold_enable});
    apb_write(CTRL, {24'h0, 4'(dummy_k), 2'b00, shuffle, ctrl_value[0]});
  endtask

  task automatic start_core();
    logic [31:0] value;
    value = ctrl_value;
    if (value[0]) apb_write(CTRL, value & ~32'h1);
    apb_write(CTRL, value | 32'h1);
  endtask

  task automatic countermeasures_off();
    write_settings(0, 0, 6'h00, 0);
  endtask

  task automatic countermeasures_full();
    write_settings(1, 15, 6'h3F, 12);
  endtask

  // RESETS
  // Both resets assert at any time, and are held exactly the specification's minimum unless told otherwise.
  task automatic core_reset(realtime length = 100.0);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  task automatic apb_reset(realtime length = 100.0);
    presetn = 0;
    settings_reset_values();
    for (int bit_index = 0; bit_index < 8; bit_index++) alarm_clear_time[bit_index] = $realtime;
    #(length);
    presetn = 1;
  endtask

  task automatic both_reset(realtime length = 100.0);
    rst_n = 0;
    presetn = 0;
    settings_reset_values();
    for (int bit_index = 0; bit_index < 8; bit_index++) alarm_clear_time[bit_index] = $realtime;
    #(length);
    presetn = 1;
    rst_n = 1;
  endtask

  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  // MEMORY LOADING THROUGH THE SUBORDINATE
  logic [31:0] code_image [0:4095];
  bit          code_used [0:4095];
  logic [31:0] data_image [0:2047];
  bit          data_used [0:2047];

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  // A word counts as present when two reads with different fill values agree.
  function automatic void read_image(string name, int words, bit code);
    logic [31:0] first [0:4095];
    logic [31:0] second [0:4095];
    for (int index = 0; index < 4096; index++) begin
      first[index] = 32'h0000_0000;
      second[index] = 32'hFFFF_FFFF;
    end
    if (name != "") begin
      $readmemh(name, first);
      $readmemh(name, second);
    end
    for (int index = 0; index < words; index++) begin
      if (code) begin
        code_used[index] = (first[index] == second[index]);
        code_image[index] = first[index];
      end else begin
        data_used[index] = (first[index] == second[index]);
        data_image[index] = first[index];
      end
    end
  endfunction

  task automatic load_images(int spot_checks = 32);
    int count = 0;
    int index;
    for (int word = 0; word < 4096; word++)
      if (code_used[word]) begin
        void'(dma_submit(1, 32'(4 * word), 3'd2, code_image[word], 0, 32'hFFFF_FFFF, random_below(2)));
        count++;
      end
    for (int word = 0; word < 2048; word++)
      if (data_used[word]) begin
        void'(dma_submit(1, 32'h1000_0000 + 32'(4 * word), 3'd2, data_image[word], 0, 32'hFFFF_FFFF, random_below(2)));
        count++;
      end
    dma_wait_idle();
    for (int check = 0; check < spot_checks && count > 0; check++) begin
      index = random_below(6144);
      if (index < 4096 && code_used[index])
        void'(dma_submit(0, 32'(4 * index), 3'd2, code_image[index], 1));
      else if (index >= 4096 && data_used[index - 4096])
        void'(dma_submit(0, 32'h1000_0000 + 32'(4 * (index - 4096)), 3'd2, data_image[index - 4096], 1));
    end
    dma_wait_idle();
  endtask

  function automatic void clear_images();
    for (int index = 0; index < 4096; index++) begin
      code_used[index] = 0;
      code_image[index] = 0;
    end
    for (int index = 0; index < 2048; index++) begin
      data_used[index] = 0;
      data_image[index] = 0;
    end
  endfunction

  // CASES FROM tests/cases
  string case_folder = "tests/cases";

  task automatic load_case(string name);
    string stem;
    string expect_file;
    string revision_name;
    stem = {case_folder, "/", name};
    clear_images();
    if (!file_exists({stem, ".code.hex"})) begin
      fail($sformatf("case %s has no %s.code.hex", name, stem));
      finish_bench();
    end
    read_image({stem, ".code.hex"}, 4096, 1);
    if (file_exists({stem, ".data.hex"})) read_image({stem, ".data.hex"}, 2048, 0);
    manager.clear_nvm();
    if (file_exists({stem, ".nvm.hex"})) manager.load_nvm({stem, ".nvm.hex"});
    read_revision();
    expect_file = {stem, ".expect.hex"};
    revision_name = "base";
    if (revision_final) revision_name = "final";
    if (!file_exists(expect_file)) expect_file = {stem, ".", revision_name, ".expect.hex"};
    if (!file_exists(expect_file)) begin
      fail($sformatf("case %s has no expectation file", name));
      finish_bench();
    end
    manager.load_expected(expect_file);
    manager.restart();
    manager.compare_on = 1;
    load_images();
    note($sformatf("case %s loaded with %0d writes to compare, %s revision", name, manager.expected_count, revision_name));
  endtask

  // The program's EXIT, then every expected write seen.
  task automatic wait_exit(string name, int limit_cycles);
    int count = 0;
    while (!manager.exit_seen && count < limit_cycles) begin
      @(negedge clk);
      count++;
    end
    if (!manager.exit_seen) begin
      fail($sformatf("%s: no EXIT within %0d cycles, %0d of %0d writes seen", name, limit_cycles, manager.log_index,
                     manager.expected_count));
      return;
    end
    clocks(20);
    if (manager.exit_code != 0) fail($sformatf("%s: EXIT code %08x", name, manager.exit_code));
    if (manager.compare_on && !manager.expect_done())
      fail($sformatf("%s: %0d of %0d expected writes seen", name, manager.log_index, manager.expected_count));
    note($sformatf("%s: EXIT after %0d cycles", name, count));
  endtask

  // BENCH PROGRAMS
  logic [31:0] program_words [$];

  function automatic void emit(logic [31:0] word);
    program_words.push_back(word);
  endfunction

  function automatic void align_slot(int slot);
    while (program_words.size() % 4 != slot) emit(NOP);
  endfunction

  function automatic void emit_constant(int rd, logic [31:0] value);
    logic [31:0] upper;
    logic [11:0] lower;
    lower = value[11:0];
    upper = value - {{20{lower[11]}}, lower};
    emit(lui(rd, upper));
    emit(addi(rd, rd, int'({{20{lower[11]}}, lower})));
  endfunction

  function automatic int here();
    return program_words.size();
  endfunction

  function automatic void patch_branch(int at, int target, bit not_equal, int rs1, int rs2);
    program_words[at] = not_equal ? bne(rs1, rs2, 4 * (target - at)) : beq(rs1, rs2, 4 * (target - at));
  endfunction

  function automatic void program_to_image();
    clear_images();
    foreach (program_words[index]) begin
      code_image[index] = program_words[index];
      code_used[index] = 1;
    end
  endfunction

  function automatic void expect_clear();
    manager.expected_count = 0;
    manager.expected[0] = {8'hFF, 64'h0};
  endfunction

  function automatic void expect_write(logic [31:0] addr, logic [31:0] data, bit figure = 0);
    manager.expected[manager.expected_count] = {figure ? 8'h12 : 8'h02, addr, data};
    manager.expected_count++;
    manager.expected[manager.expected_count] = {8'hFF, 64'h0};
  endfunction

  // Loop measuring 128 independent instructions between two mcycle reads, reporting each delta to IPC_CYCLES.
  function automatic void build_ipc_loop();
    int loop_start;
    program_words.delete();
    emit(lui(S1, 32'h3000_0000));
    loop_start = here();
    align_slot(3);
    emit(csrrs(T0, MCYCLE, ZERO));
    for (int index = 0; index < 128; index++) emit(addi((index % 16 < 8) ? A0 + index % 8 : S2 + index % 8, ZERO, index));
    emit(csrrs(T1, MCYCLE, ZERO));
    emit(sub(T2, T1, T0));
    emit(sw(T2, S1, 'h10));
    emit(jal(ZERO, 4 * (loop_start - here())));
  endfunction

  // Byte and halfword stores into lanes 0 and 1 of one data RAM word, which the subordinate also writes.
  localparam logic [31:0] MERGE_WORD = 32'h1000_0600;

  function automatic void build_merge_program(int iterations);
    int loop_start;
    program_words.delete();
    emit(lui(S0, MERGE_WORD));
    emit(addi(S0, S0, int'(MERGE_WORD[11:0])));
    emit(lui(S1, 32'h3000_0000));
    emit(addi(T0, ZERO, iterations));
    loop_start = here();
    emit(sb(T0, S0, 0));
    emit(sb(T0, S0, 1));
    emit(sh(T0, S0, 0));
    emit(lbu(A0, S0, 0));
    emit(sb(A0, S0, 1));
    emit(addi(T0, T0, -1));
    emit(bne(T0, ZERO, 4 * (loop_start - here())));
    emit(sw(ZERO, S1, 0));
    emit(jal(ZERO, 0));
  endfunction

  // Loads from data bank 1 in every cycle, each checked, then chains of 1 and 9 taken branches. The program keeps the
  // largest branch figure, (d9 - d1) / 8 rounded up, and writes it to BRANCH_CYCLES.
  localparam logic [31:0] BANK_VALUE = 32'h5EC0_0000;
  int unexpected_jumps [$];

  function automatic void emit_branch_chain(int length);
    int branches [$];
    align_slot(0);
    emit(NOP);
    emit(NOP);
    emit(NOP);
    emit(csrrs(T0, MCYCLE, ZERO));
    for (int index = 0; index < length; index++) begin
      branches.push_back(here());
      emit(NOP);
      unexpected_jumps.push_back(here());
      emit(NOP);
      align_slot(0);
      unexpected_jumps.push_back(here());
      emit(NOP);
      align_slot(0);
    end
    foreach (branches[index])
      patch_branch(branches[index], (index + 1 < length) ? branches[index + 1] : here(), 0, ZERO, ZERO);
    emit(csrrs(T1, MCYCLE, ZERO));
    emit(sub(T2, T1, T0));
  endfunction

  function automatic void build_bank_program(int iterations);
    int loop_start;
    int fail_branch [$];
    int fail_target;
    program_words.delete();
    unexpected_jumps.delete();
    emit(lui(S0, 32'h1000_0000));
    emit(lui(S1, 32'h3000_0000));
    emit_constant(S2, BANK_VALUE + 32'h04);
    emit_constant(S3, BANK_VALUE + 32'h14);
    emit_constant(S4, BANK_VALUE + 32'h24);
    emit_constant(S5, BANK_VALUE + 32'h34);
    emit(addi(T3, ZERO, 0));
    emit(addi(T4, ZERO, iterations));
    align_slot(0);
    loop_start = here();
    emit(lw(A0, S0, 'h04));
    emit(lw(A1, S0, 'h14));
    emit(lw(A2, S0, 'h24));
    emit(lw(A3, S0, 'h34));
    for (int index = 0; index < 4; index++) begin
      fail_branch.push_back(here());
      emit(NOP);
    end
    emit_branch_chain(1);
    emit(addi(S6, T2, 0));
    emit_branch_chain(9);
    emit(sub(T2, T2, S6));
    emit(addi(T2, T2, 7));
    emit(srli(T2, T2, 3));
    emit(bgeu(T3, T2, 8));
    emit(addi(T3, T2, 0));
    emit(addi(T4, T4, -1));
    emit(bne(T4, ZERO, 4 * (loop_start - here())));
    emit(sw(T3, S1, 'h24));
    emit(sw(ZERO, S1, 0));
    emit(jal(ZERO, 0));
    fail_target = here();
    emit(addi(T5, ZERO, 1));
    emit(sw(T5, S1, 0));
    emit(jal(ZERO, 0));
    patch_branch(fail_branch[0], fail_target, 1, A0, S2);
    patch_branch(fail_branch[1], fail_target, 1, A1, S3);
    patch_branch(fail_branch[2], fail_target, 1, A2, S4);
    patch_branch(fail_branch[3], fail_target, 1, A3, S5);
    foreach (unexpected_jumps[index])
      program_words[unexpected_jumps[index]] = jal(ZERO, 4 * (fail_target - unexpected_jumps[index]));
  endfunction

  // Two software alarms in a row.
  function automatic void build_malarm_program();
    program_words.delete();
    emit(lui(S1, 32'h3000_0000));
    emit(addi(T0, ZERO, 1));
    align_slot(0);
    emit(csrrw(ZERO, MALARM, T0));
    emit(csrrw(ZERO, MALARM, T0));
    emit(sw(ZERO, S1, 0));
    emit(jal(ZERO, 0));
  endfunction

  // A key RAM word: store the value unless store is clear, load it back, and write what was loaded to NVM.
  localparam logic [31:0] KEY_WORD = 32'h1800_0040;

  function automatic void build_key_program(bit store, logic [31:0] value);
    program_words.delete();
    emit(lui(S0, KEY_WORD));
    emit(lui(S1, 32'h3000_0000));
    emit(lui(S2, 32'h2000_0000));
    emit_constant(T0, value);
    if (store) emit(sw(T0, S0, int'(KEY_WORD[11:0])));
    emit(lw(A0, S0, int'(KEY_WORD[11:0])));
    emit(sw(A0, S2, 0));
    emit(sw(ZERO, S1, 0));
    emit(jal(ZERO, 0));
  endfunction

  function automatic void patch_constant(int at, int rd, logic [31:0] value);
    logic [11:0] lower;
    lower = value[11:0];
    program_words[at] = lui(rd, value - {{20{lower[11]}}, lower});
    program_words[at + 1] = addi(rd, rd, int'({{20{lower[11]}}, lower}));
  endfunction

  // mscratch after each immediate and register form, and the old values they return
  logic [31:0] csr_immediate_results [9] = '{32'd21, 32'd21, 32'd31, 32'd31, 32'd26, 32'd26, 32'd31, 32'd31, 32'd19};

  // CSR immediate forms, then minstret and mcycle carried into their upper halves
  localparam logic [31:0] NVM_BASE = 32'h2000_0000;

  // Chains of taken branches from every slot to every slot, each into another bundle, a one-bundle loop, and loads
  // between branches that are not taken. The code stays below 0x1000, so subordinate traffic from 0x1000 to 0x1FFF
  // meets fetch on the same macros of row 0.
  function automatic void build_branch_dense_program(int iterations, int inner, int loads);
    int loop_start;
    int inner_start;
    int branches [$];
    program_words.delete();
    emit(lui(S1, 32'h3000_0000));
    emit(lui(S2, NVM_BASE));
    emit(lui(S3, 32'h1000_0000));
    emit(addi(A0, ZERO, 0));
    emit(addi(T4, ZERO, iterations));
    align_slot(0);
    loop_start = here();
    emit(addi(A0, A0, 3));
    for (int index = 0; index < 16; index++) begin
      align_slot(0);
      align_slot((index * 3) % 4);
      branches.push_back(here());
      emit(NOP);
      emit(NOP);
      align_slot(0);
    end
    foreach (branches[index])
      patch_branch(branches[index], (index + 1 < branches.size()) ? branches[index + 1] : here(), 0, ZERO, ZERO);
    emit(addi(T3, ZERO, inner));
    align_slot(0);
    inner_start = here();
    emit(addi(A0, A0, 1));
    emit(addi(T3, T3, -1));
    emit(bne(T3, ZERO, 4 * (inner_start - here())));

    // loads and branches not taken, so that a redirect is possible in almost every cycle
    emit(addi(T3, ZERO, loads));
    align_slot(0);
    inner_start = here();
    for (int index = 0; index < 6; index++) begin
      emit(lw(A1 + index % 2, S3, 4 * index));
      emit(bne(ZERO, ZERO, 8));
    end
    emit(addi(A0, A0, 1));
    emit(addi(T3, T3, -1));
    emit(bne(T3, ZERO, 4 * (inner_start - here())));
    emit(addi(T4, T4, -1));
    emit(bne(T4, ZERO, 4 * (loop_start - here())));
    emit(sw(A0, S2, 0));
    emit(sw(ZERO, S1, 0));
    emit(jal(ZERO, 0));
  endfunction

  function automatic void build_csr_program();
    int loop_start;
    program_words.delete();
    expect_clear();
    emit(lui(S1, 32'h3000_0000));
    emit(lui(S2, NVM_BASE));

    // immediate forms on mscratch
    emit(csrrwi(ZERO, MSCRATCH, 21));
    emit(csrrs(A0, MSCRATCH, ZERO));
    emit(csrrsi(A1, MSCRATCH, 10));
    emit(csrrs(A2, MSCRATCH, ZERO));
    emit(csrrci(A3, MSCRATCH, 5));
    emit(csrrs(A4, MSCRATCH, ZERO));
    emit(csrrwi(A5, MSCRATCH, 31));
    emit(csrrs(A6, MSCRATCH, ZERO));
    emit(addi(T0, ZERO, 12));
    emit(csrrc(A7, MSCRATCH, T0));
    emit(csrrs(S3, MSCRATCH, ZERO));
    emit(sw(A0, S2, 'h00));
    emit(sw(A1, S2, 'h04));
    emit(sw(A2, S2, 'h08));
    emit(sw(A3, S2, 'h0C));
    emit(sw(A4, S2, 'h10));
    emit(sw(A5, S2, 'h14));
    emit(sw(A6, S2, 'h18));
    emit(sw(A7, S2, 'h1C));
    emit(sw(S3, S2, 'h20));
    foreach (csr_immediate_results[index]) expect_write(NVM_BASE + 32'(4 * index), csr_immediate_results[index]);

    // counters written just below a carry, then read after 400 instructions and 400 cycles
    emit_constant(T0, 32'h001F_FFFF);
    emit_constant(T1, 32'hFFFF_FF00);
    emit(csrrw(ZERO, MINSTRETH, T0));
    emit(csrrw(ZERO, MINSTRET, T1));
    emit(csrrw(ZERO, MCYCLEH, T0));
    emit(csrrw(ZERO, MCYCLE, T1));
    emit(addi(T2, ZERO, 200));
    loop_start = here();
    emit(addi(T2, T2, -1));
    emit(bne(T2, ZERO, 4 * (loop_start - here())));
    emit(csrrs(A0, MINSTRETH, ZERO));
    emit(csrrs(A1, MCYCLEH, ZERO));
    emit(sw(A0, S2, 'h40));
    emit(sw(A1, S2, 'h44));
    expect_write(NVM_BASE + 32'h40, 32'h0020_0000);
    expect_write(NVM_BASE + 32'h44, 32'h0020_0000);

    // upper halves written away from a carry read back unchanged, also through the read-only copies
    emit_constant(T0, 32'h5A5A_0001);
    emit(csrrw(ZERO, MINSTRET, ZERO));
    emit(csrrw(ZERO, MINSTRETH, T0));
    emit(csrrw(ZERO, MCYCLE, ZERO));
    emit(csrrw(ZERO, MCYCLEH, T0));
    for (int index = 0; index < 8; index++) emit(NOP);
    emit(csrrs(A0, MINSTRETH, ZERO));
    emit(csrrs(A1, MCYCLEH, ZERO));
    emit(csrrs(A2, MINSTRET, ZERO));
    emit(sltiu(A2, A2, 64));
    emit(csrrs(A3, 12'hC80, ZERO));
    emit(csrrs(A4, 12'hC82, ZERO));
    emit(csrrs(A5, 12'hC02, ZERO));
    emit(sltiu(A5, A5, 64));
    emit(sw(A0, S2, 'h48));
    emit(sw(A1, S2, 'h4C));
    emit(sw(A2, S2, 'h50));
    emit(sw(A3, S2, 'h54));
    emit(sw(A4, S2, 'h58));
    emit(sw(A5, S2, 'h5C));
    expect_write(NVM_BASE + 32'h48, 32'h5A5A_0001);
    expect_write(NVM_BASE + 32'h4C, 32'h5A5A_0001);
    expect_write(NVM_BASE + 32'h50, 32'h1);
    expect_write(NVM_BASE + 32'h54, 32'h5A5A_0001);
    expect_write(NVM_BASE + 32'h58, 32'h5A5A_0001);
    expect_write(NVM_BASE + 32'h5C, 32'h1);

    emit(sw(ZERO, S1, 0));
    expect_write(32'h3000_0000, 0);
    emit(jal(ZERO, 0));
  endfunction

  // A run of 256 independent increments of a0 to a7 with irq 0 raised at its start. The handler checks that the
  // increments done match mepc exactly, records the position and returns. Exit code 2 for a mismatch, 3 for a wrong
  // mcause.
  localparam int INTERRUPT_RUN = 256;

  function automatic void build_interrupt_program(int rounds);
    int vector_at;
    int run_at;
    int loop_start;
    int handler;
    int wait_low;
    int fail_mismatch;
    int branch_mismatch;
    int branch_cause;
    program_words.delete();
    emit(lui(S1, 32'h3000_0000));
    emit(lui(S2, NVM_BASE));
    vector_at = here();
    emit(NOP);
    emit(NOP);
    emit(csrrw(ZERO, MTVEC, T0));
    emit(lui(T0, 32'h0001_0000));
    emit(csrrw(ZERO, MIE, T0));
    emit(csrrsi(ZERO, MSTATUS, 8));
    emit(addi(T3, ZERO, rounds));
    emit(addi(T5, ZERO, 1));
    run_at = here();
    emit(NOP);
    emit(NOP);

    loop_start = here();
    for (int index = 0; index < 8; index++) emit(addi(A0 + index, ZERO, 0));
    emit(sw(T5, S1, 'h04));
    patch_constant(run_at, S0, 32'(4 * here()));
    for (int index = 0; index < INTERRUPT_RUN; index++) emit(addi(A0 + index % 8, A0 + index % 8, 1));
    emit(addi(T3, T3, -1));
    emit(bne(T3, ZERO, 4 * (loop_start - here())));
    emit(sw(ZERO, S1, 0));
    emit(jal(ZERO, 0));

    handler = here();
    patch_constant(vector_at, T0, 32'(4 * handler));
    emit(csrrs(T1, MCAUSE, ZERO));
    emit_constant(T6, 32'h8000_0010);
    branch_cause = here();
    emit(NOP);
    emit(csrrs(T1, MEPC, ZERO));
    emit(sub(T1, T1, S0));
    emit(srli(T1, T1, 2));
    emit(add(T2, A0, A1));
    emit(add(T2, T2, A2));
    emit(add(T2, T2, A3));
    emit(add(T2, T2, A4));
    emit(add(T2, T2, A5));
    emit(add(T2, T2, A6));
    emit(add(T2, T2, A7));
    branch_mismatch = here();
    emit(NOP);
    emit(sw(T1, S2, 0));
    emit(addi(S2, S2, 4));
    emit(sw(ZERO, S1, 'h04));
    wait_low = here();
    emit(csrrs(T6, MIP, ZERO));
    emit(bne(T6, ZERO, 4 * (wait_low - here())));
    emit(MRET);

    fail_mismatch = here();
    emit(addi(T6, ZERO, 2));
    emit(sw(T6, S1, 0));
    emit(jal(ZERO, 0));
    patch_branch(branch_mismatch, fail_mismatch, 1, T1, T2);
    program_words[branch_cause] = bne(T1, T6, 4 * (here() - branch_cause));
    emit(addi(T6, ZERO, 3));
    emit(sw(T6, S1, 0));
    emit(jal(ZERO, 0));
  endfunction

  // Data access faults and an illegal instruction, each in slot 0 of a bundle with a manager load and stores behind it.
  // Those must be cancelled, so the load never writes a4 and no store reaches the manager. The store ahead of each
  // must. The handler writes mcause, mepc and mtval to NVM and resumes after the bundle.
  typedef struct {
    logic [31:0] word;
    logic [31:0] cause;
    logic [31:0] value;
  } fault_case_t;

  function automatic void build_fault_program();
    fault_case_t cases [$];
    fault_case_t entry;
    int resume_at [$];
    int resume_target [$];
    int handler;
    int vector_at;
    int fault_at;
    program_words.delete();
    expect_clear();
    cases.push_back('{lw(A0, S0, 0), 32'd5, 32'h4000_0000});
    cases.push_back('{sw(T3, S0, 8), 32'd7, 32'h4000_0008});
    cases.push_back('{lw(A0, S3, 'h101), 32'd4, 32'h1000_0101});
    cases.push_back('{sh(T3, S3, 'h103), 32'd6, 32'h1000_0103});
    cases.push_back('{sw(T3, S4, 'h700), 32'd7, 32'h0000_3700});
    cases.push_back('{csrrw(ZERO, 12'hC00, T3), 32'd2, csrrw(ZERO, 12'hC00, T3)});
    cases.push_back('{lw(A0, ZERO, 'h40), 32'd5, 32'h0000_0040});

    emit(lui(S1, 32'h3000_0000));
    emit(lui(S2, NVM_BASE));
    emit(lui(S0, 32'h4000_0000));
    emit(lui(S3, 32'h1000_0000));
    emit(lui(S4, 32'h0000_3000));
    vector_at = here();
    emit(NOP);
    emit(NOP);
    emit(csrrw(ZERO, MTVEC, T0));
    emit(addi(T3, ZERO, 0));
    emit(sw(ZERO, S3, 'h400));

    foreach (cases[index]) begin
      entry = cases[index];
      resume_at.push_back(here());
      emit(NOP);
      emit(NOP);
      emit(addi(T3, T3, 1));
      emit(sw(T3, S2, 'h200));
      align_slot(0);
      fault_at = here();
      emit(entry.word);
      emit(lw(A4, S2, 'h100));
      emit(sb(T3, S2, 'h104));
      emit(sw(T3, S2, 'h108));
      emit(sw(T3, S2, 'h10C));
      emit(addi(T3, T3, 100));
      resume_target.push_back(here());
      expect_write(NVM_BASE + 32'h200, 32'(index + 1));
      expect_write(NVM_BASE + 32'h300, entry.cause);
      expect_write(NVM_BASE + 32'h304, 32'(4 * fault_at));
      expect_write(NVM_BASE + 32'h308, entry.value);
      expect_write(NVM_BASE + 32'h30C, 32'h0);
    end

    // the same faults parked behind a manager load in slot 0, with a data RAM store and a manager load behind them
    for (int index = 0; index < 4; index++) begin
      entry = cases[index];
      resume_at.push_back(here());
      emit(NOP);
      emit(NOP);
      emit(addi(T3, T3, 1));
      emit(sw(T3, S2, 'h200));
      align_slot(0);
      emit(lw(A5, S2, 'h110));
      fault_at = here();
      emit(entry.word);
      emit(sw(T3, S3, 'h400));
      emit(lw(A4, S2, 'h100));
      emit(sw(T3, S2, 'h10C));
      emit(addi(T3, T3, 100));
      resume_target.push_back(here());
      expect_write(NVM_BASE + 32'h200, 32'(cases.size() + index + 1));
      expect_write(NVM_BASE + 32'h300, entry.cause);
      expect_write(NVM_BASE + 32'h304, 32'(4 * fault_at));
      expect_write(NVM_BASE + 32'h308, entry.value);
      expect_write(NVM_BASE + 32'h30C, 32'h0);
    end

    emit(lw(A5, S3, 'h400));
    emit(sw(T3, S2, 'h20C));
    emit(sw(A4, S2, 'h210));
    emit(sw(A5, S2, 'h214));
    expect_write(NVM_BASE + 32'h20C, 32'(cases.size() + 4));
    expect_write(NVM_BASE + 32'h210, 32'h0);
    expect_write(NVM_BASE + 32'h214, 32'h0);
    emit(sw(ZERO, S1, 0));
    expect_write(32'h3000_0000, 0);
    emit(jal(ZERO, 0));

    handler = here();
    patch_constant(vector_at, T0, 32'(4 * handler));
    foreach (resume_at[index]) patch_constant(resume_at[index], T4, 32'(4 * resume_target[index]));
    emit(csrrs(A1, MCAUSE, ZERO));
    emit(csrrs(A2, MEPC, ZERO));
    emit(csrrs(A3, MTVAL, ZERO));
    emit(sw(A1, S2, 'h300));
    emit(sw(A2, S2, 'h304));
    emit(sw(A3, S2, 'h308));
    emit(sw(A4, S2, 'h30C));
    emit(csrrw(ZERO, MEPC, T4));
    emit(MRET);
  endfunction

  // A result with latency (data RAM load, key RAM load, multiply) in each slot and for each destination register, read
  // by the next instruction. The destination holds another value before, so a read that comes too early writes a wrong
  // sum to NVM.
  localparam logic [31:0] PRODUCER_DATA = 32'h1000_0700;
  localparam logic [31:0] PRODUCER_KEY = 32'h1800_0100;
  localparam logic [31:0] PRODUCER_LOG = NVM_BASE + 32'h400;

  function automatic logic [31:0] producer_word(bit key, int slot);
    return key ? 32'h6B20_0000 + 32'(slot * 32'h0203_0011) : 32'h3C1A_0000 + 32'(slot * 32'h0101_0057);
  endfunction

  function automatic void build_producer_program();
    int candidates [5] = '{T0, T1, T2, T3, T4};
    int helpers [$];
    int base;
    int factor;
    int consumer;
    int log_base;
    int kind;
    int log_offset = 0;
    logic [31:0] value;
    program_words.delete();
    expect_clear();
    emit_constant(S0, PRODUCER_DATA);
    emit_constant(S3, PRODUCER_KEY);
    for (int slot = 0; slot < 4; slot++) begin
      emit_constant(T0, producer_word(0, slot));
      emit(sw(T0, S0, 4 * slot));
      emit_constant(T0, producer_word(1, slot));
      emit(sw(T0, S3, 4 * slot));
    end

    for (int slot = 0; slot < 4; slot++) begin
      for (int rd = 1; rd < 32; rd++) begin
        helpers.delete();
        foreach (candidates[index]) if (candidates[index] != rd) helpers.push_back(candidates[index]);
        base = helpers[0];
        factor = helpers[1];
        consumer = helpers[2];
        log_base = helpers[3];
        kind = (rd + slot) % 3;
        case (kind)
          0: emit(lui(base, PRODUCER_DATA));
          1: emit(lui(base, PRODUCER_KEY));
          default: begin
            emit(addi(base, ZERO, 'h5A3 + rd));
            emit(addi(factor, ZERO, 'h7B1 - slot));
          end
        endcase
        emit(addi(rd, ZERO, -1 - rd));
        align_slot(slot);
        case (kind)
          0: begin
            emit(lw(rd, base, int'(PRODUCER_DATA[11:0]) + 4 * slot));
            value = producer_word(0, slot);
          end
          1: begin
            emit(lw(rd, base, int'(PRODUCER_KEY[11:0]) + 4 * slot));
            value = producer_word(1, slot);
          end
          default: begin
            emit(r_type(1, factor, base, 0, rd, 7'h33));
            value = 32'('h5A3 + rd) * 32'('h7B1 - slot);
          end
        endcase
        emit(add(consumer, rd, rd));
        emit(lui(log_base, PRODUCER_LOG));
        emit(sw(consumer, log_base, int'(PRODUCER_LOG[11:0]) + log_offset));
        expect_write(PRODUCER_LOG + 32'(log_offset), value + value);
        log_offset += 4;
      end
    end

    emit(lui(S1, 32'h3000_0000));
    emit(sw(ZERO, S1, 0));
    expect_write(32'h3000_0000, 0);
    emit(jal(ZERO, 0));
  endfunction
