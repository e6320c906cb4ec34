diff -ruN a/rtl/top/larch_register_file.sv b/rtl/top/larch_register_file.sv
--- a/rtl/top/larch_register_file.sv
+++ b/rtl/top/larch_register_file.sv
@@ -39,6 +39,7 @@
   logic [15:0] hunts;
   logic        aligned_once;
   logic        alignment_lost;
+  logic [7:0]  revision;
 
   // WRITES
   // reg_write comes from a cfg_clk register and lasts one cfg_clk period.
@@ -84,12 +85,19 @@
     .count     (hunts)
   );
 
+  // REVISION
+  larch_revision #(
+    .REVISION (8'h01)
+  ) u_revision (
+    .revision (revision)
+  );
+
   // READS
   always_comb begin
     reg_rdata = '0;
     case (reg_word)
       WORD_ID: begin
-        reg_rdata = {16'h4C42, 8'h01, 8'(BEAMS)};
+        reg_rdata = {16'h4C42, revision, 8'(BEAMS)};
       end
       WORD_CTRL: begin
         reg_rdata = {31'd0, arm};
diff -ruN a/rtl/top/larch_revision.sv b/rtl/top/larch_revision.sv
--- a/rtl/top/larch_revision.sv
+++ b/rtl/top/larch_revision.sv
@@ -0,0 +1,30 @@
+// Revision byte of ID, held in kit cells that synthesis and layout keep.
+module larch_revision #(
+  parameter logic [7:0] REVISION = 8'h01
+) (
+  output logic [7:0] revision
+);
+
+  // REVISION CELLS
+  // Each bit's buffer sits between a tie-high and a tie-low cell of its own
+  // and takes one of them through a short Metal1/Metal2 jumper, so that a
+  // later revision changes only metal.
+  for (genvar index = 0; index < 8; index++) begin : g_bit
+    logic tie_high;
+    logic tie_low;
+
+    sg13g2_tiehi u_tie_high (
+      .L_HI (tie_high)
+    );
+
+    sg13g2_tielo u_tie_low (
+      .L_LO (tie_low)
+    );
+
+    sg13g2_buf_1 u_cell (
+      .A (REVISION[index] ? tie_high : tie_low),
+      .X (revision[index])
+    );
+  end
+
+endmodule
