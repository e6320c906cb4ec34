diff -ruN a/tests/bench/run_verilator.sh b/tests/bench/run_verilator.sh
--- a/tests/bench/run_verilator.sh
+++ b/tests/bench/run_verilator.sh
@@ -34,7 +34,7 @@
   "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
   "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
   "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
-  tests/bench/sg13g2_slgcp_1.sv
+  tests/bench/sg13g2_*.sv
   tests/bench/larch_tb_model.sv
   tests/bench/larch_bf_tb.sv
 )
@@ -58,7 +58,7 @@
   "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
   "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
   "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
-  tests/bench/sg13g2_slgcp_1.sv
+  tests/bench/sg13g2_*.sv
   tests/bench/larch_tb_model.sv
   tests/bench/larch_lane_tb.sv
 )
diff -ruN a/tests/bench/sg13g2_buf_1.sv b/tests/bench/sg13g2_buf_1.sv
--- a/tests/bench/sg13g2_buf_1.sv
+++ b/tests/bench/sg13g2_buf_1.sv
@@ -0,0 +1,9 @@
+`timescale 1ns/1ps
+module sg13g2_buf_1 (
+  output X,
+  input A
+);
+
+  assign X = A;
+
+endmodule
diff -ruN a/tests/bench/sg13g2_tiehi.sv b/tests/bench/sg13g2_tiehi.sv
--- a/tests/bench/sg13g2_tiehi.sv
+++ b/tests/bench/sg13g2_tiehi.sv
@@ -0,0 +1,8 @@
+`timescale 1ns/1ps
+module sg13g2_tiehi (
+  output L_HI
+);
+
+  assign L_HI = 1'b1;
+
+endmodule
diff -ruN a/tests/bench/sg13g2_tielo.sv b/tests/bench/sg13g2_tielo.sv
--- a/tests/bench/sg13g2_tielo.sv
+++ b/tests/bench/sg13g2_tielo.sv
@@ -0,0 +1,8 @@
+`timescale 1ns/1ps
+module sg13g2_tielo (
+  output L_LO
+);
+
+  assign L_LO = 1'b0;
+
+endmodule
diff -ruN a/tests/checks/test_go_spacing.sh b/tests/checks/test_go_spacing.sh
--- a/tests/checks/test_go_spacing.sh
+++ b/tests/checks/test_go_spacing.sh
@@ -21,7 +21,7 @@
   $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
   $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v
   $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
-  $root/tests/bench/sg13g2_slgcp_1.sv
+  $root/tests/bench/sg13g2_*.sv
   $root/tests/bench/larch_tb_model.sv
   $root/tests/bench/larch_bf_tb.sv
 )
diff -ruN a/tests/checks/test_nine_cycle_combine.sh b/tests/checks/test_nine_cycle_combine.sh
--- a/tests/checks/test_nine_cycle_combine.sh
+++ b/tests/checks/test_nine_cycle_combine.sh
@@ -24,7 +24,7 @@
   $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
   $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v
   $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
-  $bench_root/tests/bench/sg13g2_slgcp_1.sv
+  $bench_root/tests/bench/sg13g2_*.sv
   $bench_root/tests/bench/larch_tb_model.sv
   $bench_root/tests/bench/larch_bf_tb.sv
 )
