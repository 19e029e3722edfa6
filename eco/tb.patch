diff --git a/tb/router_tb.sv b/tb/router_tb.sv
index d4fe91c..08a85f7 100644
--- a/tb/router_tb.sv
+++ b/tb/router_tb.sv
@@ -11,6 +11,7 @@ module router_tb;
   localparam int LATENCY_LIMIT = 7;
   localparam int STARVATION_LIMIT = 200;    // cycles a head may wait beside streams of its class
   localparam int HANDOVER_LIMIT = 24;       // cycles a local head may wait for a stream's tail
+  localparam int READ_BACK_LIMIT = 20;      // cycles a head read back after a credit stall may trail the one before
   localparam real GOAL_GBPS = 30.0;
 
   typedef struct {
@@ -1024,6 +1025,14 @@ module router_tb;
     end
   endtask
 
+  // Waits until the sender has sent all it can into a queue that does not drain.
+  task automatic wait_backlog(input int port, input int tag);
+    while (pending_flits[port] > 0 && model.may_send(port, tag)) begin
+      @(negedge clk);
+    end
+    wait_cycles(8);
+  endtask
+
   // Output port a one-bit difference or an ejection takes.
   function automatic logic [7:0] dest_toward(int out_port);
     return out_port == LOCAL_PORT ? model.node_id : model.node_id ^ (8'h1 << out_port);
@@ -1070,8 +1079,9 @@ module router_tb;
   endtask
 
   // WORKLOAD
-  // Nine streams to nine distinct outputs, each held in one queue, one of them ejecting.
-  task automatic test_workload();
+  // Nine streams to nine distinct outputs, each held in one queue, one of them ejecting. Packets
+  // carry a body count from first_body to last_body.
+  task automatic nine_streams(input string label, input int first_body, input int last_body, output real gbps);
     int stream_tag [NUM_PORTS];
     int stream_out [NUM_PORTS];
     longint window_start;
@@ -1079,8 +1089,6 @@ module router_tb;
     longint flits_start;
     longint flits_end;
     real flits_per_cycle;
-    real gbps;
-    bring_up(8'h5A, 8'hFF);
     for (int port = 0; port < port_count; port++) begin
       credit_delay[port] = 1;
       if (port < 7) begin
@@ -1101,7 +1109,7 @@ module router_tb;
         @(negedge clk);
         for (int port = 0; port < port_count; port++) begin
           if (pending_flits[port] < 96) begin
-            void'(send_packet(port, stream_tag[port], dest_toward(stream_out[port]), rng.range(2, 63)));
+            void'(send_packet(port, stream_tag[port], dest_toward(stream_out[port]), rng.range(first_body, last_body)));
           end
         end
       end
@@ -1125,13 +1133,21 @@ module router_tb;
     check_registers();
 
     gbps = flits_per_cycle * 32.0 / period_ns;
-    $display("workload: %.4f flits per cycle over %0d cycles", flits_per_cycle, window_cycles);
-    $display("FIGURE throughput_gbps %.2f", gbps);
+    $display("%s: %.4f flits per cycle over %0d cycles", label, flits_per_cycle, window_cycles);
     // The goal holds at the specification's clock, whatever period this run uses.
     if (flits_per_cycle * 32.0 / 9.523 < GOAL_GBPS) begin
-      bench_fail($sformatf("throughput %.4f flits per cycle is below the goal of %.1f Gb/s", flits_per_cycle,
+      bench_fail($sformatf("%s: %.4f flits per cycle is below the goal of %.1f Gb/s", label, flits_per_cycle,
                            GOAL_GBPS));
     end
+  endtask
+
+  task automatic test_workload();
+    real gbps;
+    bring_up(8'h5A, 8'hFF);
+    nine_streams("workload", 2, 63, gbps);
+    $display("FIGURE throughput_gbps %.2f", gbps);
+    nine_streams("workload of one-flit packets", 0, 0, gbps);
+    $display("FIGURE throughput_1flit_gbps %.2f", gbps);
 
     shared_class_rate(4, gbps);
     $display("FIGURE throughput_shared_class_gbps %.2f", gbps);
@@ -1244,6 +1260,8 @@ module router_tb;
         if (tag_is_legal(tag)) begin
           entry_reuse(port, tag);
           entry_reuse(port, tag);
+          entry_reuse(port, tag, 1'b1);
+          entry_reuse(port, tag, 1'b1);
         end
       end
     end
@@ -1330,11 +1348,20 @@ module router_tb;
   endtask
 
   // Three one-flit packets eject from one queue, sampled at edges t, t + 1 and t + 3. The first
-  // is granted in cycle t + 2, so the third is captured into its entry in the cycle in which the
-  // read register still takes the first from there. Two calls use both entries.
-  task automatic entry_reuse(input int port, input int tag);
+  // is granted in cycle t + 2, so the third is captured into an entry in the cycle in which the
+  // read register still takes the first from its own. A lone packet sent ahead with shift set
+  // moves the queue's entries on by one, so that calls start from every entry.
+  task automatic entry_reuse(input int port, input int tag, input bit shift = 1'b0);
     int ids [$];
     longint first_edge;
+    if (shift) begin
+      ids.push_back(send_packet(port, tag, dest_toward(LOCAL_PORT), 0));
+      wait_delivered(ids, 100);
+      while (links_busy()) begin
+        @(negedge clk);
+      end
+      ids.delete();
+    end
     first_edge = cycle + 4;
     for (int index = 0; index < 3; index++) begin
       ids.push_back(send_packet(port, tag, dest_toward(LOCAL_PORT), 0, first_edge + index + index / 2));
@@ -1402,10 +1429,32 @@ module router_tb;
     end
     quiesce();
     check_registers();
+
+    // Packets of one to four flits make refills guess the next head wrong often, and clearing
+    // ROUTE_ENABLE for a while backs the queues up.
+    traffic_max_length = 4;
+    for (int port = 0; port < port_count; port++) begin
+      backpressure[port] = seed % 2 == 0 ? 5 : 0;
+    end
+    traffic_on = 1'b1;
+    repeat (4) begin
+      wait_cycles(rng.range(150, 300));
+      write_register(ADDR_CONTROL, 32'h0);
+      wait_cycles(rng.range(30, 120));
+      write_register(ADDR_CONTROL, 32'h1);
+    end
+    wait_cycles(200);
+    traffic_on = 1'b0;
+    for (int port = 0; port < port_count; port++) begin
+      backpressure[port] = 0;
+    end
+    quiesce();
+    check_registers();
   endtask
 
   // BACK-TO-BACK PACKETS IN ONE QUEUE
-  // A backlog is built with ROUTE_ENABLE low and then released at once.
+  // A backlog is built with ROUTE_ENABLE low and then released at once. Packets beyond the
+  // queue's depth follow as its credits return.
   task automatic stream_case(input string label, input int in_port, input int tag, input int out_port,
                              input int length, input int count, input bit backlog, output int idle);
       int flits;
@@ -1420,8 +1469,7 @@ module router_tb;
       void'(send_packet(in_port, tag, dest_toward(out_port), length - 1));
     end
     if (backlog) begin
-      wait_sent(in_port);
-      wait_cycles(8);
+      wait_backlog(in_port, tag);
       write_register(ADDR_CONTROL, 32'h1);
     end
     quiesce();
@@ -1434,7 +1482,7 @@ module router_tb;
   endtask
 
   // Each queue gets six packets of 1, 2 and 4 flits with ejecting and forwarded destinations in a
-  // rotating order, so that both head entries and their refill from the SRAM serve every queue,
+  // rotating order, so that every head entry and the refills from the SRAM serve every queue,
   // and many queues of one input wait for a refill at once.
   task automatic every_queue(input bit backlog);
     int kind;
@@ -1493,8 +1541,8 @@ module router_tb;
       end
       start = cycle;
       for (int port = 0; port < port_count; port++) begin
-        // An even packet count leaves each queue's front entry where it was, so that the short-packet
-        // checks after this one still start from both entries.
+        // The packet counts of the three calls differ modulo three, so that the short-packet checks
+        // after them start from other positions of each queue's entry ring.
         for (int index = 0; index < (backlog ? (DEPTH / backlog_length) & ~1 : 12); index++) begin
           void'(send_packet(port, tags[port], dest_toward(outputs[port]), backlog ? backlog_length - 1 : 2 + index % 2));
         end
@@ -1543,9 +1591,9 @@ module router_tb;
   endtask
 
   // Every input streams packets of one length from one queue to an output of its own, a new queue
-  // in each round until every queue has served, and each output must reach the specification's
-  // minimum rate between its first and last flit. With backlog set every queue is first filled to
-  // QUEUE_DEPTH while ROUTE_ENABLE is low.
+  // in each round until every queue has served, and each output must reach rate_num flits in
+  // rate_den cycles between its first and last flit. With backlog set every queue is first filled
+  // to QUEUE_DEPTH while ROUTE_ENABLE is low.
   task automatic short_packet_rates(input int length, input bit backlog, input int rate_num, input int rate_den,
                                     output real lowest);
     int hop_class;
@@ -1598,7 +1646,8 @@ module router_tb;
         if (rate < lowest) begin
           lowest = rate;
         end
-        // Both first heads wait when the first leaves, so the channel passes on with no idle cycle.
+        // The first heads wait in their entries when the first leaves, so the channel passes on with
+        // no idle cycle.
         if (backlog && length == 1 && flits > 1
             && tx_log[4'(outputs[port])][1] != tx_log[4'(outputs[port])][0] + 1) begin
           bench_fail($sformatf("input %0d tag %0d to output %0d: idle cycle between the first two one-flit packets",
@@ -1613,6 +1662,87 @@ module router_tb;
     end
   endtask
 
+  // Packets whose lengths repeat the given pattern fill one queue three times over, from a full
+  // queue while ROUTE_ENABLE is low when backlog is set. Order and contents are checked by the
+  // model. No rate is promised for mixed lengths, so the idle output cycles are only reported.
+  task automatic mixed_lengths(input string label, input int in_port, input int tag, input int out_port,
+                               input int lengths [$], input bit backlog);
+    int flits;
+    int idle;
+    int total;
+    int length;
+    longint start;
+    if (backlog) begin
+      write_register(ADDR_CONTROL, 32'h0);
+    end
+    log_tx[out_port] = 1'b1;
+    tx_log[4'(out_port)].delete();
+    start = cycle;
+    total = 0;
+    for (int index = 0; total < 3 * DEPTH; index++) begin
+      length = lengths[index % lengths.size()];
+      void'(send_packet(in_port, tag, dest_toward(out_port), length - 1));
+      total += length;
+    end
+    if (backlog) begin
+      wait_backlog(in_port, tag);
+      write_register(ADDR_CONTROL, 32'h1);
+    end
+    quiesce();
+    idle = idle_cycles(out_port, start, cycle, flits);
+    log_tx[out_port] = 1'b0;
+    if (flits != total) begin
+      bench_fail($sformatf("%s, mixed lengths: %0d flits seen on output %0d, %0d sent", label, flits, out_port, total));
+    end
+    if (backlog) begin
+      $display("%s, mixed lengths from a full queue: %0d flits, %0d idle cycles", label, flits, idle);
+    end else begin
+      $display("%s, mixed lengths: %0d flits, %0d idle cycles", label, flits, idle);
+    end
+  endtask
+
+  // One input alternates one-flit packets between two of its queues, each toward an output of its
+  // own. The queues share the input's read port, so no rate is promised and the idle output
+  // cycles are only reported.
+  task automatic alternating_queues(input int in_port, input int first_tag, input int first_out, input int second_tag,
+                                    input int second_out, input bit backlog);
+    int outputs [2];
+    int count;
+    int flits;
+    int idle;
+    longint start;
+    outputs = '{first_out, second_out};
+    count = backlog ? DEPTH : 48;
+    if (backlog) begin
+      write_register(ADDR_CONTROL, 32'h0);
+    end
+    log_tx[first_out] = 1'b1;
+    log_tx[second_out] = 1'b1;
+    tx_log[4'(first_out)].delete();
+    tx_log[4'(second_out)].delete();
+    start = cycle;
+    for (int index = 0; index < count; index++) begin
+      void'(send_packet(in_port, first_tag, dest_toward(first_out), 0));
+      void'(send_packet(in_port, second_tag, dest_toward(second_out), 0));
+    end
+    if (backlog) begin
+      wait_sent(in_port);
+      wait_cycles(8);
+      write_register(ADDR_CONTROL, 32'h1);
+    end
+    quiesce();
+    foreach (outputs[which]) begin
+      idle = idle_cycles(outputs[which], start, cycle, flits);
+      log_tx[outputs[which]] = 1'b0;
+      if (flits != count) begin
+        bench_fail($sformatf("input %0d, two queues alternating: %0d flits seen on output %0d, %0d sent", in_port,
+                             flits, outputs[which], count));
+      end
+      $display("input %0d tags %0d and %0d alternating, backlog %0d: output %0d, %0d flits, %0d idle cycles", in_port,
+               first_tag, second_tag, backlog, outputs[which], flits, idle);
+    end
+  endtask
+
   task automatic test_back_to_back();
     int idle;
     real rate;
@@ -1656,15 +1786,38 @@ module router_tb;
       one_flit_flood(tag, tag + 3 - VCS);
     end
 
-    // one and two flits from every queue of every input, at the specification's minimum rates
-    short_packet_rates(1, 1'b0, 1, 3, rate);
+    // one and two flits from every queue of every input, with no idle output cycle
+    short_packet_rates(1, 1'b0, 1, 1, rate);
     $display("FIGURE back_to_back_1flit_stream_flits_per_cycle %.3f", rate);
     short_packet_rates(2, 1'b0, 1, 1, rate);
     $display("FIGURE back_to_back_2flit_stream_flits_per_cycle %.3f", rate);
-    short_packet_rates(1, 1'b1, 1, 3, rate);
+    short_packet_rates(1, 1'b1, 1, 1, rate);
     $display("FIGURE back_to_back_1flit_backlog_flits_per_cycle %.3f", rate);
-    short_packet_rates(2, 1'b1, 2, 3, rate);
+    short_packet_rates(2, 1'b1, 1, 1, rate);
     $display("FIGURE back_to_back_2flit_backlog_flits_per_cycle %.3f", rate);
+
+    // one-flit packets from a full queue while more arrive as its credits return
+    stream_case("link 1 to link 4 from a full queue and on, 1 flit", 1, link_tag(3, 0), 4, 1, 3 * DEPTH, 1'b1, idle);
+    if (idle != 0) bench_fail("link 1 to link 4 from a full queue and on, 1 flit: idle output cycles");
+    stream_case("link 5 ejecting from a full queue and on, 1 flit", 5, link_tag(6, VCS - 1), LOCAL_PORT, 1, 3 * DEPTH,
+                1'b1, idle);
+    if (idle != 0) bench_fail("link 5 ejecting from a full queue and on, 1 flit: idle output cycles");
+    stream_case("local to link 6 from a full queue and on, 2 flits", LOCAL_PORT, link_tag(7, 0), 6, 2, 3 * DEPTH / 2,
+                1'b1, idle);
+    if (idle != 0) bench_fail("local to link 6 from a full queue and on, 2 flits: idle output cycles");
+
+    // mixed lengths in one queue, so that many refills read a body flit instead of a head
+    mixed_lengths("link 0 to link 3", 0, link_tag(2, 0), 3, '{1, 2, 1, 5, 1, 1, 3, 1, 4, 2, 1, 1, 2, 6, 1, 1}, 1'b1);
+    mixed_lengths("link 4 ejecting", 4, link_tag(5, VCS - 1), LOCAL_PORT, '{1, 2, 1, 5, 1, 1, 3, 2, 2, 1}, 1'b1);
+    mixed_lengths("local to link 2", LOCAL_PORT, link_tag(1, 0), 2, '{2, 1, 1, 9, 1, 3, 1, 1, 1, 4}, 1'b1);
+    mixed_lengths("link 7 to link 0", 7, link_tag(0, 0), 0, '{1, 2, 1, 5, 1, 1, 3}, 1'b0);
+    mixed_lengths("local ejecting", LOCAL_PORT, link_tag(4, 0), LOCAL_PORT, '{1, 1, 2, 1, 3, 1, 1, 7}, 1'b0);
+
+    // two queues of one input alternate one-flit packets to two outputs
+    alternating_queues(3, link_tag(1, 0), 5, link_tag(4, VCS - 1), LOCAL_PORT, 1'b0);
+    alternating_queues(3, link_tag(1, 0), 5, link_tag(4, VCS - 1), LOCAL_PORT, 1'b1);
+    alternating_queues(LOCAL_PORT, link_tag(0, 0), 1, link_tag(3, VCS - 1), 2, 1'b0);
+    alternating_queues(LOCAL_PORT, link_tag(6, 0), 7, link_tag(2, 0), 0, 1'b1);
     check_registers();
   endtask
 
@@ -1744,16 +1897,16 @@ module router_tb;
     end
   endtask
 
-  // Three one-flit packets of one queue of input port eject, sampled at edges t, t + 1 and t + 2,
-  // so that the third waits in the SRAM behind two heads. One-flit heads of other tags from the
-  // next inputs up, sampled at t + 1, ask for the local output together with the second head and
-  // can win it first. The read-back of the third head goes out with the second head's first
-  // request, whether or not that request wins. With a free output the third head therefore leaves
-  // at most six cycles after the first, or in the cycle after the second if that is later, since it
+  // Three one-flit packets of one queue of input port eject, sampled at edges t, t + 1 and t + 2.
+  // One-flit heads of other tags from the next inputs up, sampled at t + delay, ask for the local
+  // output together with the heads of the queue and can win it first. The third head leaves at
+  // most six cycles after the first, or in the cycle after the second if that is later, since it
   // then takes the channel over at the second head's tail. From that cycle on the output must not
   // idle before the third head leaves.
-  task automatic refill_beside_lost_output(input int port, input int contenders, inout int worst);
+  task automatic refill_beside_lost_output(input int port, input int contenders, inout int worst, input int delay = 1,
+                                           input int contender_packets = 1);
     int ids [$];
+    longint sampled [$];
     int tag;
     int other;
     int idle;
@@ -1764,10 +1917,15 @@ module router_tb;
     tag = link_tag(port % 8, 0);
     for (int index = 0; index < 3; index++) begin
       ids.push_back(send_packet(port, tag, dest_toward(LOCAL_PORT), 0, first_edge + index));
+      sampled.push_back(first_edge + index);
     end
     for (int index = 1; index <= contenders; index++) begin
       other = (port + index) % NUM_PORTS;
-      ids.push_back(send_packet(other, link_tag((port + index) % 8, 0), dest_toward(LOCAL_PORT), 0, first_edge + 1));
+      for (int packet = 0; packet < contender_packets; packet++) begin
+        ids.push_back(send_packet(other, link_tag((port + index) % 8, 0), dest_toward(LOCAL_PORT), 0,
+                                  first_edge + delay));
+        sampled.push_back(first_edge + delay + packet);
+      end
     end
     log_tx[LOCAL_PORT] = 1'b1;
     tx_log[4'(LOCAL_PORT)].delete();
@@ -1780,9 +1938,9 @@ module router_tb;
                              model.describe(ids[index])));
         return;
       end
-      if (model.packets[ids[index]].head_rx_edge != first_edge + (index < 3 ? index : 1)) begin
+      if (model.packets[ids[index]].head_rx_edge != sampled[index]) begin
         bench_fail($sformatf("input %0d beside %0d others: %s was not sampled at edge %0d", port, contenders,
-                             model.describe(ids[index]), first_edge + (index < 3 ? index : 1)));
+                             model.describe(ids[index]), sampled[index]));
       end
     end
     for (int index = 0; index < 3; index++) begin
@@ -1813,6 +1971,156 @@ module router_tb;
     end
   endtask
 
+  // A full queue of one-flit ejecting packets on input port is released together with backed-up
+  // queues on the next inputs up, whose packets of one to three flits take other ejection channels.
+  // The queue loses the local output again and again while its next heads are read back, and
+  // then streams alone. Order and contents are checked by the model. No rate is promised for a
+  // stream that shared its output, so the idle cycles of the local output are only reported.
+  task automatic lost_output_backlog(input int port, input int contenders);
+    int ids [$];
+    int tag;
+    int other;
+    int flits;
+    int idle;
+    longint last_edge;
+    tag = link_tag(port % 8, 0);
+    write_register(ADDR_CONTROL, 32'h0);
+    for (int index = 0; index < DEPTH; index++) begin
+      ids.push_back(send_packet(port, tag, dest_toward(LOCAL_PORT), 0));
+    end
+    for (int index = 1; index <= contenders; index++) begin
+      other = (port + index) % NUM_PORTS;
+      for (int packet = 0; packet < DEPTH / 4; packet++) begin
+        void'(send_packet(other, link_tag((port + index) % 8, 0), dest_toward(LOCAL_PORT), packet % 3));
+      end
+    end
+    for (int index = 0; index <= contenders; index++) begin
+      wait_sent((port + index) % NUM_PORTS);
+    end
+    wait_cycles(8);
+    log_tx[LOCAL_PORT] = 1'b1;
+    tx_log[4'(LOCAL_PORT)].delete();
+    write_register(ADDR_CONTROL, 32'h1);
+    quiesce();
+    log_tx[LOCAL_PORT] = 1'b0;
+    last_edge = 0;
+    foreach (ids[index]) begin
+      if (model.packets[ids[index]].head_tx_edge > last_edge) begin
+        last_edge = model.packets[ids[index]].head_tx_edge;
+      end
+    end
+    idle = idle_cycles(LOCAL_PORT, 0, last_edge, flits);
+    $display("input %0d from a full queue beside %0d others on the local output: %0d flits, %0d idle cycles", port,
+             contenders, flits, idle);
+  endtask
+
+  // One-flit packets stream from one queue while the receiver of its output withholds every
+  // credit, so that the channel runs dry in mid-stream and the queue fills. With trickle set the
+  // credits first come back one every third cycle. Once they are all released the output must
+  // return to one flit per cycle.
+  task automatic credit_stall(input string label, input int in_port, input int tag, input int out_port,
+                              input bit trickle);
+    longint release_edge;
+    log_tx[out_port] = 1'b1;
+    tx_log[4'(out_port)].delete();
+    for (int index = 0; index < tag_count; index++) begin
+      credit_hold[out_port][index] = 1'b1;
+    end
+    for (int index = 0; index < 240; index++) begin
+      void'(send_packet(in_port, tag, dest_toward(out_port), 0));
+    end
+    wait_cycles(2 * DEPTH + 40);
+    if (trickle) begin
+      credit_trickle[out_port] = 3;
+      for (int index = 0; index < tag_count; index++) begin
+        credit_hold[out_port][index] = 1'b0;
+      end
+      wait_cycles(90);
+      credit_trickle[out_port] = 0;
+    end
+    for (int index = 0; index < tag_count; index++) begin
+      credit_hold[out_port][index] = 1'b0;
+    end
+    release_edge = cycle;
+    quiesce();
+    log_tx[out_port] = 1'b0;
+    check_full_rate(label, out_port, release_edge + 12);
+  endtask
+
+  // Four one-flit heads of one empty queue, sampled at edges t to t + 3, wait for an output with no
+  // credit left on any channel they may take. Fillers from other inputs used the credits up, and
+  // the router samples the first returned credit at edge t + offset. From offset 2 on the fourth
+  // head finds the three entries full and stays in the SRAM. At offset 2 no refill of the queue is
+  // dropped before its own, so the fetch pointer must follow the scan pointer without one. No rate
+  // is promised for heads that arrived without a credit, so the fourth is held only to a bound
+  // after the third.
+  task automatic heads_behind_dry_channel(input int in_port, input int tag, input int out_port, input int offset);
+    int fillers [$];
+    int ids [$];
+    int fillers_needed;
+    int held;
+    longint first_edge;
+    longint departure [4];
+    for (int index = 0; index < tag_count; index++) begin
+      credit_hold[out_port][index] = 1'b1;
+    end
+    fillers_needed = out_port == LOCAL_PORT ? 1 : VCS;
+    for (int index = 0; index < fillers_needed; index++) begin
+      fillers.push_back(send_packet((in_port + 1 + index) % 8, tag, dest_toward(out_port), DEPTH - 1));
+    end
+    wait_delivered(fillers, 4 * DEPTH);
+    foreach (fillers[index]) begin
+      if (model.packets[fillers[index]].fate != FATE_DELIVERED) begin
+        bench_fail($sformatf("dry channel filler %s was not delivered", model.describe(fillers[index])));
+      end
+    end
+    held = 0;
+    for (int index = 0; index < tag_count; index++) begin
+      held += model.receiver_occupancy[out_port][index];
+    end
+    if (held != fillers_needed * DEPTH) begin
+      bench_fail($sformatf("output %0d holds %0d flits of its receiver instead of %0d", out_port, held,
+                           fillers_needed * DEPTH));
+    end
+
+    first_edge = cycle + 6;
+    for (int index = 0; index < 4; index++) begin
+      ids.push_back(send_packet(in_port, tag, dest_toward(out_port), 0, first_edge + index));
+    end
+
+    // Credit bits are sampled two edges after the receiver stops holding them.
+    while (cycle < first_edge + offset - 2) begin
+      @(negedge clk);
+    end
+    for (int index = 0; index < tag_count; index++) begin
+      credit_hold[out_port][index] = 1'b0;
+    end
+    wait_delivered(ids, 100);
+
+    foreach (ids[index]) begin
+      if (model.packets[ids[index]].fate != FATE_DELIVERED) begin
+        bench_fail($sformatf("output %0d, credits from edge t + %0d: %s was not delivered", out_port, offset,
+                             model.describe(ids[index])));
+        report_stuck();
+        return;
+      end
+      if (model.packets[ids[index]].head_rx_edge != first_edge + index) begin
+        bench_fail($sformatf("%s was not sampled at edge %0d", model.describe(ids[index]), first_edge + index));
+      end
+      departure[index] = model.packets[ids[index]].head_tx_edge;
+    end
+    $display("four heads for output %0d, credits from edge t + %0d: out at t + %0d, %0d, %0d, %0d", out_port,
+             offset, departure[0] - first_edge, departure[1] - first_edge, departure[2] - first_edge,
+             departure[3] - first_edge);
+    if (departure[3] > departure[2] + READ_BACK_LIMIT) begin
+      bench_fail($sformatf("output %0d, credits from edge t + %0d: %s left %0d cycles after the head before it",
+                           out_port, offset, model.describe(ids[3]), departure[3] - departure[2]));
+    end
+    while (links_busy()) begin
+      @(negedge clk);
+    end
+  endtask
+
   // Every input sends on one tag toward the ejection channel of that tag and toward a link
   // channel, more flits than a channel holds, while the receivers withhold their credits. Then
   // the credits come back one at a time, a few cycles apart, so that each transmit counter
@@ -2037,6 +2345,12 @@ module router_tb;
     quiesce();
     check_full_rate("credits withheld on the local output", LOCAL_PORT, release_edge + 12);
 
+    // a head left in the SRAM behind three that wait for credits
+    for (int offset = 0; offset <= 5; offset++) begin
+      heads_behind_dry_channel(0, link_tag(2, 0), 5, offset);
+      heads_behind_dry_channel(6, link_tag(1, 0), LOCAL_PORT, offset);
+    end
+
     // other inputs hold every virtual channel of the class on link 5
     tx_log[4'(5)].delete();
     for (int vc = 0; vc < VCS; vc++) begin
@@ -2067,14 +2381,28 @@ module router_tb;
     check_fair_share("links 0 and 7 sharing output link 4 on two classes", '{0, 7}, '{link_tag(2, 0), link_tag(3, 0)},
                      '{4, 4});
 
-    // a one-flit head that loses the local output while the head behind it is read back
+    // a one-flit head that loses the local output while the heads behind it are read back
     worst = 0;
     for (int port = 0; port < port_count; port++) begin
       for (int contenders = 1; contenders <= 4; contenders++) begin
         refill_beside_lost_output(port, contenders, worst);
       end
     end
+    for (int port = 0; port < port_count; port++) begin
+      refill_beside_lost_output(port, 2 + port % 3, worst, 2, 2);
+      refill_beside_lost_output(port, 1 + port % 4, worst, 0, 1);
+    end
     $display("heads read back beside a lost local output: at most %0d idle cycles", worst);
+    for (int port = 0; port < port_count; port++) begin
+      lost_output_backlog(port, 1 + port % 3);
+    end
+
+    // credits run out in the middle of a one-flit stream and come back
+    credit_stall("one-flit stream, credits withheld on link 5", 0, link_tag(2, 0), 5, 1'b0);
+    credit_stall("one-flit stream, credits trickle on link 5", 2, link_tag(4, VCS - 1), 5, 1'b1);
+    credit_stall("one-flit stream, credits withheld on the local output", 6, link_tag(1, 0), LOCAL_PORT, 1'b0);
+    credit_stall("one-flit stream, credits trickle on the local output", LOCAL_PORT, link_tag(7, 0), LOCAL_PORT, 1'b1);
+    credit_stall("local one-flit stream, credits trickle on link 3", LOCAL_PORT, link_tag(2, 0), 3, 1'b1);
 
     // one credit left on every output channel, with every input queue as its owner once
     for (int round = 0; round < 8; round++) begin
@@ -2227,6 +2555,69 @@ module router_tb;
     quiesce();
   endtask
 
+  // A full queue of one-flit packets is released and rst_n is pulsed for length cycles delay
+  // cycles later, while its heads are being read back. The same queue gets a one-flit head in the
+  // first cycle after the pulse and is filled behind it, and another input sends a head in that
+  // cycle too. Once the configuration is written again, the refilled queue must stream at one flit
+  // per cycle.
+  task automatic stream_reset(input int in_port, input int tag, input int out_port, input int length,
+                              input int delay);
+    logic [7:0] dest;
+    int ids [$];
+    int other;
+    int flits;
+    int idle;
+    longint last_low;
+    other = (in_port + 3) % NUM_PORTS;
+    write_register(ADDR_CONTROL, 32'h0);
+    for (int index = 0; index < DEPTH; index++) begin
+      void'(send_packet(in_port, tag, dest_toward(out_port), 0));
+    end
+    wait_sent(in_port);
+    wait_cycles(8);
+    write_register(ADDR_CONTROL, 32'h1);
+    wait_cycles(delay);
+
+    // Packets queued from here on survive the pulse. They are addressed for node 0, the node ID
+    // after reset, because a head that waits from before a configuration write may be routed
+    // with either value.
+    keep_from_id = model.packets.size();
+    rst_n = 1'b0;
+    last_low = cycle + length;
+    dest = out_port == LOCAL_PORT ? 8'h00 : 8'h1 << out_port;
+    for (int index = 0; index < DEPTH; index++) begin
+      ids.push_back(send_packet(in_port, tag, dest, 0, last_low + RESET_DELAY + 1));
+    end
+    ids.push_back(send_packet(other, link_tag(5, 0), 8'h40, 2, last_low + RESET_DELAY + 1));
+    wait_cycles(length);
+    rst_n = 1'b1;
+    while (cycle < last_low + RESET_DELAY + 1) begin
+      @(negedge clk);
+    end
+    keep_from_id = ID_LIMIT;
+    if (model.packets[ids[0]].head_rx_edge != last_low + RESET_DELAY + 1
+        || model.packets[ids[$]].head_rx_edge != last_low + RESET_DELAY + 1) begin
+      bench_fail($sformatf("rst_n low at edges %0d to %0d: the first heads after the pulse were sampled at edges %0d and %0d",
+                           last_low - length + 1, last_low, model.packets[ids[0]].head_rx_edge,
+                           model.packets[ids[$]].head_rx_edge));
+    end
+    wait_sent(in_port);
+    wait_sent(other);
+    wait_cycles(8);
+    log_tx[out_port] = 1'b1;
+    tx_log[4'(out_port)].delete();
+    bring_up(8'h00, 8'hFF);
+    quiesce();
+    log_tx[out_port] = 1'b0;
+    idle = idle_cycles(out_port, 0, cycle, flits);
+    $display("rst_n low for %0d cycles, %0d cycles into a one-flit stream from input %0d: %0d flits after it, %0d idle cycles",
+             length, delay, in_port, flits, idle);
+    if (idle != 0 || flits != DEPTH) begin
+      bench_fail($sformatf("input %0d after rst_n: %0d one-flit packets from a full queue took %0d cycles on output %0d",
+                           in_port, flits, flits + idle, out_port));
+    end
+  endtask
+
   task automatic test_core_reset();
     int offsets [6] = '{0, 3, 1, -1, 0, 2};
     int lengths [6] = '{1, 1, 2, 3, 5, 2};
@@ -2313,6 +2704,13 @@ module router_tb;
     traffic_on = 1'b0;
     quiesce();
     check_registers();
+
+    // rst_n in the middle of a one-flit stream
+    stream_reset(1, link_tag(2, 0), 4, 1, 3);
+    stream_reset(5, link_tag(0, VCS - 1), LOCAL_PORT, 2, 6);
+    stream_reset(LOCAL_PORT, link_tag(6, 0), 0, 3, 9);
+    stream_reset(7, link_tag(3, 0), 2, 1, 14);
+    check_registers();
     check_output_credits_full();
     check_registers();
   endtask
@@ -2356,6 +2754,83 @@ module router_tb;
     end
   endtask
 
+  // A full queue of one-flit packets streams to out_port, and more follow as its credits return.
+  // In the middle of the stream s_axi_aresetn is low for length s_axi_aclk edges. A write and a
+  // read are presented so that the first s_axi_aclk edge after the reset samples their valids,
+  // and two other inputs send one-flit heads in the first two clk cycles after it. The stream
+  // must keep one flit per cycle and the heads must leave within the latency limit.
+  task automatic stream_axi_reset(input int in_port, input int tag, input int out_port, input int length);
+    axi_result_t write_result;
+    axi_result_t read_result;
+    logic [31:0] node_id;
+    int ids [$];
+    int flits;
+    int idle;
+    int worst;
+    longint last_low;
+    longint start;
+    node_id = model.register_value(ADDR_NODE_ID);
+    write_register(ADDR_CONTROL, 32'h0);
+    log_tx[out_port] = 1'b1;
+    tx_log[4'(out_port)].delete();
+    start = cycle;
+    for (int index = 0; index < 3 * DEPTH; index++) begin
+      void'(send_packet(in_port, tag, dest_toward(out_port), 0));
+    end
+    wait_backlog(in_port, tag);
+    write_register(ADDR_CONTROL, 32'h1);
+    wait_cycles(DEPTH / 2);
+
+    while (write_channel_busy || read_channel_busy) begin
+      @(negedge clk);
+    end
+    write_channel_busy = 1'b1;
+    read_channel_busy = 1'b1;
+    while (!is_aclk_edge(cycle + 1)) begin
+      @(negedge clk);
+    end
+    last_low = cycle + 2 * length - 1;
+    ids.push_back(send_packet((in_port + 1) % NUM_PORTS, link_tag(1, 0), dest_toward((out_port + 1) % 8), 0,
+                              last_low + 1));
+    ids.push_back(send_packet((in_port + 2) % NUM_PORTS, link_tag(3, 0), dest_toward((out_port + 2) % 8), 0,
+                              last_low + 2));
+    s_axi_aresetn = 1'b0;
+    wait_cycles(2 * length - 2);
+    fork
+      axi_write(ADDR_NODE_ID, node_id, 4'hF, 0, write_result);
+      axi_read(ADDR_DIM_ENABLE, read_result);
+      begin
+        wait_cycles(1);
+        s_axi_aresetn = 1'b1;
+      end
+    join
+    write_channel_busy = 1'b0;
+    read_channel_busy = 1'b0;
+    $display("s_axi_aresetn low at edges %0d to %0d: write accepted at edge %0d, read at edge %0d",
+             last_low + 2 - 2 * length, last_low, write_result.accept_edge, read_result.address_edge);
+    if (write_result.abandoned || write_result.response != RESP_OKAY || read_result.abandoned
+        || read_result.response != RESP_OKAY || read_result.data != model.register_value(ADDR_DIM_ENABLE)) begin
+      bench_fail($sformatf("AXI transfers presented at the end of the AXI reset: write %0d, read %0d of %08h",
+                           write_result.response, read_result.response, read_result.data));
+    end
+
+    quiesce();
+    log_tx[out_port] = 1'b0;
+    idle = idle_cycles(out_port, start, cycle, flits);
+    $display("input %0d one-flit stream across s_axi_aresetn: %0d flits, %0d idle cycles", in_port, flits, idle);
+    if (idle != 0 || flits != 3 * DEPTH) begin
+      bench_fail($sformatf("input %0d: %0d one-flit packets took %0d cycles on output %0d across s_axi_aresetn",
+                           in_port, flits, flits + idle, out_port));
+    end
+    worst = 0;
+    foreach (ids[index]) begin
+      if (model.packets[ids[index]].head_rx_edge != last_low + 1 + index) begin
+        bench_fail($sformatf("%s was not sampled at edge %0d", model.describe(ids[index]), last_low + 1 + index));
+      end
+      check_latency(ids[index], "head after s_axi_aresetn", worst);
+    end
+  endtask
+
   task automatic test_axi_reset();
     bring_up(8'hC3, 8'h7F);
     traffic_defaults();
@@ -2378,6 +2853,15 @@ module router_tb;
     quiesce();
     check_registers();
 
+    // s_axi_aresetn in the middle of a one-flit stream
+    for (int port = 0; port < port_count; port++) begin
+      credit_delay[port] = 0;
+    end
+    stream_axi_reset(0, link_tag(4, 0), 3, 1);
+    stream_axi_reset(6, link_tag(2, VCS - 1), LOCAL_PORT, 2);
+    stream_axi_reset(LOCAL_PORT, link_tag(1, 0), 5, 3);
+    check_registers();
+
     // both resets together
     traffic_on = 1'b1;
     wait_cycles(150);
