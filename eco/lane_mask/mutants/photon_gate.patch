--- a/rtl/pcc_lane_rx.sv
+++ b/rtl/pcc_lane_rx.sv
@@ -92,7 +92,7 @@
       ph_pixel <= '0;
       ph_bin <= '0;
     end else begin
-      ph_valid <= word_valid & parity_good & !lane_mask;
+      ph_valid <= word_valid & parity_good;
       if (word_valid) begin
         ph_pixel <= word[10:8];
         ph_bin <= word[7:0];
