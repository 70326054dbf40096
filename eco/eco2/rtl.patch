diff --git a/rtl/melrose.sv b/rtl/melrose.sv
index 1aca1cf..fbb3acc 100644
--- a/rtl/melrose.sv
+++ b/rtl/melrose.sv
@@ -748,7 +748,6 @@ module melrose (
   logic        execute_subword_store;
   logic        execute_barrier;
   logic        execute_divide;
-  logic        execute_csr;
 
   melrose_execute u_execute (
     .clk                      (clk),
@@ -895,8 +894,7 @@ module melrose (
     .execute_memory           (execute_memory),
     .execute_subword_store    (execute_subword_store),
     .execute_barrier          (execute_barrier),
-    .execute_divide           (execute_divide),
-    .execute_csr              (execute_csr)
+    .execute_divide           (execute_divide)
   );
 
   always_comb begin
@@ -1099,12 +1097,15 @@ module melrose (
   // until no load or store ahead of it can still turn into a manager access.
   // Code relief holds back every instruction that can redirect, so that the
   // subordinate finds a cycle in which fetch does not need the code RAM.
+  // A CSR access waits until RD and EX are empty. By the time it reaches EX
+  // every older instruction has then left writeback and been counted in
+  // minstret.
   assign issue_block = read_barrier || execute_barrier || manager_block || result_waiting;
   assign memory_block = mem_relief || code_relief || read_subword_store || execute_subword_store || merge_busy;
   assign memory_busy = read_memory || execute_memory || memory_pending;
   assign barrier_block = read_memory || execute_memory || code_relief;
   assign divide_busy = read_divide || execute_divide || divider_busy;
-  assign csr_busy = read_csr || execute_csr;
+  assign csr_busy = read_valid || execute_valid;
   assign pipeline_empty = !read_valid && !execute_valid && !stages_busy && !divider_busy;
 
   // CSR AND TRAPS
diff --git a/rtl/melrose_ctrl.sv b/rtl/melrose_ctrl.sv
index 9cfade2..b984e00 100644
--- a/rtl/melrose_ctrl.sv
+++ b/rtl/melrose_ctrl.sv
@@ -189,7 +189,7 @@ module melrose_ctrl (
   logic        refresh_request;       // from the clk half
   logic        copy_ack;              // from the clk half
   logic        start_pending;
-  logic        core_reset_last;
+  logic [1:0]  copy_recent;           // counts down from the launch of a copy
   logic        copy_launch;
   logic        copy_shuffle;
   logic [3:0]  copy_dummy_k;
@@ -225,11 +225,9 @@ module melrose_ctrl (
       copy_ack_seen <= 1'b0;
       copy_needed <= 1'b1;
       start_pending <= 1'b0;
-      core_reset_last <= 1'b1;
+      copy_recent <= 2'd0;
       copy_start <= 1'b0;
     end else begin
-      core_reset_last <= core_reset_for_pclk;
-
       if (core_reset_for_pclk) begin
         copy_request <= 1'b0;
         copy_ack_seen <= 1'b0;
@@ -244,12 +242,23 @@ module melrose_ctrl (
         end
       end
 
-      // A start request made before the clk reset was seen dies with it. One
-      // made while the clk domain is in reset waits for the refresh copy.
+      if (copy_launch) begin
+        copy_recent <= 2'd3;
+      end else if (copy_recent != 2'd0) begin
+        copy_recent <= copy_recent - 2'd1;
+      end
+
+      // A start request stays until a copy that carries it is acknowledged.
+      // A clk reset clears the copy in flight, and its request becomes pending
+      // again if the copy left at most two edges before the reset was seen.
+      // The clk side needs six clk cycles to commit a copy, more than one pclk
+      // period, so it cannot have acted on such a copy before rst_n fell. An
+      // older copy may have started the core already, and its request is
+      // dropped so that it never starts the core twice.
       if (start_write) begin
         start_pending <= 1'b1;
-      end else if (core_reset_for_pclk && !core_reset_last) begin
-        start_pending <= 1'b0;
+      end else if (core_reset_for_pclk && copy_start && (copy_recent != 2'd0)) begin
+        start_pending <= 1'b1;
       end else if (copy_launch) begin
         start_pending <= 1'b0;
       end
diff --git a/rtl/melrose_execute.sv b/rtl/melrose_execute.sv
index 8afa8c4..f07bbd1 100644
--- a/rtl/melrose_execute.sv
+++ b/rtl/melrose_execute.sv
@@ -157,8 +157,7 @@ module melrose_execute (
   output logic        execute_memory,
   output logic        execute_subword_store,
   output logic        execute_barrier,
-  output logic        execute_divide,
-  output logic        execute_csr
+  output logic        execute_divide
 );
 
   // STAGE REGISTER
@@ -578,6 +577,12 @@ module melrose_execute (
   assign csr_write = (stage_funct3[1:0] == 2'd1) || (stage_instruction[19:15] != 5'd0);
   assign csr_commit = real_fire && stage_csr && !stage_csr_illegal;
 
+  // A write of minstret or minstreth is done instead of the writing
+  // instruction's own increment, so that instruction is not counted.
+  logic counter_write;
+
+  assign counter_write = stage_csr && csr_write && ((csr_address == 12'hB02) || (csr_address == 12'hB82));
+
   // TRAPS
   always_comb begin
     trap_interrupt = 1'b0;
@@ -803,7 +808,7 @@ module melrose_execute (
 
   assign next_valid = fire;
   assign next_dummy = stage_dummy;
-  assign next_retire = real_fire && !trap_valid && !park;
+  assign next_retire = real_fire && !trap_valid && !park && !counter_write;
   assign next_rd = stage_rd;
   assign next_write = stage_write_rd && (stage_dummy || stays_in_pipe);
   assign next_value_ready = !stage_load && !stage_multiply && !stage_aes;
@@ -825,6 +830,5 @@ module melrose_execute (
   assign execute_subword_store = execute_valid && stage_store && (stage_funct3[1:0] != 2'd2);
   assign execute_barrier = execute_valid && stage_barrier;
   assign execute_divide = execute_valid && stage_divide;
-  assign execute_csr = execute_valid && stage_csr;
 
 endmodule
diff --git a/rtl/melrose_issue.sv b/rtl/melrose_issue.sv
index cfee394..fb0204a 100644
--- a/rtl/melrose_issue.sv
+++ b/rtl/melrose_issue.sv
@@ -194,8 +194,14 @@ module melrose_issue (
 
   // INTERRUPT POINT
   // Interrupts are taken before the oldest unissued slot when it starts a
-  // bundle or is a barrier, once every older instruction has completed.
+  // bundle, follows a wfi or is a barrier, once every older instruction has
+  // completed. A wfi is never a point, so the interrupt that ends its wait
+  // is taken after it. The slot after an issued wfi is a point until a
+  // later slot issues. Nothing behind the wfi issues before it, because a
+  // wfi is a barrier.
   logic [1:0] oldest_slot;
+  logic       oldest_wfi;
+  logic       after_wfi;
   logic       interrupt_point;
   logic       interrupt_hold;
   logic       interrupt_now;
@@ -209,7 +215,11 @@ module melrose_issue (
     end
   end
 
-  assign interrupt_point = (slot_pending != 4'd0) && (window_fresh || slot_barrier[oldest_slot]);
+  assign oldest_wfi = slot_wfi[oldest_slot];
+  assign after_wfi = (slot_wfi[0] && !slot_pending[0] && (slot_pending[3:1] == 3'b111))
+    || (slot_wfi[1] && !slot_pending[1] && (slot_pending[3:2] == 2'b11))
+    || (slot_wfi[2] && !slot_pending[2] && slot_pending[3]);
+  assign interrupt_point = (slot_pending != 4'd0) && (window_fresh || slot_barrier[oldest_slot] || after_wfi) && !oldest_wfi;
   assign interrupt_hold = interrupt_request && interrupt_point;
   assign interrupt_now = interrupt_hold && pipeline_empty && !stall && !issue_block;
 
diff --git a/rtl/melrose_mem.sv b/rtl/melrose_mem.sv
index 4691bfe..c4047ab 100644
--- a/rtl/melrose_mem.sv
+++ b/rtl/melrose_mem.sv
@@ -263,6 +263,9 @@ module melrose_mem (
   end
 
   // CORE CAPTURE REGISTERS
+  // A key capture takes 0 while test_mode is high. The key macro outputs
+  // still hold the last word read in functional mode, and the clear at the
+  // change of test_mode does not reach them.
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       core_rdata <= '0;
@@ -274,7 +277,7 @@ module melrose_mem (
       end
       for (int bank = 0; bank < 2; bank++) begin
         if (core_capture[4 + bank]) begin
-          core_rdata[4 + bank] <= key_dout[bank];
+          core_rdata[4 + bank] <= test_mode ? 32'd0 : key_dout[bank];
         end
       end
     end
