  // SHADOW OF WORDS ONLY THE BENCH WRITES
  logic [31:0] shadow_word [int];
  bit          traffic_on = 0;
  int          traffic_ops = 0;

  function automatic void shadow_write(logic [31:0] addr, logic [2:0] size, logic [31:0] data);
    logic [31:0] word;
    word = shadow_word.exists(addr & ~32'h3) ? shadow_word[addr & ~32'h3] : 32'h0;
    case (size)
      3'd0: word[8*addr[1:0] +: 8] = data[7:0];
      3'd1: word[16*addr[1] +: 16] = data[15:0];
      default: word = data;
    endcase
    shadow_word[addr & ~32'h3] = word;
  endfunction

  // One subordinate transfer on a word that only the bench writes. Sub-word writes go only to written words.
  function automatic void traffic_on_word(logic [31:0] word_addr, int gap);
    logic [31:0] value;
    int choice;
    choice = random_below(8);
    value = next_random();
    if (!shadow_word.exists(word_addr) || choice < 3) begin
      void'(dma_submit(1, word_addr, 3'd2, value, 0, 32'hFFFF_FFFF, gap));
      shadow_write(word_addr, 3'd2, value);
    end else if (choice == 3) begin
      void'(dma_submit(1, word_addr + 32'(random_below(4)), 3'd0, value, 0, 32'hFFFF_FFFF, gap));
      shadow_write(dma_queue[$].addr, 3'd0, value);
    end else if (choice == 4) begin
      void'(dma_submit(1, word_addr + 32'(2 * random_below(2)), 3'd1, value, 0, 32'hFFFF_FFFF, gap));
      shadow_write(dma_queue[$].addr, 3'd1, value);
    end else
      void'(dma_submit(0, word_addr, 3'd2, shadow_word[word_addr], 1, 32'hFFFF_FFFF, gap, 1));
    traffic_ops++;
  endfunction

  function automatic void violation(int gap);
    case (random_below(4))
      0: void'(dma_submit(random_below(2), 32'h1800_0000 + 32'(4 * random_below(512)), 3'd2, next_random(), 0, 32'hFFFF_FFFF, gap));
      1: void'(dma_submit(random_below(2), 32'h2000_0000 + 32'(4 * random_below(64)), 3'd2, next_random(), 0, 32'hFFFF_FFFF, gap));
      2: void'(dma_submit(random_below(2), 32'h1000_0001 + 32'(4 * random_below(64)), 3'd2, next_random(), 0, 32'hFFFF_FFFF, gap));
      default: void'(dma_submit(random_below(2), 32'h1000_0001 + 32'(4 * random_below(64)), 3'd1, next_random(), 0, 32'hFFFF_FFFF, gap));
    endcase
  endfunction

  // DMA traffic beside a program that works on data words 0x1000_0800 to 0x1000_0FFF only.
  task automatic dma_traffic(bit with_violations);
    logic [31:0] addr;
    int choice;
    while (traffic_on) begin
      while (dma_queue.size() > 2) @(negedge clk);
      choice = random_below(20);
      if (choice < 12) begin
        addr = 32'h1000_0000 + 32'(4 * random_below(2048));
        if (addr >= 32'h1000_0800 && addr < 32'h1000_1000) addr += 32'h800;
        if (data_used[addr[12:2]]) void'(dma_submit(0, addr, 3'd2, 0, 0, 32'h0, random_below(3)));
        else traffic_on_word(addr, random_below(3));
      end else if (choice < 15) begin
        void'(dma_submit(0, 32'h1000_0800 + 32'(4 * random_below(512)), 3'd2, 0, 0, 32'h0, random_below(3)));
      end else if (choice < 18) begin
        addr = 32'h0000_3C00 + 32'(4 * random_below(256));
        if (!code_used[addr[13:2]]) traffic_on_word(addr, random_below(3));
      end else if (with_violations && choice == 18) violation(random_below(4));
      else @(negedge clk);
    end
    dma_wait_idle();
  endtask

  // Subordinate writes to the word under the core's merge stores. The core writes lanes 0 and 1 only, so lanes 2 and 3
  // must always hold the bench's last value.
  task automatic merge_attack();
    logic [31:0] value;
    while (traffic_on) begin
      while (dma_queue.size() > 1) @(negedge clk);
      value = next_random();
      if (random_below(4) == 0) begin
        void'(dma_submit(1, MERGE_WORD + 32'(2 + random_below(2)), 3'd0, value, 0, 32'hFFFF_FFFF, random_below(3)));
      end else if (random_below(3) == 0) begin
        void'(dma_submit(1, MERGE_WORD + 32'h2, 3'd1, value, 0, 32'hFFFF_FFFF, random_below(3)));
      end else begin
        void'(dma_submit(1, MERGE_WORD, 3'd2, value, 0, 32'hFFFF_FFFF, random_below(3)));
      end
      shadow_write(dma_queue[$].addr, dma_queue[$].size, value);
      void'(dma_submit(0, MERGE_WORD, 3'd2, shadow_word[MERGE_WORD], 1, 32'hFFFF_0000, random_below(6), 1));
      traffic_ops++;
    end
    dma_wait_idle();
  endtask

  // Back-to-back subordinate transfers on code RAM words that the program does not use.
  task automatic code_attack();
    while (traffic_on) begin
      while (dma_queue.size() > 1) @(negedge clk);
      traffic_on_word(32'h0000_1000 + 32'(4 * random_below(1024)), 0);
    end
    dma_wait_idle();
  endtask

  // Back-to-back subordinate transfers on data bank 1 while the core loads from it.
  task automatic bank_attack();
    logic [31:0] addr;
    while (traffic_on) begin
      while (dma_queue.size() > 2) @(negedge clk);
      if (random_below(6) == 0) begin
        addr = 32'h1000_0004 + 32'(16 * random_below(4));
        void'(dma_submit(0, addr, 3'd2, BANK_VALUE + addr[7:0], 1));
      end else
        traffic_on_word(32'h1000_0044 + 32'(16 * random_below(64)), 0);
    end
    dma_wait_idle();
  endtask

  // POWER-UP
  task automatic power_up();
    rst_n = 0;
    presetn = 0;
    #(reset_length + random_below(30));
    if (random_below(2) == 0) begin
      presetn = 1;
      #(random_below(20));
      rst_n = 1;
    end else begin
      rst_n = 1;
      #(random_below(20));
      presetn = 1;
    end
    clocks(8);
    read_revision();
  endtask

  task automatic read_alarm(output logic [31:0] value);
    apb_read(ALARM, value);
  endtask

  task automatic final_alarm_checks();
    logic [31:0] value;
    clocks(int'(ALARM_LATENCY / clk_period) + 10);
    read_alarm(value);
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (alarm_required[bit_index] && alarm_high[bit_index] == 0) fail($sformatf("alarm %0d never raised", bit_index));
    if (alarm_high[1] < dma_errors_certain || alarm_high[1] > dma_errors_certain + dma_errors_uncertain)
      fail($sformatf("alarm 1 high for %0d cycles after %0d subordinate violations (%0d more cut by a reset)", alarm_high[1],
                     dma_errors_certain, dma_errors_uncertain));
  endtask

  task automatic run_case(string name, int limit_cycles);
    start_core();
    wait_exit(name, limit_cycles);
  endtask

  // RUNS
  task automatic test_workload();
    longint start_cycle;
    realtime mix_start;
    power_up();
    load_case("workload");
    manager.max_wait = 3;
    countermeasures_off();
    apb_check_settings();
    start_cycle = manager.cycle;
    start_core();
    mix_start = $realtime;
    while (!manager.exit_seen && manager.cycle - start_cycle < 200000) begin
      @(negedge clk);
      if (manager.mark_count > 0 && manager.mark_value == 1 && ctrl_value[7:4] == 0) begin
        write_settings(1, 8, 6'h3F, 8);
        mix_start = $realtime;
        wait_synced();
      end
    end
    wait_exit("workload", 10);
    if (ctrl_value[7:4] != 8) fail("workload: MARK 1 never came, so the countermeasures stayed off");
    if (!manager.figures_seen[4]) fail("workload: no IPC_PERMILLE written");
    else $display("FIGURE ipc_permille %0d", manager.ipc_permille);
    $display("FIGURE cycles %0d", manager.exit_cycle - start_cycle);
    $display("FIGURE mix_start_ns %0.0f", mix_start);
    $display("FIGURE mix_end_ns %0.0f", $realtime);
    final_alarm_checks();
  endtask

  task automatic test_latency();
    power_up();
    load_case("latency");
    manager.max_wait = 3;
    countermeasures_off();
    run_case("latency", 40000);
    if (!manager.figures_seen[5]) fail("latency: no BRANCH_CYCLES written");
    else $display("FIGURE branch_cycles %0d", manager.branch_cycles);
    if (!manager.figures_seen[6]) fail("latency: no LOAD_USE_CYCLES written");
    else $display("FIGURE load_use_cycles %0d", manager.load_use_cycles);
    final_alarm_checks();
  endtask

  task automatic test_limits();
    power_up();
    load_case("limits");
    manager.max_wait = 3;
    countermeasures_full();
    apb_check_settings();
    run_case("limits", 100000);
    final_alarm_checks();
  endtask

  task automatic test_hazards();
    power_up();
    load_case("hazards");
    manager.max_wait = 3;
    countermeasures_full();
    run_case("hazards", 100000);

    // Oldest first, every consumer issues as early as the scoreboard lets it.
    build_producer_program();
    bench_program_start(1);
    countermeasures_off();
    run_case("producers in every slot", 20000);
    bench_program_start(1);
    countermeasures_full();
    run_case("producers in every slot, countermeasures on", 20000);
    final_alarm_checks();
  endtask

  task automatic test_traps();
    alarm_allowed = 8'hDC;
    alarm_required = 8'hDC;
    power_up();
    load_case("traps");
    manager.max_wait = 3;
    run_case("traps", 100000);
    bench_programs();
    wakeup_case();
    counter_case();
    final_alarm_checks();
  endtask

  task automatic bench_program_start(bit compare);
    core_reset();
    clocks(8);
    program_to_image();
    manager.restart();
    manager.compare_on = compare;
    load_images();
  endtask

  // CSR forms and counters, interrupts against mepc, and faults that cancel younger memory operations
  task automatic bench_programs();
    int low;
    int high;
    build_csr_program();
    bench_program_start(1);
    run_case("csr forms", 20000);

    build_interrupt_program(24);
    bench_program_start(0);
    manager.clear_nvm();
    write_settings(1, 8, 6'h3F, 5);
    run_case("interrupts", 100000);
    low = INTERRUPT_RUN;
    high = 0;
    for (int round = 0; round < 24; round++) begin
      if (manager.nvm[round] < low) low = manager.nvm[round];
      if (manager.nvm[round] > high) high = manager.nvm[round];
    end
    note($sformatf("interrupts: taken after %0d to %0d of %0d instructions", low, high, INTERRUPT_RUN));

    // The fault program is repeated because its timing, and so the slot each fault meets, depends on the draws.
    build_fault_program();
    for (int round = 0; round < 6; round++) begin
      bench_program_start(1);
      manager.nvm[64] = 32'hDEAD_BEEF;
      write_settings(1, 2 * round + 4, 6'h3F, round + 3);
      run_case($sformatf("faults round %0d", round), 20000);
    end
  endtask

  task automatic test_crypto();
    power_up();
    read_revision();
    alarm_allowed = revision_final ? 8'h00 : 8'h88;
    alarm_required = revision_final ? 8'h00 : 8'h08;
    load_case("crypto");
    manager.max_wait = 2;
    countermeasures_full();
    run_case("crypto", 100000);
    final_alarm_checks();
  endtask

  task automatic test_dma();
    alarm_allowed = 8'h02;
    alarm_required = 8'h02;
    power_up();
    load_case("dma");
    manager.max_wait = 3;
    traffic_on = 1;
    fork
      dma_traffic(1);
    join_none
    run_case("dma", 100000);
    traffic_on = 0;
    dma_wait_idle();
    clocks(10);
    note($sformatf("dma: %0d bench transfers, at most %0d wait states", traffic_ops, dma_max_waits));

    // branch-dense code against back-to-back subordinate transfers on code RAM row 0
    for (int pass = 0; pass < 2; pass++) begin
      core_reset();
      clocks(8);
      build_branch_dense_program(12, 8, 4);
      program_to_image();
      expect_clear();
      expect_write(NVM_BASE, 32'(12 * (3 + 8 + 4)));
      expect_write(32'h3000_0000, 0);
      manager.restart();
      manager.compare_on = 1;
      load_images();
      if (pass == 0) countermeasures_off();
      else countermeasures_full();
      traffic_on = 1;
      traffic_ops = 0;
      dma_code_max_waits = 0;
      fork
        code_attack();
      join_none
      run_case($sformatf("branch-dense code, holds %s", (pass == 0) ? "off" : "on"), 60000);
      traffic_on = 0;
      dma_wait_idle();
      note($sformatf("branch-dense code, holds %s: %0d code RAM transfers, at most %0d wait states",
                     (pass == 0) ? "off" : "on", traffic_ops, dma_code_max_waits));
    end
    final_alarm_checks();
  endtask

  task automatic test_stores();
    logic [31:0] value;
    bit error;
    power_up();
    load_case("stores");
    manager.max_wait = 3;
    countermeasures_full();
    run_case("stores", 100000);

    // merge stores against subordinate writes to the same word
    core_reset();
    clocks(8);
    build_merge_program(300);
    program_to_image();
    expect_clear();
    expect_write(32'h3000_0000, 0);
    manager.restart();
    load_images();
    shadow_word.delete();
    void'(dma_submit(1, MERGE_WORD, 3'd2, 32'h0));
    shadow_write(MERGE_WORD, 3'd2, 32'h0);
    traffic_on = 1;
    fork
      merge_attack();
    join_none
    run_case("merge stores", 100000);
    traffic_on = 0;
    dma_wait_idle();
    dma_read(MERGE_WORD, value, error);
    if (value[31:16] != shadow_word[MERGE_WORD][31:16])
      fail($sformatf("merge stores: word reads %08x, the subordinate's upper half was %04x", value,
                     shadow_word[MERGE_WORD][31:16]));
    note($sformatf("merge stores: %0d subordinate writes to the merge word", traffic_ops));

    // core loads in every cycle against subordinate traffic on the same bank
    core_reset();
    clocks(8);
    build_bank_program(200);
    program_to_image();
    for (int index = 0; index < 4; index++) begin
      data_used[1 + 4 * index] = 1;
      data_image[1 + 4 * index] = BANK_VALUE + 32'(4 + 16 * index);
    end
    expect_clear();
    expect_write(32'h3000_0024, 0, 1);
    expect_write(32'h3000_0000, 0);
    manager.restart();
    load_images();
    countermeasures_off();
    traffic_on = 1;
    traffic_ops = 0;
    fork
      bank_attack();
    join_none
    run_case("bank loads", 100000);
    traffic_on = 0;
    dma_wait_idle();
    if (manager.figures_seen[5] && manager.branch_cycles > 5)
      fail($sformatf("bank loads: taken branch took %0d cycles under subordinate traffic", manager.branch_cycles));
    note($sformatf("bank loads: %0d bench transfers, branch %0d cycles, at most %0d wait states", traffic_ops,
                   manager.branch_cycles, dma_max_waits));
    final_alarm_checks();
  endtask

  // Unmapped offsets, misaligned offsets and writes to read-only registers give pslverr, read zero and change nothing.
  task automatic apb_error_checks();
    logic [31:0] value;
    logic [11:0] bad [$];
    bad = '{12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h002, 12'h007, 12'h013};
    foreach (bad[index]) begin
      apb_read(bad[index], value);
      apb_write(bad[index], next_random());
    end
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(ID, 32'h0);
    apb_write(CTRL, 32'hFFFF_FF7E);
    apb_write(HOLD, 32'hFFFF_FFFF);
    apb_write(RESEED, 32'hFFFF_1234);
    apb_write(ENT_TIMEOUT, 32'hABCD_0800);
    apb_check_settings();
    apb_read_status(value);
    settings_reset_values();
    apb_write(CTRL, ctrl_value);
    apb_write(HOLD, hold_value);
    apb_write(RESEED, reseed_value);
    apb_write(ENT_TIMEOUT, timeout_value);
    apb_check_settings();
  endtask

  // ALARMS
  task automatic wait_alarm_pulse(int bit_index, int limit = 40);
    int count = 0;
    while (!alarm[bit_index] && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (!alarm[bit_index]) fail($sformatf("no pulse on alarm %0d", bit_index));
  endtask

  // ALARM reads back to back until presetn falls. A read counts only if presetn stayed high up to its sample, and
  // then shows ALARM as it was at some time from its setup phase to the end of its access phase.
  typedef struct {
    logic [31:0] value;
    realtime     start;
    realtime     finish;
  } alarm_read_t;

  alarm_read_t alarm_reads [$];

  task automatic alarm_reads_until_reset();
    alarm_read_t entry;
    alarm_reads.delete();
    @(negedge pclk);
    while (presetn) begin
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_paddr = ALARM;
      entry.start = $realtime;
      @(negedge pclk);
      apb_penable = 1;
      #(pclk_period / 4.0);
      entry.value = apb_prdata;
      entry.finish = $realtime + pclk_period / 4.0;
      if (presetn && apb_reset_time < entry.start) begin
        if (apb_pslverr) fail("pslverr on an ALARM read");
        alarm_reads.push_back(entry);
      end
      @(negedge pclk);
    end
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // An alarm 1 event on an idle crossing, then presetn offset clk cycles after edge 0, the clk edge that raises the
  // pulse. The bit is set in ALARM between 1 clk plus 4 pclk and 1 clk plus 5 pclk periods after edge 0, and always at
  // a pclk edge. If presetn falls before the first pclk edge that can set it, the event must be set after the release,
  // at most 275 ns after presetn rises. From 197 ns on, the reset clears the delivered bit and nothing is sent again.
  task automatic alarm_presetn_sweep(int rounds, int last_offset);
    logic [31:0] later;
    realtime edge_zero;
    realtime earliest;
    realtime latest;
    realtime first_edge;
    realtime reset_at;
    realtime release_at;
    int lost = 0;
    int resent = 0;
    int shown = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int offset = 0; offset <= last_offset; offset++) begin
        apb_write(ALARM, 32'hFF);
        read_alarm(later);
        clocks(96 + random_below(8));
        void'(dma_submit(0, 32'h1800_0000 + 32'(4 * offset), 3'd2, 0));
        fork
          alarm_reads_until_reset();
          begin
            wait_alarm_pulse(1);
            edge_zero = $realtime - clk_period / 2.0;
            clocks(offset);
            reset_at = $realtime;
            apb_reset();
            release_at = $realtime;
          end
        join
        earliest = edge_zero + clk_period + 4.0 * pclk_period;
        latest = edge_zero + clk_period + 5.0 * pclk_period;
        first_edge = pclk_rise_at;
        while (first_edge - pclk_period >= earliest) first_edge -= pclk_period;
        while (first_edge < earliest) first_edge += pclk_period;

        // reads before the reset against the idle latency
        foreach (alarm_reads[index]) begin
          if (alarm_reads[index].finish < earliest && alarm_reads[index].value[1])
            fail($sformatf("ALARM bit 1 set %0.1f ns after edge 0, before the earliest 1 clk plus 4 pclk",
                           alarm_reads[index].finish - edge_zero));
          if (alarm_reads[index].start > latest && !alarm_reads[index].value[1])
            fail($sformatf("ALARM bit 1 still clear %0.1f ns after edge 0, past 1 clk plus 5 pclk",
                           alarm_reads[index].start - edge_zero));
          if (alarm_reads[index].value[1]) shown++;
        end

        // after the release
        while ($realtime < release_at + 275.0) @(negedge pclk);
        read_alarm(later);
        if (reset_at < first_edge && !later[1]) begin
          lost++;
          fail($sformatf("alarm event lost: presetn %0d clk cycles (%0.1f ns) after edge 0, %s, %s", offset,
                         reset_at - edge_zero, "before the first pclk edge that can set ALARM",
                         "and bit 1 clear 275 ns after the release"));
        end
        if (reset_at - edge_zero >= 197.0 && later[1])
          fail($sformatf("alarm event sent again after presetn %0d clk cycles (%0.1f ns) after edge 0", offset,
                         reset_at - edge_zero));
        if (later[1]) resent++;
        dma_wait_idle();
      end
    end
    note($sformatf("alarm events against presetn 0 to %0d cycles after edge 0, %0d rounds: %0d sent again, %0d lost, %s %0d",
                   last_offset, rounds, resent, lost, "reads showing the bit before the reset", shown));
  endtask

  task automatic test_alarms();
    logic [31:0] value;
    bit must_show;
    alarm_allowed = 8'h42;
    alarm_required = 8'h42;
    power_up();
    clocks(20);
    apb_error_checks();

    // violations two cycles apart
    for (int round = 0; round < 8; round++) begin
      void'(dma_submit(0, 32'h1800_0000 + 32'(4 * round), 3'd2, 0));
      void'(dma_submit(1, 32'h1800_0100, 3'd2, 0, 0, 32'hFFFF_FFFF, round % 2));
      dma_wait_idle();
      clocks(random_below(40));
      clocks(int'(ALARM_LATENCY / clk_period));
      read_alarm(value);
      if (!value[1]) fail("ALARM bit 1 lost after two violations");
      apb_write(ALARM, 32'h02);
      read_alarm(value);
    end
    if (alarm_high[1] != 16) fail($sformatf("alarm 1 high for %0d cycles after 16 violations", alarm_high[1]));

    // writes of ones to every other offset leave ALARM as it was
    void'(dma_submit(0, 32'h1800_0000, 3'd2, 0));
    dma_wait_idle();
    clocks(int'(ALARM_LATENCY / clk_period) + 10);
    apb_write(CTRL, 32'hFFFF_FFFE);
    apb_write(HOLD, 32'hFFFF_F4FF);
    apb_write(RESEED, 32'h0000_00FF);
    apb_write(ENT_TIMEOUT, 32'h0000_10FF);
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(ID, 32'hFFFF_FFFF);
    apb_write(12'h016, 32'hFFFF_FFFF);
    apb_write(12'h01C, 32'hFFFF_FFFF);
    apb_write(12'h814, 32'hFFFF_FFFF);
    read_alarm(value);
    if (!value[1]) fail("ALARM bit 1 cleared by a write to another offset");
    apb_write(CTRL, 32'h0000_0042);
    apb_write(HOLD, 32'h0000_043F);
    apb_write(RESEED, 32'h0000_0100);
    apb_write(ENT_TIMEOUT, 32'h0000_1000);
    apb_check_settings();
    apb_write(ALARM, 32'h02);
    read_alarm(value);
    if (value[1]) fail("ALARM bit 1 still set after a write of 1 to it");

    // an APB clear of bit 1 while its earlier event is still crossing, and a new event right after the clear
    for (int round = 0; round < 32; round++) begin
      fork
        void'(dma_submit(0, 32'h1800_0000, 3'd2, 0));
        begin
          clocks(random_below(30));
          fork
            apb_write(ALARM, 32'h02);
            begin
              clocks(4 + round % 12);
              void'(dma_submit(1, 32'h1800_0008, 3'd2, 0));
            end
          join
        end
      join
      dma_wait_idle();
      clocks(int'(ALARM_LATENCY / clk_period) + 10);
      read_alarm(value);
    end

    // rst_n alone while an alarm transfer is under way, then the crossing must still work
    for (int offset = 0; offset < 24; offset++) begin
      apb_write(ALARM, 32'hFF);
      void'(dma_submit(0, 32'h1800_0000, 3'd2, 0));
      wait_alarm_pulse(1);
      clocks(offset);
      core_reset();
      clocks(4);
      read_alarm(value);
      void'(dma_submit(1, 32'h1800_0004, 3'd2, 0));
      dma_wait_idle();
      clocks(int'(ALARM_LATENCY / clk_period) + 10);
      read_alarm(value);
      if (!value[1]) fail($sformatf("ALARM bit 1 missing after rst_n %0d cycles into a transfer", offset));
    end

    // presetn alone while an alarm transfer is under way
    for (int offset = 0; offset < 24; offset++) begin
      apb_write(ALARM, 32'hFF);
      void'(dma_submit(0, 32'h1800_0000, 3'd2, 0));
      wait_alarm_pulse(1);
      clocks(offset);
      apb_reset();
      clocks(int'(ALARM_LATENCY / clk_period) + 10);
      read_alarm(value);
      must_show = (offset <= 2);
      if (must_show && !value[1]) fail($sformatf("alarm event %0d cycles before presetn lost", offset));
      void'(dma_submit(1, 32'h1800_0004, 3'd2, 0));
      dma_wait_idle();
      clocks(int'(ALARM_LATENCY / clk_period) + 10);
      read_alarm(value);
      if (!value[1]) fail($sformatf("ALARM bit 1 missing after presetn %0d cycles into a transfer", offset));
    end

    // presetn at every offset from an alarm pulse
    alarm_presetn_sweep(2, 40);

    // software alarms from the core
    apb_write(ALARM, 32'hFF);
    build_malarm_program();
    program_to_image();
    expect_clear();
    expect_write(32'h3000_0000, 0);
    manager.restart();
    load_images();
    run_case("malarm", 20000);
    if (alarm_high[6] != 2) fail($sformatf("alarm 6 high for %0d cycles after two malarm writes", alarm_high[6]));
    final_alarm_checks();
  endtask

  // ENTROPY
  task automatic wait_ready(bit level, int limit);
    int count = 0;
    while (ent_ready !== level && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (ent_ready !== level) fail($sformatf("ent_ready not %0d within %0d cycles", level, limit));
  endtask

  task automatic test_entropy();
    logic [31:0] value;
    int previous;
    int writes_before;
    longint ready_cycle;
    int ready_low;
    alarm_allowed = 8'h21;
    alarm_required = 8'h21;
    entropy.supply = 0;
    entropy.zero_reseed = 1;
    power_up();

    // entropy late at boot, but inside the timeout
    apb_write(ENT_TIMEOUT, 32'h400);
    apb_write(RESEED, 32'h1);
    while (clk_cycle - core_reset_cycle < 600) @(negedge clk);
    if (alarm_high[0] != 0) fail("alarm 0 raised while entropy was late but inside the timeout");
    apb_read_status(value);
    if (value[1] || value[2]) fail($sformatf("STATUS %08x before any entropy word", value));
    entropy.supply = 1;
    wait_seeded();
    if (alarm_high[0] != 0) fail("alarm 0 raised while entropy was late but inside the timeout");
    build_ipc_loop();
    program_to_image();
    manager.compare_on = 0;
    manager.restart();
    load_images();
    start_core();

    // zero words XORed into a running state leave it as it is
    clocks(1200);
    if (alarm_high[5] != 0) fail($sformatf("alarm 5 high for %0d cycles after a reseed of zero words into a seeded generator", alarm_high[5]));
    if (entropy.words < 24) fail($sformatf("only %0d entropy words taken over four reseed intervals", entropy.words));
    if (manager.writes == 0) fail("the core did not run after seeding");
    entropy.zero_reseed = 0;

    // a reseed starved for two and a half timeouts
    wait_ready(0, 5000);
    entropy.supply = 0;
    wait_ready(1, 5000);
    ready_cycle = clk_cycle;
    previous = alarm_high[0];
    writes_before = manager.writes;
    while (clk_cycle - ready_cycle < 2560) @(negedge clk);
    if (alarm_high[0] - previous != 2) fail($sformatf("alarm 0 high for %0d cycles over 2.5 timeouts of a reseed", alarm_high[0] - previous));
    if (manager.writes == writes_before) fail("the core stopped while a reseed waited for entropy");
    entropy.supply = 1;
    clocks(400);
    if (alarm_high[5] != 0) fail("alarm 5 raised by a reseed of random words");

    // a reseed that zeroes a generator after a good boot
    zeroing_reseed();

    // entropy withheld at boot: one alarm, and the core stays stopped
    entropy.supply = 0;
    core_reset();
    clocks(8);
    apb_write(ALARM, 32'hFF);
    start_core();
    previous = alarm_high[0];
    writes_before = manager.writes;
    clocks(6000);
    if (alarm_high[0] - previous != 1) fail($sformatf("alarm 0 high for %0d cycles with entropy withheld at boot", alarm_high[0] - previous));
    apb_read_status(value);
    if (value[1] || value[2]) fail($sformatf("STATUS %08x with entropy withheld at boot", value));
    entropy.supply = 1;
    ready_low = 0;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk);
      if (!ent_ready) ready_low++;
    end
    apb_read_status(value);
    if (value[1]) fail("the core started after entropy starvation at boot");
    if (manager.writes != writes_before) fail("manager transfers after entropy starvation at boot");
    if (alarm_high[0] - previous != 1) fail("alarm 0 raised again after starvation at boot");
    if (entropy.words == 0) fail("no entropy word taken after starvation at boot");

    boot_seed_checks();

    // a new boot then runs
    core_reset();
    boot_runs("boot after the boot seed checks");
    final_alarm_checks();
  endtask

  // The first reseed offers generator 1 its own state, stepped by an offset from -3 to 3 cycles, one offset a boot,
  // while the core runs. Exactly one offset must zero the generator. That reseed is refused with one alarm 5 event, and
  // the core runs on with SEEDED still set.
  task automatic zeroing_reseed();
    logic [31:0] value;
    int zeroing [$];
    int previous;
    int writes_before;
    int count;
    apb_write(RESEED, 32'h1);
    wait_synced();
    entropy.max_gap = 0;
    entropy.match_generator_1 = 1;
    for (int offset = -3; offset <= 3; offset++) begin
      entropy.match_offset = offset;
      core_reset();
      clocks(8);
      wait_seeded();
      start_core();
      previous = alarm_high[5];
      count = 0;
      while (entropy.words < 24 && count < 2000) begin
        @(negedge clk);
        count++;
      end
      if (entropy.words < 24) fail($sformatf("zeroing reseed at offset %0d: %0d entropy words taken", offset, entropy.words));
      writes_before = manager.writes;
      clocks(600);
      if (alarm_high[5] == previous) continue;
      zeroing.push_back(offset);
      if (alarm_high[5] - previous != 1)
        fail($sformatf("alarm 5 high for %0d cycles after one zeroing reseed", alarm_high[5] - previous));
      if (manager.writes == writes_before) fail("the core stopped after a zeroing reseed was refused");
      apb_read_status(value);
      if (value[2:1] != 2'b11) fail($sformatf("STATUS %08x after a zeroing reseed was refused", value));
      read_alarm(value);
      if (!value[5]) fail("ALARM bit 5 clear after a zeroing reseed");
    end
    entropy.match_generator_1 = 0;
    entropy.max_gap = 3;
    if (zeroing.size() != 1)
      fail($sformatf("a reseed equal to generator 1's Xorshift128 state raised alarm 5 at %0d of 7 offsets with the core running",
                     zeroing.size()));
    else note($sformatf("generator 1 zeroed by a reseed at offset %0d with the core running", zeroing[0]));
    apb_write(RESEED, 32'h0100);
    wait_synced();
  endtask

  // BOOT SEED CHECK
  // Edge 0 is the rising clk edge that takes the fourth zero word of a generator. The bench counts a word at the
  // falling edge before the edge that takes it, and samples a quarter period after each falling edge.
  bit          refusal_held = 0;    // a refused boot seed stands until the next core reset

  always @(negedge rst_n) refusal_held = 0;

  always @(negedge clk) begin
    if (refusal_held && rst_n && ent_ready !== 1'b0) begin
      fail("ent_ready high after a refused boot seed, with no core reset since");
      refusal_held = 0;
    end
  end

  task automatic watch_refusal(int generator, string when);
    int fourth;
    int count = 0;
    fourth = 4 * generator + 4;
    while (entropy.words < fourth && count < 20000) begin
      @(negedge clk);
      #(clk_period / 4.0);
      count++;
    end
    if (entropy.words < fourth) begin
      fail($sformatf("%s: %0d entropy words taken, generator %0d's fourth boot word never came", when, entropy.words,
                     generator));
      return;
    end

    // ent_ready low from edge 1, alarm 5 high from edge 2 to edge 3
    for (int edge_index = 0; edge_index < 4; edge_index++) begin
      @(negedge clk);
      #(clk_period / 4.0);
      if (edge_index > 0 && ent_ready !== 1'b0)
        fail($sformatf("%s: ent_ready %b after edge %0d of generator %0d's refusal", when, ent_ready, edge_index, generator));
      if (alarm[5] !== (edge_index == 2))
        fail($sformatf("%s: alarm 5 is %b after edge %0d of generator %0d's refusal", when, alarm[5], edge_index, generator));
    end
    if (entropy.words > fourth + 1)
      fail($sformatf("%s: %0d entropy words taken, at most %0d allowed after generator %0d's refusal", when, entropy.words,
                     fourth + 1, generator));
    refusal_held = 1;
  endtask

  // A refused boot keeps the core stopped. No manager transfer starts, code RAM reads meet no fetch, STATUS shows
  // neither RUNNING nor SEEDED, and the link stays idle with no timeout.
  task automatic hold_refused(string when, int cycles, bit request);
    logic [31:0] value;
    int transfers;
    int words;
    int timeouts;
    int refusals;
    transfers = manager.transfers;
    words = entropy.words;
    timeouts = alarm_high[0];
    refusals = alarm_high[5];
    if (request) start_core();
    manager.core_stopped = 1;
    core_may_run = 0;
    for (int word = 0; word < 8; word++) void'(dma_submit(0, 32'(4 * word), 3'd2, code_image[word], 1));
    dma_wait_idle();
    clocks(cycles);
    apb_read_status(value);
    if (value[2:1] != 2'b00) fail($sformatf("%s: STATUS %08x after a refused boot seed", when, value));
    if (manager.transfers != transfers)
      fail($sformatf("%s: %0d manager transfers after a refused boot seed", when, manager.transfers - transfers));
    if (entropy.words != words)
      fail($sformatf("%s: %0d entropy words taken after a refused boot seed", when, entropy.words - words));
    if (alarm_high[0] != timeouts) fail($sformatf("%s: alarm 0 raised after a refused boot seed", when));
    if (alarm_high[5] != refusals) fail($sformatf("%s: alarm 5 raised again after a refused boot seed", when));
  endtask

  task automatic refused_boot(int generator, bit armed, string when);
    int refusals;
    int timeouts;
    refusals = alarm_high[5];
    timeouts = alarm_high[0];
    entropy.zero_boot = 3'(1 << generator);
    entropy.supply = !armed;
    core_reset();
    if (armed) begin
      clocks(8);
      start_core();
      entropy.supply = 1;
    end
    watch_refusal(generator, when);
    hold_refused(when, 1000, !armed);
    if (alarm_high[5] - refusals != 1)
      fail($sformatf("%s: alarm 5 high for %0d cycles, one event expected", when, alarm_high[5] - refusals));
    if (alarm_high[0] != timeouts) fail($sformatf("%s: alarm 0 raised", when));
    entropy.zero_boot = 0;
  endtask

  // The caller has reset the core. Good words must seed it and let it start.
  task automatic boot_runs(string when);
    logic [31:0] value;
    int writes_before;
    entropy.zero_boot = 0;
    entropy.stuck_zero = 0;
    entropy.supply = 1;
    clocks(8);
    wait_seeded();
    start_core();
    writes_before = manager.writes;
    clocks(1500);
    if (manager.writes == writes_before) fail($sformatf("%s: the core did not run", when));
    apb_read_status(value);
    if (value[2:1] != 2'b11) fail($sformatf("%s: STATUS %08x", when, value));
  endtask

  task automatic mode_change(bit mode);
    refusal_held = 0;
    test_mode = mode;
    entropy.restart_count = 1;
    manager.core_stopped = 1;
    settings_reset_values();
    for (int bit_index = 0; bit_index < 8; bit_index++) alarm_clear_time[bit_index] = $realtime;
    clocks(24);
  endtask

  task automatic boot_seed_checks();
    logic [31:0] value;
    int refusals;
    int timeouts;
    int count;

    // zero words for each generator, RUN set after the refusal or armed before it
    refused_boot(0, 0, "generator 0 seeded with zero words");
    refused_boot(1, 1, "generator 1 seeded with zero words, RUN armed");
    refused_boot(2, 0, "generator 2 seeded with zero words");

    // RUN armed at power-up and the link stuck at zero, carried past two reseed intervals
    refusals = alarm_high[5];
    entropy.stuck_zero = 1;
    entropy.supply = 0;
    both_reset();
    clocks(8);
    apb_write(RESEED, 32'h1);
    start_core();
    wait_synced();
    entropy.supply = 1;
    watch_refusal(0, "link stuck at zero, RUN armed");
    hold_refused("link stuck at zero, RUN armed", 3 * 256 + 200, 0);
    if (alarm_high[5] - refusals != 1)
      fail($sformatf("link stuck at zero: alarm 5 high for %0d cycles, one event expected", alarm_high[5] - refusals));
    core_reset();
    boot_runs("good words after a link stuck at zero");
    apb_write(RESEED, 32'h0100);
    wait_synced();

    // rst_n in the middle of a zero seed, and right after a refusal
    entropy.zero_boot = 3'b010;
    core_reset();
    count = 0;
    while (entropy.words < 6 && count < 2000) begin
      @(negedge clk);
      count++;
    end
    core_reset();
    boot_runs("rst_n in the middle of a zero seed");
    entropy.zero_boot = 3'b001;
    core_reset();
    watch_refusal(0, "rst_n right after a refusal");
    core_reset();
    boot_runs("rst_n right after a refusal");

    // boot timeout, then zero words
    apb_write(ENT_TIMEOUT, 32'h40);
    wait_synced();
    refusals = alarm_high[5];
    timeouts = alarm_high[0];
    entropy.zero_boot = 3'b001;
    entropy.supply = 0;
    core_reset();
    clocks(200);
    if (alarm_high[0] - timeouts != 1)
      fail($sformatf("boot timeout: alarm 0 high for %0d cycles, one event expected", alarm_high[0] - timeouts));
    entropy.supply = 1;
    watch_refusal(0, "zero words after a boot timeout");
    hold_refused("zero words after a boot timeout", 1000, 1);
    if (alarm_high[5] - refusals != 1) fail("zero words after a boot timeout: no single alarm 5 event");

    // refusal, then a link that would time out
    entropy.zero_boot = 3'b001;
    entropy.supply = 1;
    core_reset();
    watch_refusal(0, "timeout after a refusal");
    entropy.supply = 0;
    hold_refused("timeout after a refusal", 1000, 1);
    entropy.supply = 1;
    apb_write(ENT_TIMEOUT, 32'h1000);
    wait_synced();

    // a test_mode change after a refusal boots afresh
    entropy.zero_boot = 3'b100;
    core_reset();
    watch_refusal(2, "test_mode change after a refusal");
    mode_change(1);
    boot_runs("test_mode set after a refusal");
    mode_change(0);
    boot_runs("test_mode cleared again");

    // presetn alone 24 clk cycles after the alarm leaves no mark in ALARM or STATUS
    entropy.zero_boot = 3'b001;
    core_reset();
    watch_refusal(0, "presetn after a refusal");
    clocks(23);
    apb_reset();
    clocks(40);
    read_alarm(value);
    if (value != 0) fail($sformatf("ALARM reads %08x after presetn alone, 24 cycles after a refusal", value));
    wait_synced();
    apb_read_status(value);
    if (value != 32'h1) fail($sformatf("STATUS reads %08x after presetn alone following a refusal, SYNCED only expected", value));
    hold_refused("presetn after a refusal", 500, 1);
    entropy.zero_boot = 0;
  endtask

  // RESETS
  localparam logic [31:0] KEY_FIRST = 32'hA5A5_1234;
  localparam logic [31:0] KEY_IN_TEST = 32'h5A5A_9876;
  localparam logic [31:0] PROBE_WORD = 32'h1000_1F00;

  task automatic wait_ipc_sample(output logic [31:0] value, input int limit = 4000);
    int previous;
    int count = 0;
    previous = manager.ipc_updates;
    while (manager.ipc_updates == previous && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (manager.ipc_updates == previous) fail("no IPC sample from the core");
    value = manager.ipc_cycles;
  endtask

  // The first sample after a start follows no loop jump, so it is skipped. The next three must match the reference.
  task automatic check_ipc(string when, logic [31:0] reference);
    logic [31:0] value;
    wait_ipc_sample(value, 20000);
    for (int index = 0; index < 3; index++) begin
      wait_ipc_sample(value, 20000);
      if (value != reference) fail($sformatf("%s: IPC block took %0d cycles, %0d with the same settings previous", when, value, reference));
    end
  endtask

  task automatic check_stopped(string when, int cycles);
    logic [31:0] value;
    int previous;
    previous = manager.transfers;
    clocks(cycles);
    if (manager.transfers != previous) fail($sformatf("%s: the core made manager transfers before RUN 0 to 1", when));
    apb_read_status(value);
    if (value[1]) fail($sformatf("%s: STATUS.RUNNING set before RUN 0 to 1", when));
  endtask

  // Accesses to both ports in the first cycle after a reset ends, or delay cycles later. The subordinate's address
  // phase is sampled at R1 plus delay and the APB setup phase at P1. A subordinate transfer sampled up to R4 ends ERROR
  // without touching the word. An APB access waits until P4, and its write then takes effect.
  task automatic first_cycle_accesses(bit core, bit apb, int delay = 0);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] apb_written;
    bit error;
    bit slverr;
    int write_id;
    int read_id;
    bit landed;
    previous = next_random();
    dma_write(PROBE_WORD, previous);
    written = next_random();
    apb_written = {16'h0, next_random() & 32'hFFFF};
    if (core) rst_n = 0;
    if (apb) begin
      presetn = 0;
      settings_reset_values();
      for (int bit_index = 0; bit_index < 8; bit_index++) alarm_clear_time[bit_index] = $realtime;
    end
    #(reset_length);
    fork
      begin
        @(posedge clk);
        #(clk_period / 4.0);
        rst_n = 1;
        repeat (delay) @(posedge clk);
        if (delay > 0) #(clk_period / 4.0);
        write_id = dma_submit(1, PROBE_WORD, 3'd2, written);
        read_id = dma_submit(0, PROBE_WORD, 3'd2, written);
        dma_wait_idle();
      end
      begin
        @(negedge pclk);
        presetn = 1;
        apb_access(1, RESEED, apb_written, value, slverr, 1);
      end
    join
    if (slverr) fail($sformatf("pslverr on a RESEED write in the first cycle after %s", apb ? "presetn" : "rst_n"));

    // subordinate: the write's response says whether the word changed
    landed = !dma_results[write_id].error;
    if (!core && (dma_results[write_id].error || dma_results[read_id].error))
      fail("ERROR response from the subordinate right after presetn alone");
    if (!dma_results[read_id].error && dma_results[read_id].rdata != (landed ? written : previous))
      fail($sformatf("subordinate read %0d cycles after a reset gave %08x, the write before it ended %s",
                     delay, dma_results[read_id].rdata, response_name(!landed)));
    clocks(10);
    dma_read(PROBE_WORD, value, error);
    if (value != (landed ? written : previous))
      fail($sformatf("word %08x reads %08x after a write of %08x %0d cycles after a reset that ended %s", PROBE_WORD,
                     value, written, delay, response_name(!landed)));

    // APB: the write lands, with wait states after presetn
    apb_read(RESEED, value);
    if (value != apb_written)
      fail($sformatf("APB write in the first cycle after %s lost: RESEED reads %08x, %08x written",
                     apb ? "presetn" : "rst_n", value, apb_written));
    reseed_value = apb_written;
    settings_writes++;
    clocks(20);
    wait_synced();
  endtask

  task automatic resets_traffic();
    traffic_on = 1;
    fork
      begin
        logic [31:0] addr;
        while (traffic_on) begin
          while (dma_queue.size() > 2) @(negedge clk);
          addr = 32'h1000_1000 + 32'(4 * random_below(512));
          traffic_on_word(addr, random_below(4));
        end
      end
    join_none
  endtask

  task automatic traffic_stop();
    traffic_on = 0;
    dma_wait_idle();
  endtask

  // STATUS back to back from the release of presetn, with no settings write in between. The clk half of the settings
  // crossing is cleared while presetn is seen (Melrose-CPU plan, sections Resets and Minimum lengths), and the pclk
  // side then sends its reset values as a copy. Once SYNCED has risen for that copy nothing may clear it (Melrose-CPU
  // interface, section Settings crossing and the run bit). A clk half that keeps its acknowledge through presetn after
  // an odd number of copies makes the pclk side see its own copy acknowledged at once, so SYNCED rises for two pclk
  // periods and falls while the phantom copy is answered. Reads two periods apart always see that.
  task automatic synced_after_presetn(string when);
    logic [31:0] value;
    bit slverr;
    int first_set = -1;
    string trace = "";
    @(negedge pclk);
    for (int index = 0; index < 14; index++) begin
      apb_access(0, STATUS, 0, value, slverr, 1);
      if (slverr || value[31:3] != 0) fail($sformatf("%s: STATUS read %0d gave %08x, pslverr %b", when, index, value, slverr));
      trace = {trace, value[0] ? "1" : "0"};
      if (value[0] && first_set < 0) first_set = index;
      if (!value[0] && first_set >= 0)
        fail($sformatf("%s: STATUS.SYNCED fell at read %0d with no settings write after it rose at read %0d", when, index,
                       first_set));
    end
    if (first_set < 0) fail($sformatf("%s: STATUS.SYNCED still clear 28 pclk cycles after the release", when));
    note($sformatf("%s: SYNCED in back-to-back reads from the release: %s", when, trace));
  endtask

  // presetn held over several IPC blocks. The core runs on with the settings in force before it, and only the copy
  // after the release brings the reset values. Every presetn returns the copy toggle to 0, so the second round meets
  // the reset after an odd number of copies and the first after an even number.
  task automatic presetn_held_long(logic [31:0] reference);
    logic [31:0] value;
    for (int round = 0; round < 2; round++) begin
      apb_reset();
      wait_synced();
      apb_write(HOLD, 32'h0);
      wait_synced();
      apb_write(CTRL, {24'h0, 4'd0, 2'b00, 1'b0, ctrl_value[0]});
      wait_synced();
      apb_write(RESEED, 32'h0);
      wait_synced();
      if (round == 1) begin
        apb_write(ENT_TIMEOUT, timeout_value);
        wait_synced();
      end
      wait_ipc_sample(value);
      wait_ipc_sample(value);
      if (value != reference) fail($sformatf("presetn round %0d: IPC block took %0d cycles before the reset", round, value));

      fork
        begin
          apb_reset(7000.0);
          synced_after_presetn($sformatf("presetn round %0d", round));
        end
        for (int index = 0; index < 4; index++) begin
          wait_ipc_sample(value);
          if (value != reference)
            fail($sformatf("presetn round %0d: IPC block took %0d cycles while presetn was held, %0d before it", round,
                           value, reference));
        end
      join
      apb_check_settings();
    end
    countermeasures_off();
    apb_write(RESEED, 32'h0);
    wait_synced();
  endtask

  // A reset of the chosen kind, offset clk cycles after a settings write leaves its access phase.
  task automatic reset_in_transfer(bit core, int offset);
    fork
      apb_write(HOLD, hold_value);
      begin
        @(posedge apb_penable);
        @(posedge pclk);
        clocks(offset);
        if (core) core_reset();
        else apb_reset();
      end
    join
    if (!core) settings_reset_values();
  endtask

  // APB accesses to RESEED that meet presetn. The fall is placed in pclk periods from the falling edge that starts the
  // setup phase, where -1 starts the access a period into the reset. An access phase that meets the reset waits until
  // P4 and then completes without error. A write takes effect then, and a read returns the reset value. A write that
  // completed at 1.5 is cleared by the reset. The bench samples apb_pready at 1.25, so no fall lies after that point
  // and before the edge.
  localparam logic [31:0] RESEED_RESET = 32'h0000_0100;

  task automatic apb_presetn_accesses();
    real points [8] = '{-1.0, 0.0, 0.125, 0.625, 1.0, 1.125, 1.75, 2.5};
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] expected;
    bit slverr;
    for (int write = 1; write >= 0; write--) begin
      foreach (points[index]) begin
        written = {16'h0, 16'(next_random())};
        if (written == RESEED_RESET) written ^= 32'h1;
        apb_write(RESEED, written ^ 32'h8000);
        wait_synced();
        @(negedge pclk);
        fork
          begin
            if (points[index] < 0) #(-points[index] * pclk_period);
            apb_access(write, RESEED, written, value, slverr, 1);
          end
          begin
            if (points[index] > 0) #(points[index] * pclk_period);
            apb_reset();
          end
        join
        if (points[index] < 1.5) expected = write ? written : RESEED_RESET;
        else expected = write ? RESEED_RESET : written ^ 32'h8000;
        if (slverr) fail($sformatf("APB %s of RESEED with presetn at %0.3f pclk periods: pslverr", direction(write),
                                   points[index]));
        if (!write && value != expected)
          fail($sformatf("APB read of RESEED with presetn at %0.3f pclk periods gave %08x, expected %08x", points[index],
                         value, expected));
        if (write) expected = (points[index] < 1.5) ? written : RESEED_RESET;
        else expected = RESEED_RESET;
        apb_read(RESEED, value);
        if (value != expected)
          fail($sformatf("RESEED reads %08x after an APB %s with presetn at %0.3f pclk periods, expected %08x", value,
                         direction(write), points[index], expected));
        reseed_value = value;
        settings_writes++;
        wait_synced();
      end
    end
    apb_write(RESEED, 32'h0);
    wait_synced();
  endtask

  // A store and then a load to NVM words with 12 wait states, with rst_n falling a quarter cycle after each falling
  // edge of the store's address phase cycle (offset -1) or of their data phases. The bus model keeps m_hready low
  // through the reset, so the port must hold the phase until it ends. The store must land whole, and the store after
  // the load must never be made.
  localparam logic [31:0] SLOW_WORD = 32'h2000_3F00;

  function automatic void build_slow_program(logic [31:0] value);
    program_words.delete();
    emit(lui(S3, 32'h2000_4000));
    emit_constant(T0, value);
    emit(sw(T0, S3, -256));
    emit(lw(A0, S3, -252));
    emit(sw(A0, S3, -248));
    emit(jal(ZERO, 0));
  endfunction

  task automatic manager_reset_sweep();
    logic [31:0] value;
    logic [31:0] target;
    int count;
    for (int load = 0; load < 2; load++) begin
      target = SLOW_WORD + (load ? 32'h4 : 32'h0);
      for (int offset = -1; offset <= 12; offset++) begin
        value = next_random();
        core_reset();
        clocks(8);
        build_slow_program(value);
        program_to_image();
        manager.compare_on = 0;
        manager.restart();
        for (int word = 0; word < 3; word++) manager.nvm[SLOW_WORD[13:2] + word] = 32'(word + 1);
        load_images();
        start_core();
        count = 0;
        while (!(m_htrans == 2'b10 && m_haddr == target) && count < 4000) begin
          @(negedge clk);
          count++;
        end
        if (count >= 4000) begin
          fail($sformatf("no manager transfer to %08x", target));
          continue;
        end
        clocks(offset + 1);
        #(clk_period / 4.0);
        core_reset();
        count = 0;
        while (manager.data_active && count < 100) begin
          @(negedge clk);
          count++;
        end
        clocks(4);
        if (manager.data_active) fail($sformatf("manager data phase of %08x still open after rst_n", target));
        if (manager.nvm[SLOW_WORD[13:2]] != value)
          fail($sformatf("store to %08x holds %08x, not %08x, after rst_n %0d cycles into the %s data phase", SLOW_WORD,
                         manager.nvm[SLOW_WORD[13:2]], value, offset, load ? "load's" : "store's"));
        if (manager.nvm[SLOW_WORD[13:2] + 2] != 32'h3)
          fail($sformatf("a store was made after rst_n %0d cycles into the %s data phase", offset,
                         load ? "load's" : "store's"));
      end
    end
  endtask

  // A write or read on the data and then the code RAM, with rst_n falling a quarter cycle after the falling edge of its
  // address phase (offset 0) or of each cycle of its data phase. The word is read back once the port serves again and
  // must hold what the OKAY writes left in it.
  task automatic subordinate_reset_sweep();
    logic [31:0] addr;
    bit write;
    int id;
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < 6; offset++) begin
        addr = ((kind < 2) ? 32'h1000_1E00 : 32'h0000_3E00) + 32'(4 * offset);
        write = (kind % 2 == 0);
        dma_write(addr, next_random());
        id = dma_submit(write, addr, 3'd2, next_random(), !write, 32'hFFFF_FFFF, 0, 1);
        while (!(dma_data_valid && dma_data.id == id)) @(negedge clk);
        clocks(offset);
        #(clk_period / 4.0);
        core_reset();
        dma_wait_idle();
        clocks(8);
        void'(dma_submit(0, addr, 3'd2, 0, 1, 32'hFFFF_FFFF, 0, 1));
        dma_wait_idle();
      end
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] reference;
    bit error;
    int same;
    alarm_allowed = 8'h00;
    power_up();
    clocks(20);

    // accesses right after each reset, and the subordinate up to R6
    for (int delay = 0; delay < 6; delay++) first_cycle_accesses(1, 0, delay);
    first_cycle_accesses(0, 1);
    first_cycle_accesses(1, 1);

    // reference with the countermeasures off
    build_ipc_loop();
    program_to_image();
    manager.compare_on = 0;
    manager.restart();
    load_images();
    countermeasures_off();
    apb_write(RESEED, 32'h0);
    start_core();
    wait_ipc_sample(reference, 20000);
    wait_ipc_sample(reference);
    check_ipc("reference", reference);
    if (reference < 129) fail($sformatf("IPC block of 128 instructions measured as %0d cycles", reference));
    note($sformatf("IPC block of 128 instructions: %0d cycles", reference));

    // rst_n alone in mid-traffic, after an even and an odd number of settings writes
    for (int parity = 0; parity < 2; parity++) begin
      if (settings_writes % 2 != parity) apb_write(RESEED, 32'h0);
      resets_traffic();
      clocks(50 + random_below(100));
      core_reset();
      clocks(random_below(50));
      traffic_stop();
      check_stopped($sformatf("rst_n after %0d settings writes", settings_writes), 1500);
      apb_check_settings();
      start_core();
      check_ipc($sformatf("rst_n after %0d settings writes", settings_writes), reference);
    end

    // RUN written while the core domain is in reset starts the core once the refresh copy arrives
    rst_n = 0;
    clocks(4);
    apb_write(CTRL, ctrl_value & ~32'h1);
    apb_write(CTRL, ctrl_value | 32'h1);
    #(reset_length);
    rst_n = 1;
    check_ipc("RUN written during rst_n", reference);

    // presetn alone: the core runs on, with the reset values in force as APB reads them
    resets_traffic();
    clocks(random_below(100));
    apb_reset();
    clocks(200);
    traffic_stop();
    apb_check_settings();
    same = 0;
    for (int index = 0; index < 4; index++) begin
      wait_ipc_sample(value);
      if (value == reference) same++;
    end
    if (same > 1) fail("after presetn the IPC block still runs as with the countermeasures off");
    countermeasures_off();
    apb_write(RESEED, 32'h0);
    wait_synced();
    wait_ipc_sample(value);
    check_ipc("settings written again after presetn", reference);
    presetn_held_long(reference);

    // each reset in each cycle of a settings transfer
    for (int offset = 0; offset < 16; offset++) begin
      reset_in_transfer(1, offset);
      clocks(8);
      check_stopped($sformatf("rst_n %0d cycles into a settings transfer", offset), 100);
      start_core();
      check_ipc($sformatf("rst_n %0d cycles into a settings transfer", offset), reference);
    end
    for (int offset = 0; offset < 16; offset++) begin
      reset_in_transfer(0, offset);
      wait_synced();
      apb_check_settings();
      same = 0;
      for (int index = 0; index < 3; index++) begin
        wait_ipc_sample(value);
        if (value == reference) same++;
      end
      if (same > 1) fail($sformatf("presetn %0d cycles into a settings transfer: reset values not in force", offset));
      countermeasures_off();
      apb_write(RESEED, 32'h0);
      wait_ipc_sample(value);
      check_ipc($sformatf("settings after presetn %0d cycles into a transfer", offset), reference);
    end

    // both together from mid-traffic
    resets_traffic();
    clocks(random_below(100));
    both_reset();
    clocks(random_below(20));
    traffic_stop();
    check_stopped("both resets", 500);
    apb_check_settings();
    countermeasures_off();
    apb_write(RESEED, 32'h0);
    start_core();
    check_ipc("after both resets", reference);

    // test_mode: both domains reset on each change, and the key RAM is never enabled while it is high
    core_reset();
    clocks(8);
    build_key_program(1, KEY_FIRST);
    program_to_image();
    expect_clear();
    expect_write(32'h2000_0000, KEY_FIRST);
    expect_write(32'h3000_0000, 0);
    manager.restart();
    manager.compare_on = 1;
    load_images();
    run_case("key store", 20000);
    for (int mode = 1; mode >= 0; mode--) begin
      test_mode = mode[0];
      entropy.restart_count = 1;
      settings_reset_values();
      for (int bit_index = 0; bit_index < 8; bit_index++) alarm_clear_time[bit_index] = $realtime;
      clocks(24);
      check_stopped($sformatf("test_mode set to %0d", mode), 200);
      apb_check_settings();
      read_alarm(value);
      if (value != 0) fail($sformatf("ALARM reads %08x after a test_mode change", value));
      build_key_program(mode == 1, KEY_IN_TEST);
      program_to_image();
      expect_clear();
      expect_write(32'h2000_0000, mode == 1 ? 32'h0 : KEY_FIRST, mode == 1);
      expect_write(32'h3000_0000, 0);
      manager.restart();
      load_images();
      run_case($sformatf("key RAM with test_mode %0d", mode), 20000);
      if (mode == 1 && manager.nvm[0] == KEY_IN_TEST) fail("a core load returned a key RAM store made with test_mode high");
    end

    // APB accesses against presetn, transfers on both AHB ports in flight against rst_n
    apb_presetn_accesses();
    subordinate_reset_sweep();
    manager_reset_sweep();

    // the resets program: rst_n alone and presetn alone in mid-run
    resets_case();
    test_mode_key_loads();
    start_request_sweep();
    note($sformatf("subordinate transfers ended ERROR by rst_n: %0d waiting at its fall, %0d with the address at A1 or A2, %0d from A3 to R4",
                   dma_reset_errors[0], dma_reset_errors[1], dma_reset_errors[2]));
    final_alarm_checks();
  endtask

  task automatic resets_case();
    int half;
    if (!file_exists({case_folder, "/resets.code.hex"})) begin
      fail("case resets is missing");
      return;
    end
    core_reset();
    clocks(8);
    load_case("resets");
    half = manager.expected_count / 2;
    start_core();
    run_until_writes(half);
    core_reset();
    check_stopped("rst_n in the resets program", 300);
    manager.restart();
    load_images();
    start_core();
    run_until_writes(half);
    apb_reset();
    wait_exit("resets", 200000);
  endtask

  task automatic run_until_writes(int count);
    while (manager.log_index < count && !manager.exit_seen && manager.errors == 0) @(negedge clk);
  endtask

  // COUNTERMEASURE TIMING
  // Each sample is one IPC block of 128 independent instructions. The first two after a change are skipped.
  task automatic ipc_collect(int count, ref int samples [$]);
    logic [31:0] value;
    samples.delete();
    wait_ipc_sample(value);
    wait_ipc_sample(value);
    for (int index = 0; index < count; index++) begin
      wait_ipc_sample(value);
      samples.push_back(int'(value));
    end
  endtask

  function automatic real mean_of(int samples [$]);
    real total = 0;
    foreach (samples[index]) total += samples[index];
    return total / samples.size();
  endfunction

  function automatic bit all_equal(int samples [$]);
    foreach (samples[index]) if (samples[index] != samples[0]) return 0;
    return 1;
  endfunction

  // At rate r a stage holds after 8 cycles plus a geometric wait of mean 8/r - 1, and every hold behind fetch costs
  // the block one cycle, so the block takes reference * (7 + 8/r) / (6 + 8/r) on average.
  task automatic check_hold_rate(string when, int stage, int rate, int reference, int count);
    int samples [$];
    real spacing;
    real expected;
    real average;
    apb_write(HOLD, {20'h0, 4'(rate), 2'b00, 6'(1 << stage)});
    wait_synced();
    ipc_collect(count, samples);
    spacing = 8.0 + 8.0 / rate - 1.0;
    expected = reference * spacing / (spacing - 1.0);
    average = mean_of(samples);
    note($sformatf("%s: holds in stage %0d at rate %0d, block %0.2f cycles on average, %0.2f expected", when, stage,
                   rate, average, expected));
    if (stage == 0) begin
      if (average < reference) fail($sformatf("%s: fetch holds made the block shorter", when));
      return;
    end
    if (average < expected - 1.5 || average > expected + 1.5)
      fail($sformatf("%s: block took %0.2f cycles with holds in stage %0d at rate %0d, %0.2f expected", when, average,
                     stage, rate, expected));
    if (rate == 8) begin
      foreach (samples[index])
        if (8 * (samples[index] - reference) < samples[index] - 16 || 8 * (samples[index] - reference) > samples[index] + 16)
          fail($sformatf("%s: block took %0d cycles with a hold every 8 cycles in stage %0d", when, samples[index], stage));
    end else if (all_equal(samples))
      fail($sformatf("%s: %0d blocks all took %0d cycles with random holds", when, count, samples[0]));
  endtask

  // A dummy replaces an issue with probability k/32, so 128 issues take reference * 32 / (32 - k) cycles on average.
  task automatic check_dummy_rate(string when, int dummy_k, int reference, int count, ref int samples [$]);
    real expected;
    real average;
    real margin;
    apb_write(HOLD, 32'h0);
    apb_write(CTRL, {24'h0, 4'(dummy_k), 2'b00, 1'b0, ctrl_value[0]});
    wait_synced();
    ipc_collect(count, samples);
    expected = reference * 32.0 / (32.0 - dummy_k);
    average = mean_of(samples);
    margin = 2.0 + 6.0 * dummy_k / 8.0;
    note($sformatf("%s: dummies at %0d/32, block %0.2f cycles on average, %0.2f expected", when, dummy_k, average,
                   expected));
    if (average < expected - margin || average > expected + margin)
      fail($sformatf("%s: block took %0.2f cycles with dummies at %0d/32, %0.2f expected", when, average, dummy_k,
                     expected));
    if (all_equal(samples)) fail($sformatf("%s: %0d blocks all took %0d cycles with random dummies", when, count, samples[0]));
    apb_write(CTRL, {24'h0, 4'd0, 2'b00, 1'b0, ctrl_value[0]});
  endtask

  task automatic check_random_timing(string when, int reference, ref int dummy_samples [$]);
    int unused [$];
    for (int stage = 0; stage < 6; stage++) check_hold_rate(when, stage, 8, reference, 4);
    check_hold_rate(when, 3, 4, reference, 24);
    check_hold_rate(when, 1, 2, reference, 24);
    apb_write(HOLD, 32'h0);
    check_dummy_rate(when, 8, reference, 24, dummy_samples);
    check_dummy_rate(when, 2, reference, 24, unused);
  endtask

  task automatic test_timing();
    logic [31:0] reference;
    logic [31:0] value;
    int first [$];
    int second [$];
    int same;
    int previous;
    int updates;
    alarm_allowed = 8'h20;
    power_up();
    build_ipc_loop();
    program_to_image();
    manager.compare_on = 0;
    manager.restart();
    load_images();
    countermeasures_off();
    apb_write(RESEED, 32'h0);
    start_core();
    wait_ipc_sample(reference, 20000);
    wait_ipc_sample(reference);
    check_ipc("reference", reference);
    note($sformatf("IPC block of 128 instructions: %0d cycles", reference));
    check_random_timing("first boot", int'(reference), first);

    // another boot draws other seeds, so the dummy pattern must change
    core_reset();
    clocks(8);
    start_core();
    check_ipc("second boot", reference);
    check_dummy_rate("second boot", 8, int'(reference), 24, second);
    same = 0;
    foreach (first[index]) if (first[index] == second[index]) same++;
    if (same == first.size()) fail("two boots with different entropy gave the same dummy timing");

    // zero boot words are refused, and the boot after them runs at full rate with random timing
    previous = alarm_high[5];
    updates = manager.ipc_updates;
    entropy.zero_boot = 1;
    core_reset();
    clocks(8);
    start_core();
    manager.core_stopped = 1;
    clocks(2000);
    apb_read_status(value);
    if (value[2:1] != 2'b00 || manager.ipc_updates != updates)
      fail($sformatf("zero seed words: STATUS %08x and %0d IPC samples, the core must stay stopped", value,
                     manager.ipc_updates - updates));
    if (alarm_high[5] - previous != 1) fail($sformatf("zero seed words: alarm 5 high for %0d cycles", alarm_high[5] - previous));
    entropy.zero_boot = 0;
    core_reset();
    clocks(8);
    start_core();
    check_ipc("boot after refused seed words", reference);
    check_random_timing("boot after refused seed words", int'(reference), second);

    // SEEDED rises only with the twelfth word
    entropy.zero_boot = 0;
    entropy.word_limit = 11;
    core_reset();
    clocks(600);
    apb_read_status(value);
    if (value[2]) fail($sformatf("STATUS %08x after %0d of 12 seed words", value, entropy.words));
    entropy.word_limit = -1;
    wait_seeded();
    start_core();
    check_ipc("seeded after a pause at the twelfth word", reference);
    generator_1_zero_reseed();
    shuffle_pick_check();
    final_alarm_checks();
  endtask

  // The first reseed offers generator 1 its own state, stepped by an offset from -3 to 3 cycles, one offset a boot. The
  // specification leaves the exact cycle of the XOR open, but exactly one offset must zero the generator and raise
  // alarm 5. Any other step function than Xorshift128 from the boot seed gives none. Words are also offered in every
  // cycle of each core reset. ent_ready is low then, so none may be taken, and the count starts at the release.
  task automatic generator_1_zero_reseed();
    int zeroing [$];
    int previous;
    apb_write(RESEED, 32'h1);
    wait_synced();
    entropy.max_gap = 0;
    entropy.match_generator_1 = 1;
    entropy.offer_in_reset = 1;
    for (int offset = -3; offset <= 3; offset++) begin
      entropy.match_offset = offset;
      core_reset();
      previous = alarm_high[5];
      while (entropy.words < 24) @(negedge clk);
      clocks(8);
      if (alarm_high[5] != previous) zeroing.push_back(offset);
    end
    entropy.offer_in_reset = 0;
    entropy.match_generator_1 = 0;
    entropy.max_gap = 3;
    if (zeroing.size() != 1)
      fail($sformatf("a reseed equal to generator 1's Xorshift128 state raised alarm 5 at %0d of 7 offsets",
                     zeroing.size()));
    else note($sformatf("generator 1 zeroed by the reseed at offset %0d", zeroing[0]));
    apb_write(RESEED, 32'h0);
  endtask

  // SHUFFLE PICK
  // Each trial is a bundle of three independent slots, one of them a multiply, and a fourth slot that reads the
  // product. The window empties three cycles after the multiply issues, so the mcycle reads around the bundle show
  // whether the multiply went first, second or third. The bench predicts that order from its expander model and the
  // pick rule (Melrose-CPU plan, sections Issue rules and Expander). The cycle in which a seed enters its generator is
  // not specified, so the model is tried at offsets of -8 to 8 cycles, and exactly one must explain every trial.
  localparam logic [31:0] PICK_LOG = NVM_BASE + 32'h800;
  localparam int          PICK_ROUNDS = 16;          // three trials a round, one for each slot of the multiply

  function automatic void build_pick_program();
    int loop_start;
    program_words.delete();
    emit_constant(S1, PICK_LOG);
    emit(addi(S0, ZERO, PICK_ROUNDS));
    emit(addi(A2, ZERO, 3));
    emit(addi(A3, ZERO, 5));
    align_slot(0);
    loop_start = here();
    for (int slot = 0; slot < 3; slot++) begin
      emit(NOP);
      emit(NOP);
      emit(NOP);
      emit(csrrs(T0, MCYCLE, ZERO));
      for (int other = 0; other < 3; other++)
        emit((other == slot) ? r_type(1, A3, A2, 0, A1, 7'h33) : addi(A4 + other, A4 + other, 1));
      emit(add(A7, A1, ZERO));
      emit(csrrs(T1, MCYCLE, ZERO));
      emit(sw(T0, S1, 8 * slot));
      emit(sw(T1, S1, 8 * slot + 4));
      emit(NOP);
    end
    emit(addi(S1, S1, 24));
    emit(addi(S0, S0, -1));
    emit(bne(S0, ZERO, 4 * (loop_start - here())));
    emit(NOP);
    emit(lui(T2, 32'h3000_0000));
    emit(sw(ZERO, T2, 0));
    emit(jal(ZERO, 0));
  endfunction

  // Position of the multiply in slot mul_slot among the first three issues, from the expander words of the cycle
  // before the first pick (earlier) and of the second pick (later).
  function automatic int predicted_position(int mul_slot, logic [95:0] earlier, logic [95:0] later);
    int number;
    int first;
    int second;
    int remaining [$];
    number = int'({earlier[95:83], earlier[29:18]});
    first = number % 3;
    if (first == mul_slot) return 0;
    for (int slot = 0; slot < 3; slot++) if (slot != first) remaining.push_back(slot);
    second = remaining[later[18]];
    return (second == mul_slot) ? 1 : 2;
  endfunction

  task automatic shuffle_pick_check();
    longint release_cycle;
    longint first_step [3];
    int base [3];
    logic [31:0] outputs [$];
    logic [127:0] state;
    int positions [$];
    int starts [$];
    int shortest [$];
    int counts [3] = '{0, 0, 0};
    int last_step;
    int matching [$];
    int best = 0;
    int agree;
    logic [95:0] earlier;
    logic [95:0] later;

    core_reset();
    @(negedge clk);
    #(clk_period / 4.0);
    release_cycle = entropy.cycle;
    clocks(8);
    build_pick_program();
    program_to_image();
    manager.compare_on = 0;
    manager.restart();
    load_images();
    write_settings(1, 0, 6'h00, 0);
    wait_synced();
    start_core();
    wait_exit("shuffle pick", 20000);
    if (entropy.words != 12) fail($sformatf("shuffle pick: %0d entropy words taken, a reseed fell inside the run", entropy.words));

    // observed positions, counted from the shortest trial
    for (int trial = 0; trial < 3 * PICK_ROUNDS; trial++) begin
      starts.push_back(int'(manager.nvm[(PICK_LOG - NVM_BASE) / 4 + 2 * trial]));
      positions.push_back(int'(manager.nvm[(PICK_LOG - NVM_BASE) / 4 + 2 * trial + 1]) - starts[trial]);
    end
    shortest = positions.min();
    foreach (positions[trial]) begin
      positions[trial] -= shortest[0];
      if (positions[trial] > 2) begin
        fail($sformatf("shuffle pick: trial %0d took %0d cycles between its mcycle reads, the shortest %0d", trial,
                       positions[trial] + shortest[0], shortest[0]));
        return;
      end
      counts[positions[trial]]++;
    end
    if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0)
      fail($sformatf("shuffle pick: the multiply issued first, second and third in %0d, %0d and %0d of %0d trials",
                     counts[0], counts[1], counts[2], positions.size()));

    // Expander outputs from each boot seed, one generator after the other in one queue. With an array of three
    // queues, Verilator 5.046 gave all three the contents of the first.
    last_step = 0;
    foreach (starts[trial]) if (starts[trial] > last_step) last_step = starts[trial];
    for (int generator = 0; generator < 3; generator++) begin
      first_step[generator] = release_cycle - entropy.boot_seed_cycle[generator];
      base[generator] = outputs.size();
      state = entropy.boot_seed[generator];
      for (longint step = 0; step <= last_step + first_step[generator] + 16; step++) begin
        outputs.push_back(state[127:96]);
        state = entropy.xorshift(state);
      end
    end

    for (int offset = -8; offset <= 8; offset++) begin
      agree = 0;
      foreach (starts[trial]) begin
        for (int generator = 0; generator < 3; generator++) begin
          earlier[32 * generator +: 32] = outputs[base[generator] + starts[trial] + first_step[generator] + offset];
          later[32 * generator +: 32] = outputs[base[generator] + starts[trial] + first_step[generator] + offset + 2];
        end
        if (predicted_position(trial % 3, earlier, later) == positions[trial]) agree++;
      end
      if (agree == positions.size()) matching.push_back(offset);
      if (agree > best) best = agree;
    end
    if (matching.size() != 1)
      fail($sformatf("shuffle pick: %0d offsets of the expander model explain all %0d trials, best %0d (positions %0d %0d %0d)",
                     matching.size(), positions.size(), best, counts[0], counts[1], counts[2]));
    else note($sformatf("shuffle pick: %0d trials explained at offset %0d, %0d cycles with the multiply first (positions %0d %0d %0d)",
                        positions.size(), matching[0], shortest[0], counts[0], counts[1], counts[2]));
  endtask

  // RUN SELECTION
  initial begin
    #0.001;
    watchdog_ns = (test_name == "resets" || test_name == "alarms") ? 4_000_000.0 : 2_000_000.0;
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "limits": test_limits();
      "stores": test_stores();
      "hazards": test_hazards();
      "alarms": test_alarms();
      "entropy": test_entropy();
      "traps": test_traps();
      "crypto": test_crypto();
      "dma": test_dma();
      "resets": test_resets();
      "timing": test_timing();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end
