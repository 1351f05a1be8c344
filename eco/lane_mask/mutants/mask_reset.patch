--- a/rtl/pcc_frame_control.sv
+++ b/rtl/pcc_frame_control.sv
@@ -110,7 +110,6 @@
       cfg_peak_threshold <= '0;
       cfg_foreign_threshold <= '0;
       cfg_exclusion <= '0;
-      lane_mask <= '0;
     end else begin
       frame_swap <= {4{marker_accept}};
       frame_close <= marker_accept;
