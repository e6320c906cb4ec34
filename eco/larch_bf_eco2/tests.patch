diff -ruN a/tests/bench/larch_bf_tb.sv b/tests/bench/larch_bf_tb.sv
--- a/tests/bench/larch_bf_tb.sv
+++ b/tests/bench/larch_bf_tb.sv
@@ -14,7 +14,7 @@
   localparam int HEADERS = 256;
   localparam int BEAMS = larch_config_pkg::BEAMS;
   localparam int BANKS = (BEAMS + 1) / 2;
-  localparam bit [31:0] ID_VALUE = {16'h4C42, 8'h01, 8'(BEAMS)};
+  localparam bit [31:0] ID_VALUE = {16'h4C42, 8'h02, 8'(BEAMS)};
   localparam bit [31:0] CASE_MAGIC = 32'h4C42_CA5E;
   localparam int CASE_WORDS = 80;
   // A weight access waits for a free bank cycle, which a backlog in the buffers
@@ -1787,10 +1787,14 @@
     bit [31:0] data;
     do_axi_read(REG_STATUS, data);
     if (data[0] != 1'(cur_half) || data[1] !== 1'b1 || data[7:4] != 4'd0 || data[11:8] != 4'(cur_set)
-        || data[3:2] != 2'd0 || data[31:12] != 20'd0) begin
+        || data[3:2] != 2'd0 || data[31:16] != 16'd0) begin
       `TB_ERROR(("%0.1f ns ERROR STATUS is %h: expected HALF %0d, LOCKSTEP 1, no faults, BEAM_SET %0d", $realtime,
                  data, cur_half, cur_set))
     end
+    if (data[15:12] !== 4'b1111) begin
+      `TB_ERROR(("%0.1f ns ERROR STATUS is %h: lane aligned flags %b in lockstep, expected 1111", $realtime, data,
+                 data[15:12]))
+    end
   endtask
 
   task automatic do_check_drops();
@@ -2277,7 +2281,7 @@
 
   // Each lane alone, asserted across the Gray pointer step of an ordinary
   // word, with the release phase moving too; then a long reset with its fault
-  // seen in STATUS and LANE_STATUS.
+  // seen in STATUS and LANE_STATUS, and no lane aligned in either.
   task automatic test_lane_reset();
     int hunts;
     longint m;
@@ -2286,6 +2290,8 @@
     real period;
     real t0;
     bit [31:0] data;
+    bit [31:0] status;
+    bit [3:0] aligned_flags;
     skew_words = '{35.0, 48.0, 0.0, 20.0};
     power_up();
     load_weights(0, 0, WEIGHTS_RANDOM, sample_seed + 32'd400);
@@ -2334,14 +2340,25 @@
     edge_time = $realtime;
     note_event(edge_time, edge_time, 1'b0);
     wait_ns(300.0);
-    axi_read(REG_STATUS, data);
-    if (data[4 + lane] !== 1'b1) begin
-      `TB_ERROR(("%0.1f ns ERROR STATUS %h: no fault for lane %0d in reset", $realtime, data, lane))
+    axi_read(REG_STATUS, status);
+    if (status[4 + lane] !== 1'b1) begin
+      `TB_ERROR(("%0.1f ns ERROR STATUS %h: no fault for lane %0d in reset", $realtime, status, lane))
     end
     axi_read(REG_LANE_STATUS + 16'(4 * lane), data);
     if (data[3] !== 1'b1 || data[2] !== 1'b0) begin
       `TB_ERROR(("%0.1f ns ERROR LANE_STATUS_%0d %h: expected fault 1, aligned 0 in reset", $realtime, lane, data))
     end
+
+    // The top hunts while lane 1 is in reset, so every reader has left its
+    // alignment.
+    for (int other = 0; other < 4; other++) begin
+      axi_read(REG_LANE_STATUS + 16'(4 * other), data);
+      aligned_flags[other] = data[2];
+    end
+    if (aligned_flags !== 4'b0000 || status[15:12] !== aligned_flags) begin
+      `TB_ERROR(("%0.1f ns ERROR STATUS %h: lane aligned flags %b in the reset of lane %0d, LANE_STATUS flags %b, expected 0000",
+                 $realtime, status, status[15:12], lane, aligned_flags))
+    end
     wait_until(edge_time + 8000.0);
     lane_rst_n[lane] = 1'b1;
     note_event(edge_time, $realtime, 1'b0);
