--- a/rtl/queue_control.sv
+++ b/rtl/queue_control.sv
@@ -131,6 +131,7 @@
     logic [2:0]                               claimed;
     logic                                     served;
     logic                                     vc_waited;       // front head requested in the last cycle and lost
+    logic                                     output_lost;     // picked in the last cycle, output taken by another input
     logic [SLOT_BITS-1:0]                     fetch_offset;
     logic [SLOT_BITS-1:0]                     scan_next;
     logic [ENTRY_BITS-1:0]                    next_entry;
@@ -271,12 +272,14 @@
     // dropped, and the queue restarts its refills from the scan pointer.
     // Only a queue whose front head can leave in the next cycle reads ahead
     // of its free entries, so that a waiting queue does not take the read
-    // port from one that sends.
+    // port from one that sends. A queue whose pick lost its output in the
+    // last cycle reads only into free entries, since its read-ahead would
+    // land on full entries while other inputs hold the output.
     assign staged = refill_land && (refill_land_queue == QUEUE_INDEX);
     assign in_flight = 2'(staged) + 2'(landing);
     assign valid_count = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2]);
     assign claimed = valid_count + 3'(in_flight);
-    assign served = (owner && own_ok_idle) || dropping || (vc_request[queue] && !vc_waited);
+    assign served = (owner && own_ok_idle && !output_lost) || dropping || (vc_request[queue] && !vc_waited);
     assign fetch_offset = fetch_pointer - read_pointer;
     assign scan_next = loaded ? (scan_pointer + SLOT_BITS'(load_body) + SLOT_BITS'(1)) : scan_pointer;
 
@@ -292,8 +295,10 @@
         fetch_pointer <= '0;
         last_body <= '0;
         vc_waited <= 1'b0;
+        output_lost <= 1'b0;
       end else begin
         vc_waited <= vc_request[queue] && !vc_grant[queue];
+        output_lost <= pick[queue] && !input_granted;
         if (landing_drop) begin
           fetch_pointer <= scan_next;
         end else if (refill_issue && refill_choice[queue]) begin
