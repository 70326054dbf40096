diff -ru a/rtl/melrose_ctrl.sv b/rtl/melrose_ctrl.sv
--- a/rtl/melrose_ctrl.sv
+++ b/rtl/melrose_ctrl.sv
@@ -161,7 +161,7 @@
       ADDR_TIMEOUT: read_value = {16'd0, ctrl_timeout};
       ADDR_STATUS: read_value = {29'd0, seeded_pclk, running_pclk, synced};
       ADDR_ALARM: read_value = {24'd0, alarm_status};
-      ADDR_ID: read_value = {31'h26A1_8080, revision};
+      ADDR_ID: read_value = {31'h26A1_8081, revision};
       default: read_value = 32'd0;
     endcase
   end
diff -ru a/rtl/melrose_rng.sv b/rtl/melrose_rng.sv
--- a/rtl/melrose_rng.sv
+++ b/rtl/melrose_rng.sv
@@ -41,6 +41,7 @@
   logic              apply;
   logic [1:0]        apply_generator;
   logic              booting;           // first seed since reset
+  logic              boot_refused;      // a boot seed is refused in this cycle
   logic              take;
 
   assign take = ent_valid && ent_ready;
@@ -90,6 +91,7 @@
 
   assign reseed_due = (reseed_interval != 16'd0) && (interval_count >= {reseed_interval, 8'd0});
   assign timed_out = seeding && !take && (wait_count >= ent_timeout) && !(booting && boot_failed);
+  assign boot_refused = apply && refuse && booting;
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -138,7 +140,7 @@
         end
       end
 
-      if (apply && apply_generator == 2'd2) begin
+      if (apply && apply_generator == 2'd2 && !boot_refused) begin
         booting <= 1'b0;
         seeded <= 1'b1;
       end
@@ -149,7 +151,7 @@
       end else if (seeding && wait_count != 16'hFFFF) begin
         wait_count <= wait_count + 16'd1;
       end
-      if (timed_out && booting) begin
+      if ((timed_out && booting) || boot_refused) begin
         boot_failed <= 1'b1;
       end
 
@@ -161,6 +163,12 @@
       end else begin
         interval_count <= interval_count + 24'd1;
       end
+
+      // A refused boot seed fails the boot. No further word is asked for, and
+      // booting stays set, so no reseed, SEEDED or start follows until reset.
+      if (boot_refused) begin
+        seeding <= 1'b0;
+      end
     end
   end
 
