--- a/rtl/sadr_eq.sv
+++ b/rtl/sadr_eq.sv
@@ -40,6 +40,9 @@
   logic [8:0]  bist_addr;
   logic        bist_data;
   logic        bist_clear;
+  // ECO 1: the macros' A_BIST_EN is held low while scan_mode is high, so that a
+  // shifted or captured pattern cannot change it beside a memory access
+  logic        bist_en_macro;
 
   logic        sample_wr_en;
   logic [8:0]  sample_wr_addr;
@@ -225,7 +228,7 @@
     .rd_en(sample_rd_en),
     .rd_addr(sample_rd_addr),
     .rd_data(sample_rd_data),
-    .bist_en(bist_en),
+    .bist_en(bist_en_macro),
     .bist_hold(bist_hold),
     .bist_men(bist_men),
     .bist_wen(bist_wen),
@@ -285,7 +288,7 @@
     .addr(coef_addr),
     .wdata(coef_wdata),
     .rdata(coef_rdata),
-    .bist_en(bist_en),
+    .bist_en(bist_en_macro),
     .bist_hold(bist_hold),
     .bist_men(bist_men),
     .bist_wen(bist_wen),
@@ -393,7 +396,7 @@
     .addr(white_left_addr),
     .wdata(white_left_wdata),
     .rdata(white_left_rdata),
-    .bist_en(bist_en),
+    .bist_en(bist_en_macro),
     .bist_hold(bist_hold),
     .bist_men(bist_men),
     .bist_wen(bist_wen),
@@ -413,7 +416,7 @@
     .addr(white_right_addr),
     .wdata(white_right_wdata),
     .rdata(white_right_rdata),
-    .bist_en(bist_en),
+    .bist_en(bist_en_macro),
     .bist_hold(bist_hold),
     .bist_men(bist_men),
     .bist_wen(bist_wen),
@@ -482,7 +485,7 @@
     .addr(rsse_left_sv_addr),
     .wdata(rsse_left_sv_wdata),
     .rdata(survivor_left_rdata),
-    .bist_en(bist_en),
+    .bist_en(bist_en_macro),
     .bist_hold(bist_hold),
     .bist_men(bist_men),
     .bist_wen(bist_wen),
@@ -502,7 +505,7 @@
     .addr(rsse_right_sv_addr),
     .wdata(rsse_right_sv_wdata),
     .rdata(survivor_right_rdata),
-    .bist_en(bist_en),
+    .bist_en(bist_en_macro),
     .bist_hold(bist_hold),
     .bist_men(bist_men),
     .bist_wen(bist_wen),
@@ -569,6 +572,8 @@
   );
 
   // memory test
+  assign bist_en_macro = bist_en & ~scan_mode;
+
   sadr_mbist u_mbist (
     .clk(core_clk),
     .rst_n(rst_n),
