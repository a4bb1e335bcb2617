--- a/rtl/qarb_status.sv
+++ b/rtl/qarb_status.sv
@@ -45,6 +45,7 @@
     logic [NUM_QUEUES-1:0][15:0] error_count;
     logic [NUM_QUEUES-1:0]       requested;
     logic [NUM_QUEUES-1:0]       formed;
+    logic [NUM_QUEUES-1:0]       merged;
     logic                        decode_to_compute;
 
     // Count errors per queue
@@ -69,12 +70,14 @@
     end
 
     // Collect status requests
+    // A request for a queue whose packet is being picked, or is held and not being taken, merges into that packet.
     always_ff @(posedge clk) begin
         for (int q = 0; q < NUM_QUEUES; q++) begin
             if (reset) begin
                 requested[q] <= 1'b0;
             end else begin
-                requested[q] <= (requested[q] & ~formed[q]) | (status_request_valid && status_request_queue == 5'(q));
+                requested[q] <= (requested[q] & ~formed[q])
+                              | (status_request_valid && status_request_queue == 5'(q) && !merged[q]);
             end
         end
     end
@@ -109,6 +112,7 @@
         logic [4:0]            chosen_queue;
         logic [255:0]          report;
         logic [ERROR_BITS-1:0] oldest;
+        logic                  held_match;
 
         // Queue up to four errors
         // The error already formed for the port counts as one of the four. A second error in one cycle can only come
@@ -156,6 +160,10 @@
 
         assign formed[FIRST +: COUNT] = packet_free ? chosen : '0;
 
+        // Match the held status packet
+        assign held_match = packet_valid & ~packet_error & ~status_taken[p] & status_data[p][4:0] == status_request_queue;
+        assign merged[FIRST +: COUNT] = formed[FIRST +: COUNT] | {COUNT{held_match}};
+
         // Form the next packet
         always_comb begin
             chosen_queue = 5'd0;
