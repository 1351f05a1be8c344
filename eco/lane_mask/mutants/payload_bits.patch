--- a/rtl/pcc_cmd_decoder.sv
+++ b/rtl/pcc_cmd_decoder.sv
@@ -160,7 +160,7 @@
           shadow_exclusion <= head_word[EXCLUSION_WIDTH-1:0];
         end
         OPCODE_LANE_MASK: begin
-          shadow_lane_mask <= head_word[3:0];
+          shadow_lane_mask <= head_word[3:0] | head_word[7:4];
         end
         OPCODE_SHOT: begin
           if (shot_count != 16'hffff) begin
