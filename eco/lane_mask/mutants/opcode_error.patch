--- a/rtl/pcc_cmd_decoder.sv
+++ b/rtl/pcc_cmd_decoder.sv
@@ -161,6 +161,7 @@
         end
         OPCODE_LANE_MASK: begin
           shadow_lane_mask <= head_word[3:0];
+          opcode_errors <= opcode_errors + 1'b1;
         end
         OPCODE_SHOT: begin
           if (shot_count != 16'hffff) begin
