diff --git a/rtl/top/larch_register_file.sv b/rtl/top/larch_register_file.sv
--- a/rtl/top/larch_register_file.sv
+++ b/rtl/top/larch_register_file.sv
@@ -37,6 +37,8 @@ module larch_register_file #(
   logic        hunts_clear;
   logic [15:0] drops;
   logic [15:0] hunts;
+  logic        aligned_once;
+  logic        alignment_lost;
 
   // WRITES
   // reg_write comes from a cfg_clk register and lasts one cfg_clk period.
@@ -48,6 +50,23 @@ module larch_register_file #(
   assign drops_clear = write_pulse & (reg_word == WORD_DROPS);
   assign hunts_clear = write_pulse & (reg_word == WORD_HUNTS);
 
+  // ALIGNMENT LOSSES
+  // The first alignment after a core reset is itself a hunt, since the
+  // partitions report dsk_fault while their lane-side resets release. A hunt
+  // counts as a loss of alignment only once the block has been in lockstep
+  // since the core reset. lockstep falls in the cycle after dsk_hunt rises,
+  // and hunt_event follows in that same cycle, so the flag already holds the
+  // lockstep that the hunt ended.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      aligned_once <= 1'b0;
+    end else if (lockstep) begin
+      aligned_once <= 1'b1;
+    end
+  end
+
+  assign alignment_lost = hunt_event & aligned_once;
+
   // COUNTERS
   larch_event_counter u_drops_counter (
     .clk       (clk),
@@ -61,7 +80,7 @@ module larch_register_file #(
     .clk       (clk),
     .rst_n     (rst_n),
     .clear     (hunts_clear),
-    .increment (hunt_event),
+    .increment (alignment_lost),
     .count     (hunts)
   );
 
