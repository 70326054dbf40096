diff --git a/tb/melrose_tb.sv b/tb/melrose_tb.sv
index 9a7d0c2..600692b 100644
--- a/tb/melrose_tb.sv
+++ b/tb/melrose_tb.sv
@@ -141,5 +141,6 @@ module melrose_tb;
   `include "melrose_tb_checks.svh"
   `include "melrose_tb_drivers.svh"
   `include "melrose_tb_tests.svh"
+  `include "melrose_tb_mends.svh"
 
 endmodule
diff --git a/tb/melrose_tb_tests.svh b/tb/melrose_tb_tests.svh
index 9895043..e32449b 100644
--- a/tb/melrose_tb_tests.svh
+++ b/tb/melrose_tb_tests.svh
@@ -227,6 +227,8 @@
     manager.max_wait = 3;
     run_case("traps", 100000);
     bench_programs();
+    wakeup_case();
+    counter_case();
     final_alarm_checks();
   endtask
 
@@ -1500,6 +1502,8 @@
 
     // the resets program: rst_n alone and presetn alone in mid-run
     resets_case();
+    test_mode_key_loads();
+    start_request_sweep();
     note($sformatf("subordinate transfers ended ERROR by rst_n: %0d waiting at its fall, %0d with the address at A1 or A2, %0d from A3 to R4",
                    dma_reset_errors[0], dma_reset_errors[1], dma_reset_errors[2]));
     final_alarm_checks();
