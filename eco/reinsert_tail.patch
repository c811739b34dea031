--- a/rtl/shp_top.sv
+++ b/rtl/shp_top.sv
@@ -193,7 +193,8 @@
   );
 
   shp_wheel #(
-    .NS (NS)
+    .NS            (NS),
+    .REINSERT_TAIL (1'b1)
   ) u_wheel (
     .clk          (clk),
     .rst_n        (rst_n_core),
