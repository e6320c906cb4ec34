diff --git a/tests/bench/larch_bf_tb.sv b/tests/bench/larch_bf_tb.sv
--- a/tests/bench/larch_bf_tb.sv
+++ b/tests/bench/larch_bf_tb.sv
@@ -1176,6 +1176,7 @@ module larch_bf_tb;
   bit req_read = 1'b0;
   bit [15:0] req_read_addr = 16'd0;
   bit [31:0] req_read_data = 32'd0;
+  bit req_at_reset = 1'b0;
 
   task automatic axi_engine_step();
     bit do_write;
@@ -1218,7 +1219,14 @@ module larch_bf_tb;
     read_data = 32'd0;
     held = 32'd0;
     waited = 0;
-    wait_cfg_edge();
+    // An access at the end of a core reset is presented at the next core
+    // edge, before cfg_clk runs, so that the slave takes it at its first edge.
+    if (req_at_reset) begin
+      @(posedge core_clk);
+      #(DRIVE_NS);
+    end else begin
+      wait_cfg_edge();
+    end
     if (do_write) begin
       s_axil_awaddr <= #(DRIVE_NS) write_addr;
       s_axil_awvalid <= #(DRIVE_NS) (aw_delay == 0);
@@ -1466,6 +1474,7 @@ module larch_bf_tb;
   localparam int CMD_STATUS = 9;
   localparam int CMD_DROPS = 10;
   localparam int CMD_AGC_RESET = 11;
+  localparam int CMD_READ_AT_RESET = 12;
   int cmd_op = 0;
   bit [31:0] cmd_arg [8] = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
   string cmd_text = "";
@@ -1509,6 +1518,12 @@ module larch_bf_tb;
         CMD_LANE_STATUS: do_check_lane_status(cmd_arg[0][0], cmd_arg[1][3:0]);
         CMD_AGC_RESET: do_check_agc_reset(real'(cmd_arg[0]));
         CMD_STATUS: do_check_status();
+        CMD_READ_AT_RESET: begin
+          req_at_reset = 1'b1;
+          do_axi_read(16'(cmd_arg[0]), data);
+          req_at_reset = 1'b0;
+          cmd_result = data;
+        end
         default: do_check_drops();
       endcase
       cmd_pending = 1'b0;
@@ -1524,6 +1539,13 @@ module larch_bf_tb;
     data = cmd_result;
   endtask
 
+  // A read issued in the first core cycle after core_rst_n rises, and held
+  // until the slave, still leaving reset, takes it.
+  task automatic read_at_reset_end(bit [15:0] addr, output bit [31:0] data);
+    run_cmd(CMD_READ_AT_RESET, 32'(addr), 0, 0, 0, 0, 0, 0);
+    data = cmd_result;
+  endtask
+
   task automatic expect_read(bit [15:0] addr, bit [31:0] mask, bit [31:0] value, string what);
     cmd_text = what;
     run_cmd(CMD_EXPECT, 32'(addr), mask, value, 0, 0, 0, 0);
@@ -1780,7 +1802,7 @@ module larch_bf_tb;
   // Reset is applied twice from a random start. A simulator with two-state
   // registers sees no falling edge on a synchronized reset that starts at 0,
   // so the registers behind it only reset on the second pulse.
-  task automatic power_up();
+  task automatic power_up(bit hunts_at_release = 1'b0);
     real t0;
     for (int pulse = 0; pulse < 2; pulse++) begin
       wait_ns(5.0);
@@ -1807,6 +1829,7 @@ module larch_bf_tb;
     wait_ns(40.0);
     core_rst_n = 1'b1;
     note_event(t0, $realtime, 1'b1);
+    if (hunts_at_release) expect_hunts_at_release("the power-up reset");
     wait_cfg_edges(4);
     expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
     check_agc_reset($realtime);
@@ -1818,7 +1841,9 @@ module larch_bf_tb;
     value = int'(data);
   endtask
 
-  // HUNTS counts rising edges of dsk_hunt: one for each cause.
+  // HUNTS counts the rises of dsk_hunt once the lanes have been in lockstep
+  // since the last core reset, so the first alignment after a core reset
+  // leaves it at 0, and every later cause counts one.
   task automatic expect_hunts(int expected, string cause);
     int after;
     hunts_read(after);
@@ -1827,6 +1852,14 @@ module larch_bf_tb;
     end
   endtask
 
+  task automatic expect_hunts_at_release(string cause);
+    bit [31:0] data;
+    read_at_reset_end(REG_HUNTS, data);
+    if (data != 32'd0) begin
+      `TB_ERROR(("%0.1f ns ERROR HUNTS is %0d in the first cycle after %s, expected 0", $realtime, data, cause))
+    end
+  endtask
+
   // COMMON STEPS
   task automatic start_traffic(longint first);
     start_lanes(first);
@@ -1967,8 +2000,8 @@ module larch_bf_tb;
     load_weights(0, 2, WEIGHTS_RANDOM, sample_seed + 32'd102);
     start_traffic(3 * MARKER_PERIOD - 24);
     hunts_read(hunts_before);
-    if (hunts_before != 1) begin
-      `TB_ERROR(("%0.1f ns ERROR HUNTS is %0d after core reset and deskew, expected 1", $realtime, hunts_before))
+    if (hunts_before != 0) begin
+      `TB_ERROR(("%0.1f ns ERROR HUNTS is %0d after core reset and deskew, expected 0", $realtime, hunts_before))
     end
     ready_mode = 1;
     wait_blocks(6);
@@ -2041,7 +2074,7 @@ module larch_bf_tb;
       check_agc_reset($realtime);
       wait_aligned();
       $display("%0.1f ns: aligned on marker %0d", $realtime, base_marker);
-      expect_hunts(1, "a core reset and deskew");
+      expect_hunts(0, "a core reset and deskew");
       check_lane_status(1'b1);
       wait_blocks(2);
     end
@@ -2082,7 +2115,7 @@ module larch_bf_tb;
     load_weights(0, 0, WEIGHTS_RANDOM, sample_seed + 32'd300);
     start_traffic(3 * MARKER_PERIOD - 24);
     wait_blocks(2);
-    expect_hunts(1, "core reset");
+    expect_hunts(0, "core reset");
     m = marker_ahead(2000.0);
     marker_fault(2, m, m + 1, m, m - 32, "marker one instant late");
     m = marker_ahead(2000.0);
@@ -2112,17 +2145,44 @@ module larch_bf_tb;
 
   // Hunts 5, 9 and 15 instants into a block: the partial block is discarded,
   // the block before it is sent, and the counters restart at the next marker.
+  // HUNTS around them: 0 from the end of the power-up reset through the first
+  // alignment, then one for a lane reset and one for a marker fault, 0 after
+  // a write, one for a marker fault, and after a core reset in traffic 0
+  // again until the next marker fault.
   task automatic test_rehunt();
     longint m;
+    real t0;
     skew_words = '{12.0, 48.0, 0.0, 30.0};
-    power_up();
+    power_up(1'b1);
     load_weights(0, 0, WEIGHTS_RANDOM, sample_seed + 32'd350);
     start_traffic(3 * MARKER_PERIOD - 24);
+    check_status();
+    expect_hunts(0, "the first alignment after a core reset");
     wait_blocks(2);
+
+    $display("%0.1f ns: lane 2 reset in traffic", $realtime);
+    lane_reset(2, RESET_NS);
+    wait_aligned();
+    expect_hunts(1, "a lane reset in lockstep");
+    wait_blocks(1);
+
     m = marker_ahead(2000.0);
     marker_fault(3, -1, m + 3 * 16 + 5, m + 3 * 16 + 5, m + 2 * 16, "marker five instants into a block");
+    expect_hunts(2, "a lane reset and a marker fault");
+    axi_write(REG_HUNTS, 32'd0, 4'b0001);
+    expect_hunts(0, "a write to HUNTS");
     m = marker_ahead(2000.0);
     marker_fault(0, -1, m + 16 + 9, m + 16 + 9, m, "marker nine instants into a block");
+
+    $display("%0.1f ns: core reset in traffic", $realtime);
+    core_reset(RESET_NS);
+    t0 = $realtime;
+    expect_hunts_at_release("a core reset in traffic");
+    check_agc_reset(t0);
+    wait_aligned();
+    check_status();
+    expect_hunts(0, "the realignment after a core reset");
+    wait_blocks(1);
     m = marker_ahead(2000.0);
     marker_fault(1, -1, m + 6 * 16 + 15, m + 6 * 16 + 15, m + 5 * 16, "marker fifteen instants into a block");
     check_lane_status(1'b1);
@@ -2302,7 +2362,7 @@ module larch_bf_tb;
     expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
     axi_write(REG_CTRL, 32'd0, 4'hF);
     wait_aligned();
-    expect_hunts(1, "a core reset");
+    expect_hunts(0, "a core reset");
     wait_blocks(2);
 
     $display("%0.1f ns: slot strobe during core reset", $realtime);
@@ -2333,7 +2393,7 @@ module larch_bf_tb;
     expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
     check_agc_reset(t0);
     wait_aligned();
-    expect_hunts(1, "core and lane resets");
+    expect_hunts(0, "core and lane resets");
     wait_blocks(2);
 
     $display("%0.1f ns: overlapping core and lane resets", $realtime);
@@ -2369,7 +2429,7 @@ module larch_bf_tb;
       expect_read(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL");
       check_agc_reset(t0);
       wait_aligned();
-      expect_hunts(1, "a core reset");
+      expect_hunts(0, "a core reset");
       check_lane_status(1'b1);
       wait_blocks(1);
     end
@@ -2740,8 +2800,8 @@ module larch_bf_tb;
     lane_reset(2, RESET_NS);
     wait_aligned();
     hunts_read(hunts);
-    if (hunts != 2) begin
-      `TB_ERROR(("%0.1f ns ERROR HUNTS is %0d after a core reset and a lane reset, expected 2", $realtime, hunts))
+    if (hunts != 1) begin
+      `TB_ERROR(("%0.1f ns ERROR HUNTS is %0d after a core reset and a lane reset, expected 1", $realtime, hunts))
     end
     axi_write(REG_HUNTS, 32'd0, 4'b1110);
     expect_read(REG_HUNTS, 32'hFFFF_FFFF, 32'(hunts), "HUNTS after write without wstrb[0]");
