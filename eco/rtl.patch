diff --git a/rtl/input_unit.sv b/rtl/input_unit.sv
index 8b3f3ee..213a8da 100644
--- a/rtl/input_unit.sv
+++ b/rtl/input_unit.sv
@@ -22,7 +22,7 @@ module input_unit
   output logic                                head_waiting,
   input  logic [NUM_QUEUES-1:0]               has_space,
   input  logic [NUM_QUEUES-1:0]               can_capture,
-  input  logic [NUM_QUEUES-1:0]               capture_slot,
+  input  logic [NUM_QUEUES-1:0][ENTRY_BITS-1:0] capture_slot,
 
   // HEAD ENTRY LOADS, CAPTURED AND READ BACK FROM THE SRAM
   output logic                                capture_valid,
@@ -31,6 +31,7 @@ module input_unit
   output logic [BODY_BITS-1:0]                capture_body,
   output logic                                refill_valid,
   output logic [QUEUE_BITS-1:0]               refill_queue,
+  output logic [SLOT_BITS-1:0]                refill_slot,
   output logic [NUM_LINKS-1:0]                refill_mask,
   output logic                                refill_eject,
   output logic [BODY_BITS-1:0]                refill_body,
@@ -41,12 +42,15 @@ module input_unit
   input  logic                                send_valid,
   input  logic                                send_head,
   input  logic [QUEUE_BITS-1:0]               send_queue,
-  input  logic                                send_slot,
+  input  logic [ENTRY_BITS-1:0]               send_slot,
   input  logic                                send_drop,
   input  logic [NUM_PORTS-1:0]                send_port,
   input  logic [TAG_BITS-1:0]                 send_tag,
   input  logic                                refill_land,
   input  logic [QUEUE_BITS-1:0]               refill_land_queue,
+  input  logic [SLOT_BITS-1:0]                refill_land_slot,
+  input  logic                                refill_accept,
+  input  logic                                refill_cancel,
 
   // READ REGISTER TO THE CROSSBAR
   output logic                                flit_valid,
@@ -144,19 +148,21 @@ module input_unit
     if (!rst_n) begin
       refill_valid <= 1'b0;
     end else begin
-      refill_valid <= refill_land;
+      refill_valid <= refill_land && !refill_cancel;
     end
   end
 
   always_ff @(posedge clk) begin
     refill_queue <= refill_land_queue;
+    refill_slot <= refill_land_slot;
     refill_flit <= read_data;
   end
 
   // ROUTE COMPUTATION
   // A captured head and a head read back from the SRAM each have their own
   // path into the entries. They never load the same queue in one cycle,
-  // because a queue captures only while none of its heads waits in the SRAM.
+  // because a queue captures only while none of its heads waits in the SRAM,
+  // and a refill loads only while one does.
   logic [NODE_BITS-1:0]  capture_difference;
   logic [NODE_BITS-1:0]  refill_difference;
   logic                  capture_last_class;
@@ -181,12 +187,13 @@ module input_unit
   // HEAD ENTRIES
   // Each entry loads through its own clock gate.
   logic [FLIT_BITS-1:0] entry_data [NUM_QUEUES][HEAD_ENTRIES];
+  logic [FLIT_BITS-1:0] send_entry [NUM_QUEUES];
 
   for (genvar index = 0; index < NUM_QUEUES; index++) begin : g_entry_queue
     logic refill_here;
     logic capture_here;
 
-    assign refill_here = refill_valid && (refill_queue == QUEUE_BITS'(index));
+    assign refill_here = refill_accept && (refill_queue == QUEUE_BITS'(index));
     assign capture_here = capture && (queue == QUEUE_BITS'(index));
 
     for (genvar slot = 0; slot < HEAD_ENTRIES; slot++) begin : g_entry
@@ -194,7 +201,7 @@ module input_unit
       logic                 entry_clk;
       logic [FLIT_BITS-1:0] data;
 
-      assign load = (refill_here || capture_here) && (capture_slot[index] == 1'(slot));
+      assign load = (refill_here || capture_here) && (capture_slot[index] == ENTRY_BITS'(slot));
 
       clock_gate u_gate (
         .clk         (clk),
@@ -209,6 +216,9 @@ module input_unit
 
       assign entry_data[index][slot] = data;
     end
+
+    assign send_entry[index] = (send_slot == 2'd2) ? entry_data[index][2]
+                             : (send_slot == 2'd1) ? entry_data[index][1] : entry_data[index][0];
   end
 
   // READ REGISTER
@@ -223,7 +233,7 @@ module input_unit
   always_ff @(posedge clk) begin
     flit_port <= send_port;
     flit_tag <= send_tag;
-    flit_data <= send_head ? entry_data[send_queue][send_slot] : read_data;
+    flit_data <= send_head ? send_entry[send_queue] : read_data;
   end
 
   // CREDIT RETURN
diff --git a/rtl/queue_control.sv b/rtl/queue_control.sv
index ac745f9..42b2459 100644
--- a/rtl/queue_control.sv
+++ b/rtl/queue_control.sv
@@ -15,7 +15,7 @@ module queue_control
   input  logic                                     head_waiting,    // head written without an entry
   output logic [NUM_QUEUES-1:0]                    has_space,
   output logic [NUM_QUEUES-1:0]                    can_capture,
-  output logic [NUM_QUEUES-1:0]                    capture_slot,
+  output logic [NUM_QUEUES-1:0][ENTRY_BITS-1:0]    capture_slot,
 
   // HEAD ENTRY LOADS, CAPTURED AND READ BACK FROM THE SRAM
   input  logic                                     capture_valid,
@@ -24,6 +24,7 @@ module queue_control
   input  logic [BODY_BITS-1:0]                     capture_body,
   input  logic                                     refill_valid,
   input  logic [QUEUE_BITS-1:0]                    refill_queue,
+  input  logic [SLOT_BITS-1:0]                     refill_slot,
   input  logic [NUM_LINKS-1:0]                     refill_mask,
   input  logic                                     refill_eject,
   input  logic [BODY_BITS-1:0]                     refill_body,
@@ -62,23 +63,27 @@ module queue_control
   output logic                                     send_valid,
   output logic                                     send_head,
   output logic [QUEUE_BITS-1:0]                    send_queue,
-  output logic                                     send_slot,
+  output logic [ENTRY_BITS-1:0]                    send_slot,
   output logic                                     send_drop,
   output logic [NUM_PORTS-1:0]                     send_port,
   output logic [TAG_BITS-1:0]                      send_tag,
   output logic                                     refill_land,
-  output logic [QUEUE_BITS-1:0]                    refill_land_queue
+  output logic [QUEUE_BITS-1:0]                    refill_land_queue,
+  output logic [SLOT_BITS-1:0]                     refill_land_slot,
+  output logic                                     refill_accept,
+  output logic                                     refill_cancel
 );
 
   logic [NUM_QUEUES-1:0]                 reads_body;
-  logic [NUM_QUEUES-1:0]                 refill_on_pick;
   logic [NUM_QUEUES-1:0]                 refill_need;
+  logic [NUM_QUEUES-1:0]                 refill_loads;
+  logic [NUM_QUEUES-1:0]                 refill_drops;
   logic [NUM_QUEUES-1:0][SLOT_BITS-1:0]  read_slot;
-  logic [NUM_QUEUES-1:0][SLOT_BITS-1:0]  head_slot;
-  logic [NUM_QUEUES-1:0]                 entries_full;
+  logic [NUM_QUEUES-1:0][SLOT_BITS-1:0]  fetch_slot;
   logic [NUM_QUEUES-1:0]                 head_next;
-  logic [NUM_QUEUES-1:0]                 front_entry;
-  logic [NUM_QUEUES-1:0]                 refill_commit;
+  logic [NUM_QUEUES-1:0][ENTRY_BITS-1:0] front_entry;
+  logic                                  refill_issue;
+  logic [NUM_QUEUES-1:0]                 refill_choice;
   logic                                  return_valid_1;
   logic [QUEUE_BITS-1:0]                 return_queue_1;
   logic                                  return_valid_2;
@@ -94,7 +99,8 @@ module queue_control
     logic [SLOT_BITS-1:0]                     read_pointer;
     logic [SLOT_BITS-1:0]                     scan_pointer;    // head slot of the oldest packet without an entry
     logic [COUNT_BITS-1:0]                    heads_in_ram;
-    logic                                     refill_pending;
+    logic [SLOT_BITS-1:0]                     fetch_pointer;   // slot of the next refill read
+    logic [BODY_BITS-1:0]                     last_body;       // body count of the last loaded head
     logic                                     sending;         // head sent, body flits remain
     logic [BODY_BITS-1:0]                     body_left;
     logic                                     owner;
@@ -105,7 +111,8 @@ module queue_control
     logic [HEAD_ENTRIES-1:0]                  entry_eject;
     logic [HEAD_ENTRIES-1:0][NUM_LINKS-1:0]   entry_mask;
     logic [HEAD_ENTRIES-1:0][BODY_BITS-1:0]   entry_body;
-    logic                                     front;
+    logic [ENTRY_BITS-1:0]                    front;
+    logic [ENTRY_BITS-1:0]                    load_slot;
     logic                                     eligible_q;
 
     logic                                     written;
@@ -116,9 +123,20 @@ module queue_control
     logic [BODY_BITS-1:0]                     load_body;
     logic                                     head_stored;
     logic                                     refilled;
+    logic                                     landing;
+    logic                                     landing_drop;
+    logic                                     staged;
+    logic [1:0]                               in_flight;
+    logic [2:0]                               valid_count;
+    logic [2:0]                               claimed;
+    logic                                     served;
+    logic                                     vc_waited;       // front head requested in the last cycle and lost
+    logic [SLOT_BITS-1:0]                     fetch_offset;
+    logic [SLOT_BITS-1:0]                     scan_next;
+    logic [ENTRY_BITS-1:0]                    next_entry;
+    logic [HEAD_ENTRIES-1:0]                  at_front;
     logic [1:0]                               returning;
     logic                                     pop;
-    logic                                     load_slot;
     logic                                     front_valid;
     logic                                     front_eject;
     logic [NUM_LINKS-1:0]                     front_mask;
@@ -145,7 +163,9 @@ module queue_control
 
     assign written = write_valid && (write_queue == QUEUE_INDEX);
     assign captured = capture_valid && (write_queue == QUEUE_INDEX);
-    assign refilled = refill_valid && (refill_queue == QUEUE_INDEX);
+    assign landing = refill_valid && (refill_queue == QUEUE_INDEX);
+    assign refilled = landing && (refill_slot == scan_pointer) && (heads_in_ram != '0) && !(&entry_valid);
+    assign landing_drop = landing && !refilled;
     assign loaded = captured || refilled;
     assign head_stored = head_waiting && (write_queue == QUEUE_INDEX);
     assign load_mask = refilled ? refill_mask : capture_mask;
@@ -154,15 +174,27 @@ module queue_control
     assign pop = grant[queue] && !sending;
 
     // HEAD ENTRIES
-    assign load_slot = front ^ (entry_valid[0] ^ entry_valid[1]);
-    assign front_valid = entry_valid[front];
-    assign front_eject = entry_eject[front];
-    assign front_mask = entry_mask[front];
-    assign front_body = entry_body[front];
+    // A ring of three: heads load at load_slot and leave from front. The
+    // front is decoded, so that no pointer value reads outside the entries.
+    assign next_entry = entry_after(front);
+    assign at_front = {front == 2'd2, front == 2'd1, front == 2'd0};
+
+    always_comb begin
+      front_valid = 1'b0;
+      front_eject = 1'b0;
+      front_mask = '0;
+      front_body = '0;
+      for (int slot = 0; slot < HEAD_ENTRIES; slot++) begin
+        front_valid = front_valid | (at_front[slot] & entry_valid[slot]);
+        front_eject = front_eject | (at_front[slot] & entry_eject[slot]);
+        front_mask = front_mask | ({NUM_LINKS{at_front[slot]}} & entry_mask[slot]);
+        front_body = front_body | ({BODY_BITS{at_front[slot]}} & entry_body[slot]);
+      end
+    end
     assign front_drop = !front_eject && (front_mask == '0);
-    assign next_valid = sending ? front_valid : entry_valid[~front];
-    assign next_eject = sending ? front_eject : entry_eject[~front];
-    assign next_mask = sending ? front_mask : entry_mask[~front];
+    assign next_valid = sending ? front_valid : entry_valid[next_entry];
+    assign next_eject = sending ? front_eject : entry_eject[next_entry];
+    assign next_mask = sending ? front_mask : entry_mask[next_entry];
 
     for (genvar slot = 0; slot < HEAD_ENTRIES; slot++) begin : g_entry
       logic                 entry_clk;
@@ -171,8 +203,8 @@ module queue_control
       logic [NUM_LINKS-1:0] stored_mask;
       logic [BODY_BITS-1:0] stored_body;
 
-      assign load_here = loaded && (load_slot == 1'(slot));
-      assign entry_valid_next[slot] = (entry_valid[slot] && !(pop && (front == 1'(slot)))) || load_here;
+      assign load_here = loaded && (load_slot == ENTRY_BITS'(slot));
+      assign entry_valid_next[slot] = (entry_valid[slot] && !(pop && (front == ENTRY_BITS'(slot)))) || load_here;
 
       clock_gate u_gate (
         .clk         (clk),
@@ -232,6 +264,49 @@ module queue_control
       end
     end
 
+    // REFILLS
+    // Refill reads are issued ahead of their landing, each guessing that the
+    // next head follows a packet as long as the last loaded one. A landing
+    // that is not the head at the scan pointer, or finds no free entry, is
+    // dropped, and the queue restarts its refills from the scan pointer.
+    // Only a queue whose front head can leave in the next cycle reads ahead
+    // of its free entries, so that a waiting queue does not take the read
+    // port from one that sends.
+    assign staged = refill_land && (refill_land_queue == QUEUE_INDEX);
+    assign in_flight = 2'(staged) + 2'(landing);
+    assign valid_count = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2]);
+    assign claimed = valid_count + 3'(in_flight);
+    assign served = (owner && own_ok_idle) || dropping || (vc_request[queue] && !vc_waited);
+    assign fetch_offset = fetch_pointer - read_pointer;
+    assign scan_next = loaded ? (scan_pointer + SLOT_BITS'(load_body) + SLOT_BITS'(1)) : scan_pointer;
+
+    // A refill reads only a slot that holds a written flit not yet sent, so
+    // the SRAM never sees the write address on its read port.
+    assign refill_need[queue] = (heads_in_ram > COUNT_BITS'(in_flight))
+                              && ({1'b0, fetch_offset} < occupancy)
+                              && (claimed < (served ? 3'd5 : 3'd3))
+                              && !landing_drop;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        fetch_pointer <= '0;
+        last_body <= '0;
+        vc_waited <= 1'b0;
+      end else begin
+        vc_waited <= vc_request[queue] && !vc_grant[queue];
+        if (landing_drop) begin
+          fetch_pointer <= scan_next;
+        end else if (refill_issue && refill_choice[queue]) begin
+          fetch_pointer <= fetch_pointer + SLOT_BITS'(last_body) + SLOT_BITS'(1);
+        end else if (!staged) begin
+          fetch_pointer <= scan_next;
+        end
+        if (loaded) begin
+          last_body <= load_body;
+        end
+      end
+    end
+
     // STATE
     always_ff @(posedge clk) begin
       if (!rst_n) begin
@@ -239,29 +314,29 @@ module queue_control
         read_pointer <= '0;
         scan_pointer <= '0;
         heads_in_ram <= '0;
-        refill_pending <= 1'b0;
         sending <= 1'b0;
         owner <= 1'b0;
         owned_port <= '0;
         dropping <= 1'b0;
         entry_valid <= '0;
-        front <= 1'b0;
+        front <= '0;
+        load_slot <= '0;
         eligible_q <= 1'b0;
       end else begin
         occupancy <= grant[queue] ? occupancy_sent : occupancy_idle;
         heads_in_ram <= heads_in_ram + COUNT_BITS'(head_stored) - COUNT_BITS'(refilled);
-        refill_pending <= (refill_pending && !refilled) || refill_commit[queue];
         entry_valid <= entry_valid_next;
         eligible_q <= grant[queue] ? eligible_if_granted : eligible_if_idle;
+        scan_pointer <= scan_next;
 
         if (loaded) begin
-          scan_pointer <= scan_pointer + SLOT_BITS'(load_body) + SLOT_BITS'(1);
+          load_slot <= entry_after(load_slot);
         end
 
         if (grant[queue]) begin
           read_pointer <= read_pointer + SLOT_BITS'(1);
           if (!sending) begin
-            front <= ~front;
+            front <= next_entry;
             sending <= front_body != '0;
           end else if (body_left == BODY_BITS'(1)) begin
             sending <= 1'b0;
@@ -313,52 +388,45 @@ module queue_control
     assign vc_mask[queue] = front_mask;
 
     assign reads_body[queue] = sending && !dropping;
-    assign refill_on_pick[queue] = !sending && (heads_in_ram != '0) && !refill_pending;
-    assign refill_need[queue] = !(&entry_valid) && (heads_in_ram != '0) && !refill_pending;
-    assign read_slot[queue] = sending ? read_pointer : scan_pointer;
-    assign head_slot[queue] = scan_pointer;
-    assign entries_full[queue] = &entry_valid;
+    assign refill_loads[queue] = refilled;
+    assign refill_drops[queue] = landing_drop;
+    assign read_slot[queue] = read_pointer;
+    assign fetch_slot[queue] = fetch_pointer;
     assign head_next[queue] = !sending;
     assign front_entry[queue] = front;
   end
 
   // READ PORT
   // The input stage's pick drives the address before the output stage decides,
-  // so the word read for a pick that loses its output is dropped.
+  // so the word read for a pick that loses its output is dropped. A head pick
+  // reads nothing, which leaves the port to a refill.
   logic                     pick_body;
-  logic                     pick_refill;
-  logic                     pick_reads;
-  logic [NUM_QUEUES-1:0]    refill_choice;
-  logic                     refill_free_issue;
   logic [ADDRESS_BITS-1:0]  pick_address;
   logic [ADDRESS_BITS-1:0]  refill_address;
-  logic                     refill_issue;
-  logic [NUM_QUEUES-1:0]    refill_select;
-  logic                     refill_needs_grant;
+  logic [SLOT_BITS-1:0]     refill_issue_slot;
   logic [QUEUE_BITS-1:0]    refill_issue_queue;
   logic [QUEUE_BITS-1:0]    pick_queue;
   logic                     pick_head;
-  logic                     pick_slot;
+  logic [ENTRY_BITS-1:0]    pick_slot;
 
   assign pick_body = (pick & reads_body) != '0;
-  assign pick_refill = (pick & refill_on_pick) != '0;
-  assign pick_reads = pick_body || pick_refill;
-  assign refill_free_issue = !pick_reads && (refill_need != '0);
+  assign refill_issue = !pick_body && (refill_need != '0);
 
   round_robin_arbiter #(.WIDTH(NUM_QUEUES)) u_refill_arbiter (
     .clk     (clk),
     .rst_n   (rst_n),
     .request (refill_need),
-    .advance (refill_free_issue),
+    .advance (refill_issue),
     .grant   (refill_choice)
   );
 
   always_comb begin
     pick_address = '0;
-    refill_address = '0;
+    refill_issue_slot = '0;
+    refill_issue_queue = '0;
     pick_queue = '0;
     pick_head = 1'b0;
-    pick_slot = 1'b0;
+    pick_slot = '0;
     for (int queue = 0; queue < NUM_QUEUES; queue++) begin
       if (pick[queue]) begin
         pick_address = pick_address | {QUEUE_BITS'(queue), read_slot[queue]};
@@ -367,31 +435,20 @@ module queue_control
         pick_slot = pick_slot | front_entry[queue];
       end
       if (refill_choice[queue]) begin
-        refill_address = refill_address | {QUEUE_BITS'(queue), head_slot[queue]};
-      end
-    end
-  end
-
-  assign read_enable = pick_reads || refill_free_issue;
-  assign read_address = pick_reads ? pick_address : refill_address;
-
-  // REFILL ISSUE
-  // A refill on a picked head with both entries full reuses the entry that the
-  // head leaves, so it only lands when the head is granted.
-  assign refill_issue = pick_refill || refill_free_issue;
-  assign refill_select = pick_refill ? pick : refill_choice;
-  assign refill_needs_grant = pick_refill && ((pick & entries_full) != '0);
-
-  always_comb begin
-    refill_issue_queue = '0;
-    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
-      if (refill_select[queue]) begin
+        refill_issue_slot = refill_issue_slot | fetch_slot[queue];
         refill_issue_queue = refill_issue_queue | QUEUE_BITS'(queue);
       end
     end
   end
 
-  assign refill_commit = refill_select & {NUM_QUEUES{refill_issue && (!refill_needs_grant || input_granted)}};
+  assign refill_address = {refill_issue_queue, refill_issue_slot};
+  assign read_enable = pick_body || refill_issue;
+  assign read_address = pick_body ? pick_address : refill_address;
+
+  // REFILL LANDING
+  // A dropped landing cancels the refill of the same queue one stage behind.
+  assign refill_accept = refill_loads != '0;
+  assign refill_cancel = (refill_drops != '0) && refill_land && (refill_land_queue == refill_queue);
 
   // SEND STAGE REGISTERS
   always_ff @(posedge clk) begin
@@ -402,7 +459,7 @@ module queue_control
       return_valid_2 <= 1'b0;
     end else begin
       send_valid <= input_granted;
-      refill_land <= refill_issue && (!refill_needs_grant || input_granted);
+      refill_land <= refill_issue;
       return_valid_1 <= send_valid;
       return_valid_2 <= return_valid_1;
     end
@@ -416,6 +473,7 @@ module queue_control
     send_port <= pick_port;
     send_tag <= tag_of_queue(pick_channel);
     refill_land_queue <= refill_issue_queue;
+    refill_land_slot <= refill_issue_slot;
     return_queue_1 <= send_queue;
     return_queue_2 <= return_queue_1;
   end
diff --git a/rtl/router.sv b/rtl/router.sv
index b1c90de..60a9a20 100644
--- a/rtl/router.sv
+++ b/rtl/router.sv
@@ -158,13 +158,14 @@ module router
   logic [NUM_PORTS-1:0]                  head_waiting;
   logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]  has_space;
   logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]  can_capture;
-  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]  capture_slot;
+  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0][ENTRY_BITS-1:0] capture_slot;
   logic [NUM_PORTS-1:0]                  capture_valid;
   logic [NUM_PORTS-1:0][NUM_LINKS-1:0]   capture_mask;
   logic [NUM_PORTS-1:0]                  capture_eject;
   logic [NUM_PORTS-1:0][BODY_BITS-1:0]   capture_body;
   logic [NUM_PORTS-1:0]                  refill_valid;
   logic [NUM_PORTS-1:0][QUEUE_BITS-1:0]  refill_queue;
+  logic [NUM_PORTS-1:0][SLOT_BITS-1:0]   refill_slot;
   logic [NUM_PORTS-1:0][NUM_LINKS-1:0]   refill_mask;
   logic [NUM_PORTS-1:0]                  refill_eject;
   logic [NUM_PORTS-1:0][BODY_BITS-1:0]   refill_body;
@@ -173,12 +174,15 @@ module router
   logic [NUM_PORTS-1:0]                  send_valid;
   logic [NUM_PORTS-1:0]                  send_head;
   logic [NUM_PORTS-1:0][QUEUE_BITS-1:0]  send_queue;
-  logic [NUM_PORTS-1:0]                  send_slot;
+  logic [NUM_PORTS-1:0][ENTRY_BITS-1:0]  send_slot;
   logic [NUM_PORTS-1:0]                  send_drop;
   logic [NUM_PORTS-1:0][NUM_PORTS-1:0]   send_port;
   logic [NUM_PORTS-1:0][TAG_BITS-1:0]    send_tag;
   logic [NUM_PORTS-1:0]                  refill_land;
   logic [NUM_PORTS-1:0][QUEUE_BITS-1:0]  refill_land_queue;
+  logic [NUM_PORTS-1:0][SLOT_BITS-1:0]   refill_land_slot;
+  logic [NUM_PORTS-1:0]                  refill_accept;
+  logic [NUM_PORTS-1:0]                  refill_cancel;
 
   // DATA PATH
   logic [NUM_PORTS-1:0]                  flit_valid;
@@ -392,6 +396,7 @@ module router
       .capture_body      (capture_body[port]),
       .refill_valid      (refill_valid[port]),
       .refill_queue      (refill_queue[port]),
+      .refill_slot       (refill_slot[port]),
       .refill_mask       (refill_mask[port]),
       .refill_eject      (refill_eject[port]),
       .refill_body       (refill_body[port]),
@@ -406,6 +411,9 @@ module router
       .send_tag          (send_tag[port]),
       .refill_land       (refill_land[port]),
       .refill_land_queue (refill_land_queue[port]),
+      .refill_land_slot  (refill_land_slot[port]),
+      .refill_accept     (refill_accept[port]),
+      .refill_cancel     (refill_cancel[port]),
       .flit_valid        (flit_valid[port]),
       .flit_port         (flit_port[port]),
       .flit_tag          (flit_tag[port]),
@@ -432,6 +440,7 @@ module router
       .capture_body      (capture_body[port]),
       .refill_valid      (refill_valid[port]),
       .refill_queue      (refill_queue[port]),
+      .refill_slot       (refill_slot[port]),
       .refill_mask       (refill_mask[port]),
       .refill_eject      (refill_eject[port]),
       .refill_body       (refill_body[port]),
@@ -465,7 +474,10 @@ module router
       .send_port         (send_port[port]),
       .send_tag          (send_tag[port]),
       .refill_land       (refill_land[port]),
-      .refill_land_queue (refill_land_queue[port])
+      .refill_land_queue (refill_land_queue[port]),
+      .refill_land_slot  (refill_land_slot[port]),
+      .refill_accept     (refill_accept[port]),
+      .refill_cancel     (refill_cancel[port])
     );
 
     output_unit u_output (
diff --git a/rtl/router_pkg.sv b/rtl/router_pkg.sv
index 13d4532..28c8c40 100644
--- a/rtl/router_pkg.sv
+++ b/rtl/router_pkg.sv
@@ -20,7 +20,8 @@ package router_pkg;
   localparam int QUEUE_BITS = (NUM_QUEUES > 8) ? 4 : 3;
   localparam int SLOT_BITS = (QUEUE_DEPTH > 32) ? 6 : 5;
   localparam int COUNT_BITS = SLOT_BITS + 1;
-  localparam int HEAD_ENTRIES = 2;
+  localparam int HEAD_ENTRIES = 3;
+  localparam int ENTRY_BITS = 2;
 
   // FLITS
   localparam int FLIT_BITS = 32;
@@ -53,6 +54,10 @@ package router_pkg;
     return CLASS_BITS'(queue >> (VCS_PER_CLASS - 1));
   endfunction
 
+  function automatic logic [ENTRY_BITS-1:0] entry_after(input logic [ENTRY_BITS-1:0] entry);
+    return (entry == ENTRY_BITS'(HEAD_ENTRIES - 1)) ? '0 : entry + ENTRY_BITS'(1);
+  endfunction
+
   function automatic logic [QUEUE_BITS-1:0] channel_of(input logic [CLASS_BITS-1:0] hop_class, input logic vc);
     return queue_of_tag({hop_class, vc});
   endfunction
