--- a/rtl/dm_timing.sv
+++ b/rtl/dm_timing.sv
@@ -84,7 +84,10 @@
   assign pix_out_de = de_delay[9];
   assign pix_out_hsync = hsync_delay[9];
   assign pix_out_vsync = vsync_delay[9];
-  assign stage_valid = {valid_delay, de_p0 & active};
+  // a line with a knot row that is not valid passes unchanged, as in bypass
+  logic line_missing;
+
+  assign stage_valid = {valid_delay, de_p0 & active & !line_missing};
 
   // leading edges, seen with P0 against P1
   logic hsync_start;
@@ -126,8 +129,6 @@
   end
 
   // line state, updated at the edge after the HSYNC leading edge
-  logic line_missing;
-
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       line_count <= '0;
