--- a/rtl/pcc_pkg.sv
+++ b/rtl/pcc_pkg.sv
@@ -27,7 +27,7 @@
   localparam logic [3:0] OPCODE_PEAK_THRESHOLD = 4'h4;
   localparam logic [3:0] OPCODE_FOREIGN_THRESHOLD = 4'h5;
   localparam logic [3:0] OPCODE_EXCLUSION = 4'h6;
-  localparam logic [3:0] OPCODE_LANE_MASK = 4'h7;
+  localparam logic [3:0] OPCODE_LANE_MASK = 4'hF;
   localparam logic [3:0] OPCODE_SHOT = 4'h8;
   localparam logic [3:0] OPCODE_FRAME_END = 4'h9;
 
