diff -ruN a/rtl/top/larch_register_file.sv b/rtl/top/larch_register_file.sv
--- a/rtl/top/larch_register_file.sv
+++ b/rtl/top/larch_register_file.sv
@@ -87,7 +87,7 @@
 
   // REVISION
   larch_revision #(
-    .REVISION (8'h01)
+    .REVISION (8'h02)
   ) u_revision (
     .revision (revision)
   );
@@ -103,7 +103,7 @@
         reg_rdata = {31'd0, arm};
       end
       WORD_STATUS: begin
-        reg_rdata = {20'd0, beam_set, lane_fault, 2'd0, lockstep, half};
+        reg_rdata = {16'd0, lane_aligned, beam_set, lane_fault, 2'd0, lockstep, half};
       end
       WORD_DROPS: begin
         reg_rdata = {16'd0, drops};
