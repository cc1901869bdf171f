--- a/model/pdaf_model.py
+++ b/model/pdaf_model.py
@@ -332,7 +332,7 @@
                 depth_out, zero_weight = normalize(*state)
                 fields = raw[row][k]
                 word = ((depth_out & 0xFFFF)
-                        | (state[1] >> 7) << 16
+                        | (0 if group.malformed else state[1] >> 7) << 16
                         | fields["range_edge"] << 24
                         | fields["low_texture"] << 25
                         | fields["partial"] << 26
--- a/rtl/top_output_stage.sv
+++ b/rtl/top_output_stage.sv
@@ -125,7 +125,8 @@
     end
   end
 
-  // Assemble the output word without its two zero bits
+  // Assemble the output word without its two zero bits; a word of a
+  // malformed group carries no confidence (release 1.6)
   assign word = {
     group_head[18:3],
     in_flags[7:4],
@@ -136,7 +137,7 @@
     in_flags[3],
     in_zero,
     in_flags[2:0],
-    in_confidence,
+    group_head[1] ? 8'd0 : in_confidence,
     in_depth
   };
   assign word_last = last_word;
