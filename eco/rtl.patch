--- a/rtl/tile_datapath.sv
+++ b/rtl/tile_datapath.sv
@@ -358,7 +358,8 @@
       est_data[25] <= result_low_texture;
       est_data[24] <= range_edge;
       est_data[23:20] <= result_class;
-      est_data[19:12] <= (range_edge || result_low_texture) ? 8'd0 : confidence;
+      // Confidence 0 for a range-edge, low-texture or partial window
+      est_data[19:12] <= (range_edge || result_low_texture || result_partial) ? 8'd0 : confidence;
       est_data[11:0] <= depth;
     end
   end
