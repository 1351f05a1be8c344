+test=lane_mask
+test=lane_mask_reset
