--- a/rtl/pt_sram_512x32.sv
+++ b/rtl/pt_sram_512x32.sv
@@ -17,9 +17,14 @@
 
   assign write_data = host_select ? host_data : datapath_data;
 
+  // held off while the chains shift, so that scan data neither reads nor writes the memory
+  logic macro_enable;
+
+  assign macro_enable = enable & ~scan_en;
+
   RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (enable),
+    .A_MEN       (macro_enable),
     .A_WEN       (write),
     .A_REN       (read),
     .A_ADDR      (address),
--- a/rtl/pt_sram_512x64.sv
+++ b/rtl/pt_sram_512x64.sv
@@ -17,9 +17,14 @@
 
   assign write_data = host_select ? host_data : datapath_data;
 
+  // held off while the chains shift, so that scan data neither reads nor writes the memory
+  logic macro_enable;
+
+  assign macro_enable = enable & ~scan_en;
+
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (enable),
+    .A_MEN       (macro_enable),
     .A_WEN       (write),
     .A_REN       (read),
     .A_ADDR      (address),
