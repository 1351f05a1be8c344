--- a/rtl/pcc_frame_control.sv
+++ b/rtl/pcc_frame_control.sv
@@ -45,6 +45,7 @@
 
   logic [3:0] drain_done_pin;
   logic [3:0] drained;
+  logic [3:0] next_lane_mask;
   logic [3:0] drained_now;
   logic all_drained;
   logic clear_done;
@@ -111,6 +112,7 @@
       cfg_foreign_threshold <= '0;
       cfg_exclusion <= '0;
       lane_mask <= '0;
+      next_lane_mask <= '0;
     end else begin
       frame_swap <= {4{marker_accept}};
       frame_close <= marker_accept;
@@ -122,7 +124,8 @@
         cfg_peak_threshold <= shadow_peak_threshold;
         cfg_foreign_threshold <= shadow_foreign_threshold;
         cfg_exclusion <= shadow_exclusion;
-        lane_mask <= shadow_lane_mask;
+        next_lane_mask <= shadow_lane_mask;
+        lane_mask <= next_lane_mask;
       end
     end
   end
