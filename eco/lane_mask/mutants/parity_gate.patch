--- a/rtl/pcc_lane_rx.sv
+++ b/rtl/pcc_lane_rx.sv
@@ -83,7 +83,7 @@
   // A masked lane's words are popped as usual and dropped here, so its FIFO keeps
   // its rate and its parity count for the frame stays 0.
   assign parity_good = ^word;
-  assign parity_error = word_valid & !parity_good & !lane_mask;
+  assign parity_error = word_valid & !parity_good;
 
   // PHOTON REGISTERS
   always_ff @(posedge core_clock or negedge core_reset_n) begin
