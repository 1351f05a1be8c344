--- a/rtl/pcc_cmd_decoder.sv
+++ b/rtl/pcc_cmd_decoder.sv
@@ -133,7 +133,6 @@
       shadow_peak_threshold <= '0;
       shadow_foreign_threshold <= '0;
       shadow_exclusion <= '0;
-      shadow_lane_mask <= '0;
       shot_count <= '0;
       opcode_errors <= '0;
     end else if (marker_accept) begin
