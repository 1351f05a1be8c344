--- a/rtl/pcc_frame_control.sv
+++ b/rtl/pcc_frame_control.sv
@@ -35,6 +35,7 @@
   input  logic [3:0] overflow,
   // RESULT RING
   input  logic descriptor_room,
+  input  logic record_room,
   output logic record_request,
   output logic [59:0] record_fields
 );
@@ -122,7 +123,9 @@
         cfg_peak_threshold <= shadow_peak_threshold;
         cfg_foreign_threshold <= shadow_foreign_threshold;
         cfg_exclusion <= shadow_exclusion;
-        lane_mask <= shadow_lane_mask;
+        if (record_room) begin
+          lane_mask <= shadow_lane_mask;
+        end
       end
     end
   end
--- a/rtl/pcc_result_ring.sv
+++ b/rtl/pcc_result_ring.sv
@@ -8,6 +8,7 @@
   input  logic record_request,
   input  logic [59:0] record_fields,  // header without the dropped-record count
   output logic descriptor_room,
+  output logic record_room,
   // PARTITION RESULTS
   input  logic [3:0] part_valid,
   input  logic [255:0] part_data,     // partition q in bits 64q+63:64q
@@ -192,6 +193,7 @@
   // still takes a descriptor, so that its partition words are counted off.
   assign ring_room = used_words <= ROOM_LIMIT;
   assign header_write = record_request & ring_room;
+  assign record_room = ring_room;
   assign header_word = {record_fields[59:24], dropped_records, record_fields[23:0]};
 
   always_ff @(posedge clock or negedge reset_n) begin
--- a/rtl/pcc_top.sv
+++ b/rtl/pcc_top.sv
@@ -72,6 +72,7 @@
   logic [EXCLUSION_WIDTH-1:0] cfg_exclusion;
   logic [3:0] drain_done;
   logic descriptor_room;
+  logic record_room;
   logic record_request;
   logic [59:0] record_fields;
   logic [3:0] part_valid;
@@ -250,6 +251,7 @@
     .parity_errors(parity_errors),
     .overflow(overflow),
     .descriptor_room(descriptor_room),
+    .record_room(record_room),
     .record_request(record_request),
     .record_fields(record_fields)
   );
@@ -261,6 +263,7 @@
     .record_request(record_request),
     .record_fields(record_fields),
     .descriptor_room(descriptor_room),
+    .record_room(record_room),
     .part_valid(part_valid),
     .part_data(part_data),
     .part_ready(part_ready),
