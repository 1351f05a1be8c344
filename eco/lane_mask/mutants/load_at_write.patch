--- a/rtl/pcc_frame_control.sv
+++ b/rtl/pcc_frame_control.sv
@@ -115,6 +115,7 @@
       frame_swap <= {4{marker_accept}};
       frame_close <= marker_accept;
       record_request <= frame_close;
+      lane_mask <= shadow_lane_mask;
       if (marker_accept) begin
         cfg_code <= shadow_code;
         cfg_own_shift <= shadow_own_shift;
@@ -122,7 +123,6 @@
         cfg_peak_threshold <= shadow_peak_threshold;
         cfg_foreign_threshold <= shadow_foreign_threshold;
         cfg_exclusion <= shadow_exclusion;
-        lane_mask <= shadow_lane_mask;
       end
     end
   end
