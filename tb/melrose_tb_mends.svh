  // RETIRED COUNT
  // The case reads minstret, instret and their upper halves right behind independent instructions and right after
  // writes, so the reads are exact only if every older instruction is counted and a write replaces the increment.
  task automatic counter_case();
    for (int pass = 0; pass < 2; pass++) begin
      core_reset();
      clocks(8);
      load_case("counters");
      manager.max_wait = 3;
      if (pass == 0) countermeasures_off();
      else countermeasures_full();
      run_case($sformatf("counters, countermeasures %s", (pass == 0) ? "off" : "on"), 20000);
    end
  endtask

  // WAIT FOR INTERRUPT
  // Each round of the case asks for one irq line with a store to IRQ and waits in wfi right behind it. The bench raises
  // the line after the next delay of the queue, counted from the request, so that the wfi is already waiting.
  int          wake_delays [$];
  bit          wake_armed = 0;

  always @(negedge clk) begin
    if (manager.irq_next == 0) wake_armed = 0;
    else if (!wake_armed && manager.irq_delay > 0 && wake_delays.size() > 0) begin
      manager.irq_delay = wake_delays.pop_front();
      wake_armed = 1;
    end
  end

  task automatic wakeup_case();
    int rounds;
    for (int pass = 0; pass < 2; pass++) begin
      core_reset();
      clocks(8);
      load_case("wakeups");
      manager.max_wait = 3;
      wake_delays.delete();
      rounds = 0;
      for (int index = 0; index < manager.expected_count; index++)
        if (manager.expected[index][63:32] == 32'h3000_0004 && manager.expected[index][31:0] != 0) rounds++;

      // Holds can keep the wfi from the head of the window for a few cycles, so the delays are longer with them on.
      if (pass == 0) begin
        countermeasures_off();
        for (int index = 0; index < rounds; index++)
          wake_delays.push_back((index < 12) ? 6 + index : 20 + random_below(131));
      end else begin
        countermeasures_full();
        for (int index = 0; index < rounds; index++) wake_delays.push_back(40 + random_below(111));
      end
      run_case($sformatf("wakeups, countermeasures %s", (pass == 0) ? "off" : "on"), 20000);
      if (wake_delays.size() != 0)
        fail($sformatf("wakeups: %0d of %0d interrupt requests never made", wake_delays.size(), rounds));
    end
    wake_delays.delete();
  endtask

  // KEY RAM IN TEST MODE
  // The functional program stores a key word in each bank and loads both back, so the macro outputs hold key words.
  // With test_mode high the key RAM is never enabled, and every core load from it returns 0.
  localparam logic [31:0] KEY_PAIR = 32'h1800_0100;

  function automatic logic [31:0] lhu(int rd, int rs1, int offset);
    return i_type(offset, rs1, 5, rd, 7'h03);
  endfunction

  function automatic void build_key_pair_program(bit store, logic [31:0] first, logic [31:0] second, bit bank_1_last,
                                                 int log_offset);
    program_words.delete();
    expect_clear();
    emit(lui(S0, KEY_PAIR));
    emit(lui(S1, 32'h3000_0000));
    emit(lui(S2, NVM_BASE));
    if (store) begin
      emit_constant(T0, first);
      emit_constant(T1, second);
      emit(sw(T0, S0, int'(KEY_PAIR[11:0])));
      emit(sw(T1, S0, int'(KEY_PAIR[11:0]) + 4));
    end
    emit(lw(bank_1_last ? A0 : A1, S0, int'(KEY_PAIR[11:0]) + (bank_1_last ? 0 : 4)));
    emit(lw(bank_1_last ? A1 : A0, S0, int'(KEY_PAIR[11:0]) + (bank_1_last ? 4 : 0)));
    emit(sw(A0, S2, log_offset));
    emit(sw(A1, S2, log_offset + 4));
    expect_write(NVM_BASE + 32'(log_offset), first);
    expect_write(NVM_BASE + 32'(log_offset + 4), second);
    emit(sw(ZERO, S1, 0));
    expect_write(32'h3000_0000, 0);
    emit(jal(ZERO, 0));
  endfunction

  // Other words of both banks, bytes and halves of the key words, and a word stored and loaded back in test mode.
  function automatic void build_key_test_mode_program(bit bank_1_first, logic [31:0] value);
    program_words.delete();
    expect_clear();
    emit(lui(S0, KEY_PAIR));
    emit(lui(S1, 32'h3000_0000));
    emit(lui(S2, NVM_BASE));
    emit_constant(T0, value);
    emit(lw(A0, S0, bank_1_first ? 'h014 : 'h010));
    emit(lw(A1, S0, bank_1_first ? 'h010 : 'h014));
    emit(lbu(A2, S0, int'(KEY_PAIR[11:0]) + 1));
    emit(lhu(A3, S0, int'(KEY_PAIR[11:0]) + 6));
    emit(sw(T0, S0, 'h020));
    emit(lw(A4, S0, 'h020));
    for (int index = 0; index < 5; index++) begin
      emit(sw(A0 + index, S2, 'h10 + 4 * index));
      expect_write(NVM_BASE + 32'h10 + 32'(4 * index), 32'h0);
    end
    emit(sw(ZERO, S1, 0));
    expect_write(32'h3000_0000, 0);
    emit(jal(ZERO, 0));
  endfunction

  task automatic key_program_run(string when);
    program_to_image();
    manager.restart();
    manager.compare_on = 1;
    load_images();
    run_case(when, 20000);
  endtask

  task automatic test_mode_key_loads();
    logic [31:0] first;
    logic [31:0] second;
    for (int round = 0; round < 2; round++) begin
      first = next_random() | 32'h0000_0100;
      second = next_random() | 32'h0001_0000;
      core_reset();
      clocks(8);
      build_key_pair_program(1, first, second, round == 0, 0);
      key_program_run($sformatf("key words stored, round %0d", round));

      mode_change(1);
      build_key_test_mode_program(round == 1, next_random());
      key_program_run($sformatf("key RAM loads with test_mode 1, round %0d", round));

      mode_change(0);
      build_key_pair_program(0, first, second, round == 1, 'h40);
      key_program_run($sformatf("key words after test_mode, round %0d", round));
    end
  endtask

  // START REQUEST AROUND THE FALL OF RST_N
  // A write of RUN 0 to 1 ends after_fall ns after rst_n falls, and rst_n is low for 150 ns. A request written while
  // the core domain is in reset, or less than one pclk period before the fall, must start the core after it. One
  // written in the pclk cycles before that may start it before the fall, after the release or not at all, but never
  // twice. A start before the fall shows as the program's manager store or as RUNNING in a STATUS read that ends
  // before the release.
  localparam realtime START_RESET_LENGTH = 150.0;
  localparam realtime START_EARLY = -250.0;      // earlier writes take effect before the fall

  // The store is the first instruction, to a manager address below zero, so that a start shows as early as it can.
  function automatic void build_start_program();
    program_words.delete();
    emit(sw(ZERO, ZERO, -64));
    emit(jal(ZERO, 0));
  endfunction

  task automatic start_request_trial(realtime after_fall);
    logic [31:0] value;
    logic [31:0] written;
    bit slverr;
    bit running_seen = 0;
    int periods;
    int early_transfers = 0;
    int late_transfers;
    realtime write_end;
    realtime fall_at;
    realtime release_at;

    core_reset();
    clocks(8);
    manager.restart();
    manager.compare_on = 0;
    wait_seeded();
    apb_write(CTRL, ctrl_value & ~32'h1);
    wait_synced();

    // The write's access phase ends at the rising pclk edge 1.5 periods after its setup phase starts.
    @(negedge pclk);
    periods = 2 + ((after_fall > 0) ? int'($ceil(after_fall / pclk_period)) : 0);
    write_end = $realtime + (periods + 1.5) * pclk_period;
    fall_at = write_end - after_fall;
    release_at = fall_at + START_RESET_LENGTH;
    written = ctrl_value | 32'h1;
    fork
      begin
        #(fall_at - $realtime);
        rst_n = 0;
        @(negedge clk);
        #(clk_period / 4.0);
        early_transfers = manager.transfers;
        #(release_at - $realtime);
        rst_n = 1;
      end
      begin
        repeat (periods) @(negedge pclk);
        core_may_run = 1;
        manager.core_stopped = 0;
        apb_access(1, CTRL, written, value, slverr, 1);
        ctrl_value = stored_value(CTRL, written);
        settings_writes++;
        if (slverr) fail("pslverr on a CTRL write around rst_n");
        while ($realtime < release_at) begin
          apb_read_status(value);
          if (value[1] && apb_done_time < release_at) running_seen = 1;
        end
      end
    join

    // The bench's manager flags any transfer after the release unless a start is allowed there.
    if (after_fall > START_EARLY) begin
      core_may_run = 1;
      manager.core_stopped = 0;
    end
    clocks(500);
    late_transfers = manager.transfers - early_transfers;

    if (after_fall >= 0.0) begin
      if (early_transfers != 0 || late_transfers != 1)
        fail($sformatf("start request written %0.1f ns after rst_n fell: %0d transfers before the fall and %0d after the release, %s",
                       after_fall, early_transfers, late_transfers, "the core must start once after the release"));
    end else if (after_fall > -0.9 * pclk_period) begin
      if (early_transfers != 0 || late_transfers != 1)
        fail($sformatf("start request written %0.1f ns before rst_n fell: %0d transfers before the fall and %0d after the release, %s",
                       -after_fall, early_transfers, late_transfers, "the core must start once after the release"));
    end else if (after_fall <= START_EARLY) begin
      if (early_transfers != 1 || late_transfers != 0)
        fail($sformatf("start request written %0.1f ns before rst_n fell: %0d transfers before the fall and %0d after the release, %s",
                       -after_fall, early_transfers, late_transfers, "the core must start once before the fall"));
    end else if (early_transfers > 1 || late_transfers > 1 || ((early_transfers != 0 || running_seen) && late_transfers != 0))
      fail($sformatf("start request written %0.1f ns before rst_n fell: the core started %s and again after the release (%0d and %0d transfers)",
                     -after_fall, (early_transfers != 0) ? "before the fall" : "with RUNNING read before the release",
                     early_transfers, late_transfers));
    note($sformatf("start request %0.1f ns from the fall of rst_n: %0d transfers before, %0d after, RUNNING %0s before the release",
                   after_fall, early_transfers, late_transfers, running_seen ? "seen" : "not seen"));
  endtask

  task automatic start_request_sweep();
    real fixed [21] = '{-400.0, -260.0, -200.0, -160.0, 3.0, 10.0, 20.0, 30.0, 34.0, 38.0, 42.0, 46.0, 50.0, 54.0,
                        58.0, 62.0, 67.0, 80.0, 100.0, 125.0, 140.0};
    real points [$];
    foreach (fixed[index]) points.push_back(fixed[index]);
    for (int count = 0; count < 31; count++) points.push_back(-140.0 + 4.5 * count);
    entropy.max_gap = 0;
    entropy.offer_in_reset = 1;
    countermeasures_off();
    core_reset();
    clocks(8);
    build_start_program();
    program_to_image();
    load_images();
    foreach (points[index]) start_request_trial(points[index] + random_below(1000) / 1000.0);
    entropy.offer_in_reset = 0;
    entropy.max_gap = 3;
  endtask
