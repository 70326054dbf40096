diff -ru a/tb/melrose_tb_drivers.svh b/tb/melrose_tb_drivers.svh
--- a/tb/melrose_tb_drivers.svh
+++ b/tb/melrose_tb_drivers.svh
@@ -7,8 +7,8 @@
   localparam logic [11:0] ALARM       = 12'h014;
   localparam logic [11:0] ID          = 12'h018;
 
-  localparam logic [31:0] ID_BASE  = 32'h4D43_0100;
-  localparam logic [31:0] ID_FINAL = 32'h4D43_0101;
+  localparam logic [31:0] ID_BASE  = 32'h4D43_0102;    // release 1.2
+  localparam logic [31:0] ID_FINAL = 32'h4D43_0103;
 
   // What the settings registers must read, kept as the bench writes them
   logic [31:0] ctrl_value = 32'h0000_0042;
@@ -202,6 +202,8 @@
     apb_read(ID, value);
     if (value == ID_FINAL) revision_final = 1;
     else if (value == ID_BASE) revision_final = 0;
+    else if (value == 32'h4D43_0100 || value == 32'h4D43_0101)
+      fail($sformatf("ID reads %08x, a release 1.1 value without the boot seed check", value));
     else fail($sformatf("ID reads %08x", value));
   endtask
 
diff -ru a/tb/melrose_tb_entropy.sv b/tb/melrose_tb_entropy.sv
--- a/tb/melrose_tb_entropy.sv
+++ b/tb/melrose_tb_entropy.sv
@@ -11,7 +11,8 @@
   // SETTINGS FROM THE TEST SEQUENCE
   bit          supply = 1;          // valid may rise
   int          max_gap = 3;         // idle cycles after each word
-  bit          zero_boot = 0;       // generator 0 seeded with zero words
+  bit [2:0]    zero_boot = 0;       // generators seeded with zero words, bit 0 for generator 0
+  bit          stuck_zero = 0;      // every word zero, as from a link stuck low
   bit          zero_reseed = 0;     // first reseed gives generator 0 zero words
   bit          restart_count = 0;   // words count again from zero (test_mode change)
   int          word_limit = -1;     // words offered after a core reset, -1 for no limit
@@ -62,7 +63,8 @@
   // 19. Words 16 to 19 are taken in four cycles in a row once offered, so generator 1's state when its fourth word
   // is taken is its boot seed stepped once per cycle since its own fourth boot word.
   function automatic logic [31:0] word_for(int index);
-    if (zero_boot && index < 4) return 32'h0;
+    if (stuck_zero) return 32'h0;
+    if (index < 12 && zero_boot[index / 4]) return 32'h0;
     if (zero_reseed && index >= 12 && index < 16) return 32'h0;
     if (match_generator_1 && index == 16) begin
       match_state = boot_seed[1];
diff -ru a/tb/melrose_tb_tests.svh b/tb/melrose_tb_tests.svh
--- a/tb/melrose_tb_tests.svh
+++ b/tb/melrose_tb_tests.svh
@@ -664,8 +664,8 @@
     longint ready_cycle;
     int ready_low;
     alarm_allowed = 8'h21;
+    alarm_required = 8'h21;
     entropy.supply = 0;
-    entropy.zero_boot = 1;
     entropy.zero_reseed = 1;
     power_up();
 
@@ -686,11 +686,12 @@
     load_images();
     start_core();
 
-    // first reseed would zero generator 0
+    // zero words XORed into a running state leave it as it is
     clocks(1200);
-    if (alarm_high[5] != 1) fail($sformatf("alarm 5 high for %0d cycles, expected one event for the zeroing reseed", alarm_high[5]));
+    if (alarm_high[5] != 0) fail($sformatf("alarm 5 high for %0d cycles after a reseed of zero words into a seeded generator", alarm_high[5]));
     if (entropy.words < 24) fail($sformatf("only %0d entropy words taken over four reseed intervals", entropy.words));
     if (manager.writes == 0) fail("the core did not run after seeding");
+    entropy.zero_reseed = 0;
 
     // a reseed starved for two and a half timeouts
     wait_ready(0, 5000);
@@ -704,7 +705,10 @@
     if (manager.writes == writes_before) fail("the core stopped while a reseed waited for entropy");
     entropy.supply = 1;
     clocks(400);
-    if (alarm_high[5] > 1) fail("alarm 5 raised by a reseed of random words");
+    if (alarm_high[5] != 0) fail("alarm 5 raised by a reseed of random words");
+
+    // a reseed that zeroes a generator after a good boot
+    zeroing_reseed();
 
     // entropy withheld at boot: one alarm, and the core stays stopped
     entropy.supply = 0;
@@ -730,17 +734,278 @@
     if (alarm_high[0] - previous != 1) fail("alarm 0 raised again after starvation at boot");
     if (entropy.words == 0) fail("no entropy word taken after starvation at boot");
 
+    boot_seed_checks();
+
     // a new boot then runs
-    entropy.zero_boot = 0;
-    entropy.zero_reseed = 0;
     core_reset();
+    boot_runs("boot after the boot seed checks");
+    final_alarm_checks();
+  endtask
+
+  // The first reseed offers generator 1 its own state, stepped by an offset from -3 to 3 cycles, one offset a boot,
+  // while the core runs. Exactly one offset must zero the generator. That reseed is refused with one alarm 5 event, and
+  // the core runs on with SEEDED still set.
+  task automatic zeroing_reseed();
+    logic [31:0] value;
+    int zeroing [$];
+    int previous;
+    int writes_before;
+    int count;
+    apb_write(RESEED, 32'h1);
+    wait_synced();
+    entropy.max_gap = 0;
+    entropy.match_generator_1 = 1;
+    for (int offset = -3; offset <= 3; offset++) begin
+      entropy.match_offset = offset;
+      core_reset();
+      clocks(8);
+      wait_seeded();
+      start_core();
+      previous = alarm_high[5];
+      count = 0;
+      while (entropy.words < 24 && count < 2000) begin
+        @(negedge clk);
+        count++;
+      end
+      if (entropy.words < 24) fail($sformatf("zeroing reseed at offset %0d: %0d entropy words taken", offset, entropy.words));
+      writes_before = manager.writes;
+      clocks(600);
+      if (alarm_high[5] == previous) continue;
+      zeroing.push_back(offset);
+      if (alarm_high[5] - previous != 1)
+        fail($sformatf("alarm 5 high for %0d cycles after one zeroing reseed", alarm_high[5] - previous));
+      if (manager.writes == writes_before) fail("the core stopped after a zeroing reseed was refused");
+      apb_read_status(value);
+      if (value[2:1] != 2'b11) fail($sformatf("STATUS %08x after a zeroing reseed was refused", value));
+      read_alarm(value);
+      if (!value[5]) fail("ALARM bit 5 clear after a zeroing reseed");
+    end
+    entropy.match_generator_1 = 0;
+    entropy.max_gap = 3;
+    if (zeroing.size() != 1)
+      fail($sformatf("a reseed equal to generator 1's Xorshift128 state raised alarm 5 at %0d of 7 offsets with the core running",
+                     zeroing.size()));
+    else note($sformatf("generator 1 zeroed by a reseed at offset %0d with the core running", zeroing[0]));
+    apb_write(RESEED, 32'h0100);
+    wait_synced();
+  endtask
+
+  // BOOT SEED CHECK
+  // Edge 0 is the rising clk edge that takes the fourth zero word of a generator. The bench counts a word at the
+  // falling edge before the edge that takes it, and samples a quarter period after each falling edge.
+  bit          refusal_held = 0;    // a refused boot seed stands until the next core reset
+
+  always @(negedge rst_n) refusal_held = 0;
+
+  always @(negedge clk) begin
+    if (refusal_held && rst_n && ent_ready !== 1'b0) begin
+      fail("ent_ready high after a refused boot seed, with no core reset since");
+      refusal_held = 0;
+    end
+  end
+
+  task automatic watch_refusal(int generator, string when);
+    int fourth;
+    int count = 0;
+    fourth = 4 * generator + 4;
+    while (entropy.words < fourth && count < 20000) begin
+      @(negedge clk);
+      #(clk_period / 4.0);
+      count++;
+    end
+    if (entropy.words < fourth) begin
+      fail($sformatf("%s: %0d entropy words taken, generator %0d's fourth boot word never came", when, entropy.words,
+                     generator));
+      return;
+    end
+
+    // ent_ready low from edge 1, alarm 5 high from edge 2 to edge 3
+    for (int edge_index = 0; edge_index < 4; edge_index++) begin
+      @(negedge clk);
+      #(clk_period / 4.0);
+      if (edge_index > 0 && ent_ready !== 1'b0)
+        fail($sformatf("%s: ent_ready %b after edge %0d of generator %0d's refusal", when, ent_ready, edge_index, generator));
+      if (alarm[5] !== (edge_index == 2))
+        fail($sformatf("%s: alarm 5 is %b after edge %0d of generator %0d's refusal", when, alarm[5], edge_index, generator));
+    end
+    if (entropy.words > fourth + 1)
+      fail($sformatf("%s: %0d entropy words taken, at most %0d allowed after generator %0d's refusal", when, entropy.words,
+                     fourth + 1, generator));
+    refusal_held = 1;
+  endtask
+
+  // A refused boot keeps the core stopped. No manager transfer starts, code RAM reads meet no fetch, STATUS shows
+  // neither RUNNING nor SEEDED, and the link stays idle with no timeout.
+  task automatic hold_refused(string when, int cycles, bit request);
+    logic [31:0] value;
+    int transfers;
+    int words;
+    int timeouts;
+    int refusals;
+    transfers = manager.transfers;
+    words = entropy.words;
+    timeouts = alarm_high[0];
+    refusals = alarm_high[5];
+    if (request) start_core();
+    manager.core_stopped = 1;
+    core_may_run = 0;
+    for (int word = 0; word < 8; word++) void'(dma_submit(0, 32'(4 * word), 3'd2, code_image[word], 1));
+    dma_wait_idle();
+    clocks(cycles);
+    apb_read_status(value);
+    if (value[2:1] != 2'b00) fail($sformatf("%s: STATUS %08x after a refused boot seed", when, value));
+    if (manager.transfers != transfers)
+      fail($sformatf("%s: %0d manager transfers after a refused boot seed", when, manager.transfers - transfers));
+    if (entropy.words != words)
+      fail($sformatf("%s: %0d entropy words taken after a refused boot seed", when, entropy.words - words));
+    if (alarm_high[0] != timeouts) fail($sformatf("%s: alarm 0 raised after a refused boot seed", when));
+    if (alarm_high[5] != refusals) fail($sformatf("%s: alarm 5 raised again after a refused boot seed", when));
+  endtask
+
+  task automatic refused_boot(int generator, bit armed, string when);
+    int refusals;
+    int timeouts;
+    refusals = alarm_high[5];
+    timeouts = alarm_high[0];
+    entropy.zero_boot = 3'(1 << generator);
+    entropy.supply = !armed;
+    core_reset();
+    if (armed) begin
+      clocks(8);
+      start_core();
+      entropy.supply = 1;
+    end
+    watch_refusal(generator, when);
+    hold_refused(when, 1000, !armed);
+    if (alarm_high[5] - refusals != 1)
+      fail($sformatf("%s: alarm 5 high for %0d cycles, one event expected", when, alarm_high[5] - refusals));
+    if (alarm_high[0] != timeouts) fail($sformatf("%s: alarm 0 raised", when));
+    entropy.zero_boot = 0;
+  endtask
+
+  // The caller has reset the core. Good words must seed it and let it start.
+  task automatic boot_runs(string when);
+    logic [31:0] value;
+    int writes_before;
+    entropy.zero_boot = 0;
+    entropy.stuck_zero = 0;
+    entropy.supply = 1;
     clocks(8);
     wait_seeded();
     start_core();
     writes_before = manager.writes;
     clocks(1500);
-    if (manager.writes == writes_before) fail("the core did not run after a boot with entropy");
-    final_alarm_checks();
+    if (manager.writes == writes_before) fail($sformatf("%s: the core did not run", when));
+    apb_read_status(value);
+    if (value[2:1] != 2'b11) fail($sformatf("%s: STATUS %08x", when, value));
+  endtask
+
+  task automatic mode_change(bit mode);
+    refusal_held = 0;
+    test_mode = mode;
+    entropy.restart_count = 1;
+    manager.core_stopped = 1;
+    settings_reset_values();
+    for (int bit_index = 0; bit_index < 8; bit_index++) alarm_clear_time[bit_index] = $realtime;
+    clocks(24);
+  endtask
+
+  task automatic boot_seed_checks();
+    logic [31:0] value;
+    int refusals;
+    int timeouts;
+    int count;
+
+    // zero words for each generator, RUN set after the refusal or armed before it
+    refused_boot(0, 0, "generator 0 seeded with zero words");
+    refused_boot(1, 1, "generator 1 seeded with zero words, RUN armed");
+    refused_boot(2, 0, "generator 2 seeded with zero words");
+
+    // RUN armed at power-up and the link stuck at zero, carried past two reseed intervals
+    refusals = alarm_high[5];
+    entropy.stuck_zero = 1;
+    entropy.supply = 0;
+    both_reset();
+    clocks(8);
+    apb_write(RESEED, 32'h1);
+    start_core();
+    wait_synced();
+    entropy.supply = 1;
+    watch_refusal(0, "link stuck at zero, RUN armed");
+    hold_refused("link stuck at zero, RUN armed", 3 * 256 + 200, 0);
+    if (alarm_high[5] - refusals != 1)
+      fail($sformatf("link stuck at zero: alarm 5 high for %0d cycles, one event expected", alarm_high[5] - refusals));
+    core_reset();
+    boot_runs("good words after a link stuck at zero");
+    apb_write(RESEED, 32'h0100);
+    wait_synced();
+
+    // rst_n in the middle of a zero seed, and right after a refusal
+    entropy.zero_boot = 3'b010;
+    core_reset();
+    count = 0;
+    while (entropy.words < 6 && count < 2000) begin
+      @(negedge clk);
+      count++;
+    end
+    core_reset();
+    boot_runs("rst_n in the middle of a zero seed");
+    entropy.zero_boot = 3'b001;
+    core_reset();
+    watch_refusal(0, "rst_n right after a refusal");
+    core_reset();
+    boot_runs("rst_n right after a refusal");
+
+    // boot timeout, then zero words
+    apb_write(ENT_TIMEOUT, 32'h40);
+    wait_synced();
+    refusals = alarm_high[5];
+    timeouts = alarm_high[0];
+    entropy.zero_boot = 3'b001;
+    entropy.supply = 0;
+    core_reset();
+    clocks(200);
+    if (alarm_high[0] - timeouts != 1)
+      fail($sformatf("boot timeout: alarm 0 high for %0d cycles, one event expected", alarm_high[0] - timeouts));
+    entropy.supply = 1;
+    watch_refusal(0, "zero words after a boot timeout");
+    hold_refused("zero words after a boot timeout", 1000, 1);
+    if (alarm_high[5] - refusals != 1) fail("zero words after a boot timeout: no single alarm 5 event");
+
+    // refusal, then a link that would time out
+    entropy.zero_boot = 3'b001;
+    entropy.supply = 1;
+    core_reset();
+    watch_refusal(0, "timeout after a refusal");
+    entropy.supply = 0;
+    hold_refused("timeout after a refusal", 1000, 1);
+    entropy.supply = 1;
+    apb_write(ENT_TIMEOUT, 32'h1000);
+    wait_synced();
+
+    // a test_mode change after a refusal boots afresh
+    entropy.zero_boot = 3'b100;
+    core_reset();
+    watch_refusal(2, "test_mode change after a refusal");
+    mode_change(1);
+    boot_runs("test_mode set after a refusal");
+    mode_change(0);
+    boot_runs("test_mode cleared again");
+
+    // presetn alone 24 clk cycles after the alarm leaves no mark in ALARM or STATUS
+    entropy.zero_boot = 3'b001;
+    core_reset();
+    watch_refusal(0, "presetn after a refusal");
+    clocks(23);
+    apb_reset();
+    clocks(40);
+    read_alarm(value);
+    if (value != 0) fail($sformatf("ALARM reads %08x after presetn alone, 24 cycles after a refusal", value));
+    wait_synced();
+    apb_read_status(value);
+    if (value != 32'h1) fail($sformatf("STATUS reads %08x after presetn alone following a refusal, SYNCED only expected", value));
+    hold_refused("presetn after a refusal", 500, 1);
+    entropy.zero_boot = 0;
   endtask
 
   // RESETS
@@ -1357,6 +1622,8 @@
     int first [$];
     int second [$];
     int same;
+    int previous;
+    int updates;
     alarm_allowed = 8'h20;
     power_up();
     build_ipc_loop();
@@ -1383,13 +1650,26 @@
     foreach (first[index]) if (first[index] == second[index]) same++;
     if (same == first.size()) fail("two boots with different entropy gave the same dummy timing");
 
-    // generator 0 offered zero words at boot must keep a working state
+    // zero boot words are refused, and the boot after them runs at full rate with random timing
+    previous = alarm_high[5];
+    updates = manager.ipc_updates;
     entropy.zero_boot = 1;
     core_reset();
     clocks(8);
     start_core();
-    check_ipc("zero seed words", reference);
-    check_random_timing("zero seed words", int'(reference), second);
+    manager.core_stopped = 1;
+    clocks(2000);
+    apb_read_status(value);
+    if (value[2:1] != 2'b00 || manager.ipc_updates != updates)
+      fail($sformatf("zero seed words: STATUS %08x and %0d IPC samples, the core must stay stopped", value,
+                     manager.ipc_updates - updates));
+    if (alarm_high[5] - previous != 1) fail($sformatf("zero seed words: alarm 5 high for %0d cycles", alarm_high[5] - previous));
+    entropy.zero_boot = 0;
+    core_reset();
+    clocks(8);
+    start_core();
+    check_ipc("boot after refused seed words", reference);
+    check_random_timing("boot after refused seed words", int'(reference), second);
 
     // SEEDED rises only with the twelfth word
     entropy.zero_boot = 0;
