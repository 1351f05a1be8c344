--- a/rtl/pcc_cmd_decoder.sv
+++ b/rtl/pcc_cmd_decoder.sv
@@ -22,6 +22,7 @@
   output logic [CORRELATION_WIDTH-1:0] shadow_peak_threshold,
   output logic [CORRELATION_WIDTH-1:0] shadow_foreign_threshold,
   output logic [EXCLUSION_WIDTH-1:0] shadow_exclusion,
+  output logic [3:0] shadow_lane_mask,
   // OPEN FRAME COUNTS
   output logic [15:0] shot_count,
   output logic [3:0] opcode_errors
@@ -132,6 +133,7 @@
       shadow_peak_threshold <= '0;
       shadow_foreign_threshold <= '0;
       shadow_exclusion <= '0;
+      shadow_lane_mask <= '0;
       shot_count <= '0;
       opcode_errors <= '0;
     end else if (marker_accept) begin
@@ -157,6 +159,9 @@
         OPCODE_EXCLUSION: begin
           shadow_exclusion <= head_word[EXCLUSION_WIDTH-1:0];
         end
+        OPCODE_LANE_MASK: begin
+          shadow_lane_mask <= head_word[3:0];
+        end
         OPCODE_SHOT: begin
           if (shot_count != 16'hffff) begin
             shot_count <= shot_count + 1'b1;
--- a/rtl/pcc_frame_control.sv
+++ b/rtl/pcc_frame_control.sv
@@ -22,6 +22,7 @@
   input  logic [CORRELATION_WIDTH-1:0] shadow_peak_threshold,
   input  logic [CORRELATION_WIDTH-1:0] shadow_foreign_threshold,
   input  logic [EXCLUSION_WIDTH-1:0] shadow_exclusion,
+  input  logic [3:0] shadow_lane_mask,
   input  logic [15:0] shot_count,
   input  logic [3:0] opcode_errors,
   output logic marker_accept,
@@ -29,6 +30,7 @@
   // LANES
   output logic lane_enable,
   output logic frame_close,
+  output logic [3:0] lane_mask,
   input  logic [15:0] parity_errors,  // lane 3 in 15:12 to lane 0 in 3:0
   input  logic [3:0] overflow,
   // RESULT RING
@@ -108,6 +110,7 @@
       cfg_peak_threshold <= '0;
       cfg_foreign_threshold <= '0;
       cfg_exclusion <= '0;
+      lane_mask <= '0;
     end else begin
       frame_swap <= {4{marker_accept}};
       frame_close <= marker_accept;
@@ -119,6 +122,7 @@
         cfg_peak_threshold <= shadow_peak_threshold;
         cfg_foreign_threshold <= shadow_foreign_threshold;
         cfg_exclusion <= shadow_exclusion;
+        lane_mask <= shadow_lane_mask;
       end
     end
   end
--- a/rtl/pcc_lane_rx.sv
+++ b/rtl/pcc_lane_rx.sv
@@ -12,6 +12,7 @@
   input  logic core_reset_n,
   input  logic lane_enable,
   input  logic frame_close,
+  input  logic lane_mask,
   output logic ph_valid,
   output logic [2:0] ph_pixel,
   output logic [7:0] ph_bin,
@@ -79,8 +80,10 @@
   );
 
   // PARITY CHECK
+  // A masked lane's words are popped as usual and dropped here, so its FIFO keeps
+  // its rate and its parity count for the frame stays 0.
   assign parity_good = ^word;
-  assign parity_error = word_valid & !parity_good;
+  assign parity_error = word_valid & !parity_good & !lane_mask;
 
   // PHOTON REGISTERS
   always_ff @(posedge core_clock or negedge core_reset_n) begin
@@ -89,7 +92,7 @@
       ph_pixel <= '0;
       ph_bin <= '0;
     end else begin
-      ph_valid <= word_valid & parity_good;
+      ph_valid <= word_valid & parity_good & !lane_mask;
       if (word_valid) begin
         ph_pixel <= word[10:8];
         ph_bin <= word[7:0];
--- a/rtl/pcc_pkg.sv
+++ b/rtl/pcc_pkg.sv
@@ -27,6 +27,7 @@
   localparam logic [3:0] OPCODE_PEAK_THRESHOLD = 4'h4;
   localparam logic [3:0] OPCODE_FOREIGN_THRESHOLD = 4'h5;
   localparam logic [3:0] OPCODE_EXCLUSION = 4'h6;
+  localparam logic [3:0] OPCODE_LANE_MASK = 4'h7;
   localparam logic [3:0] OPCODE_SHOT = 4'h8;
   localparam logic [3:0] OPCODE_FRAME_END = 4'h9;
 
--- a/rtl/pcc_top.sv
+++ b/rtl/pcc_top.sv
@@ -59,6 +59,8 @@
   logic [CORRELATION_WIDTH-1:0] shadow_peak_threshold;
   logic [CORRELATION_WIDTH-1:0] shadow_foreign_threshold;
   logic [EXCLUSION_WIDTH-1:0] shadow_exclusion;
+  logic [3:0] shadow_lane_mask;
+  logic [3:0] lane_mask;
   logic [15:0] shot_count;
   logic [3:0] opcode_errors;
   logic [3:0] frame_swap;
@@ -110,6 +112,7 @@
     .core_reset_n(core_reset_n),
     .lane_enable(lane_enable),
     .frame_close(frame_close),
+    .lane_mask(lane_mask[0]),
     .ph_valid(ph_valid[0]),
     .ph_pixel(ph_pixel[0]),
     .ph_bin(ph_bin[0]),
@@ -135,6 +138,7 @@
     .core_reset_n(core_reset_n),
     .lane_enable(lane_enable),
     .frame_close(frame_close),
+    .lane_mask(lane_mask[1]),
     .ph_valid(ph_valid[1]),
     .ph_pixel(ph_pixel[1]),
     .ph_bin(ph_bin[1]),
@@ -160,6 +164,7 @@
     .core_reset_n(core_reset_n),
     .lane_enable(lane_enable),
     .frame_close(frame_close),
+    .lane_mask(lane_mask[2]),
     .ph_valid(ph_valid[2]),
     .ph_pixel(ph_pixel[2]),
     .ph_bin(ph_bin[2]),
@@ -185,6 +190,7 @@
     .core_reset_n(core_reset_n),
     .lane_enable(lane_enable),
     .frame_close(frame_close),
+    .lane_mask(lane_mask[3]),
     .ph_valid(ph_valid[3]),
     .ph_pixel(ph_pixel[3]),
     .ph_bin(ph_bin[3]),
@@ -209,6 +215,7 @@
     .shadow_peak_threshold(shadow_peak_threshold),
     .shadow_foreign_threshold(shadow_foreign_threshold),
     .shadow_exclusion(shadow_exclusion),
+    .shadow_lane_mask(shadow_lane_mask),
     .shot_count(shot_count),
     .opcode_errors(opcode_errors)
   );
@@ -232,12 +239,14 @@
     .shadow_peak_threshold(shadow_peak_threshold),
     .shadow_foreign_threshold(shadow_foreign_threshold),
     .shadow_exclusion(shadow_exclusion),
+    .shadow_lane_mask(shadow_lane_mask),
     .shot_count(shot_count),
     .opcode_errors(opcode_errors),
     .marker_accept(marker_accept),
     .command_enable(command_enable),
     .lane_enable(lane_enable),
     .frame_close(frame_close),
+    .lane_mask(lane_mask),
     .parity_errors(parity_errors),
     .overflow(overflow),
     .descriptor_room(descriptor_room),
