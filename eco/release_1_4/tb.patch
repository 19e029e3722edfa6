diff --git a/tb/router_model.sv b/tb/router_model.sv
index bb2a757..773f0b3 100644
--- a/tb/router_model.sv
+++ b/tb/router_model.sv
@@ -16,7 +16,7 @@ package router_model;
   localparam logic [11:0] ADDR_CONTROL = 12'h008;
   localparam logic [11:0] ADDR_PARAMS = 12'h00C;
   localparam logic [11:0] ADDR_COUNTERS = 12'h100;
-  localparam logic [7:0] RELEASE = 8'h13;   // PARAMS[31:24] of release 1.3
+  localparam logic [7:0] RELEASE = 8'h14;   // PARAMS[31:24] of release 1.4
 
   localparam int COUNT_RX = 0;
   localparam int COUNT_TX = 1;
diff --git a/tb/router_tb.sv b/tb/router_tb.sv
index 4108e48..a033956 100644
--- a/tb/router_tb.sv
+++ b/tb/router_tb.sv
@@ -815,6 +815,46 @@ module router_tb;
     track_write(address, data, strobe, result);
   endtask
 
+  // Two writes to one address, the first accepted at accept_edge by an idle slave and the second
+  // gap edges later, 6 or more. The slave takes a write only after answering the last, so with a
+  // gap of 6 the second is presented at the response edge of the first. Both run here, beside the
+  // write server, which would present the second two edges later.
+  task automatic write_register_twice(input logic [11:0] address, input logic [31:0] first_data,
+                                      input logic [31:0] second_data, input longint accept_edge, input int gap);
+    write_request_t requests [2];
+    axi_result_t results [2];
+    longint target;
+    target = is_aclk_edge(accept_edge) ? accept_edge : accept_edge + 1;
+    while (write_channel_busy || cycle + 2 < target) begin
+      @(negedge clk);
+    end
+    write_channel_busy = 1'b1;
+    requests[0] = '{address: address, data: first_data, strobe: 4'hF, data_lead: 0};
+    requests[1] = '{address: address, data: second_data, strobe: 4'hF, data_lead: 0};
+    fork
+      run_write(requests[0], results[0]);
+      begin
+        while (cycle + 2 < target + gap) begin
+          @(negedge clk);
+        end
+        run_write(requests[1], results[1]);
+      end
+    join
+    write_channel_busy = 1'b0;
+
+    foreach (results[index]) begin
+      last_write = results[index];
+      if (results[index].abandoned) begin
+        continue;
+      end
+      if (results[index].response != model.expected_response(address)) begin
+        bench_fail($sformatf("write to %03h answered %0d, expected %0d", address, results[index].response,
+                             model.expected_response(address)));
+      end
+      track_write(address, requests[index].data, 4'hF, results[index]);
+    end
+  endtask
+
   task automatic read_register(input logic [11:0] address, output logic [31:0] value);
     axi_result_t result;
     while (read_channel_busy) begin
@@ -2865,6 +2905,142 @@ module router_tb;
              new_id, last_write.accept_edge, last_out);
   endtask
 
+  // Link 4 holds a one-flit head in every queue when ROUTE_ENABLE is set, and the next write, six
+  // edges later, clears the bit while those heads are read back. A four-flit head on tag 0 is
+  // sampled at the edge at which the clear takes effect, as the read of the last entry of its
+  // queue lands. Once the bit is set again, 40 two-flit packets follow on tag 0 for link 1, whose
+  // receiver returns each credit 300 cycles late, so that later heads of the queue wait in the
+  // SRAM. Edges count as in waiting_packet.
+  task automatic cleared_during_read_back();
+    int order [8] = '{14, 10, 12, 4, 8, 0, 2, 6};
+    int held [$];
+    int stream [$];
+    int long_id;
+    int on_link;
+    longint offset;
+
+    // Entries are not reset, so one-flit heads sent through queue 0 first leave a body count of
+    // 0 in all three, and a read-back landing in any of them differs from the four-flit head.
+    for (int index = 0; index < 3; index++) begin
+      void'(send_packet(4, link_tag(0, 0), dest_toward(LOCAL_PORT), 0));
+    end
+    quiesce();
+
+    reset_both();
+    offset = last_low_edge + RESET_DELAY - 16;
+
+    // packets in order of arrival
+    foreach (order[index]) begin
+      for (int vc = 0; vc < VCS; vc++) begin
+        held.push_back(send_packet(4, order[index] + vc, held.size() % 2 == 0 ? 8'hAD : 8'hAE, 0,
+                                   45 + offset + held.size()));
+      end
+    end
+    long_id = send_packet(4, link_tag(0, 0), 8'hAD, 3, 114 + offset);
+    for (int index = 0; index < 40; index++) begin
+      stream.push_back(send_packet(4, link_tag(0, 0), 8'hAE, 1, 257 + offset));
+    end
+
+    // configuration, and ROUTE_ENABLE set and cleared during the read-back
+    write_register(ADDR_NODE_ID, 32'hAC, 4'hF, 23 + offset);
+    write_register(ADDR_DIM_ENABLE, 32'hFF, 4'hF, 31 + offset);
+    write_register(ADDR_CONTROL, 32'h0, 4'hF, 39 + offset);
+    write_register_twice(ADDR_CONTROL, 32'h1, 32'h0, 107 + offset, 6);
+    if (last_write.accept_edge != 113 + offset || model.packets[long_id].head_rx_edge != 114 + offset) begin
+      bench_fail($sformatf("read-back cut by a clear: clear accepted at edge %0d and head sampled at edge %0d, not %0d and %0d",
+                           last_write.accept_edge, model.packets[long_id].head_rx_edge, 113 + offset, 114 + offset));
+    end
+    write_register(ADDR_CONTROL, 32'h1, 4'hF, 141 + offset);
+
+    while (cycle < 256 + offset) begin
+      @(negedge clk);
+    end
+    credit_delay[1] = 300;
+    quiesce();
+    credit_delay[1] = 1;
+
+    on_link = 0;
+    foreach (stream[index]) begin
+      if (model.packets[stream[index]].fate == FATE_DELIVERED && model.packets[stream[index]].out_port == 1) begin
+        on_link++;
+      end
+    end
+    $display("read-back cut by a clear: %0d held heads, %s left on output %0d tag %0d at edge %0d, %0d of %0d two-flit packets on link 1",
+             held.size(), model.describe(long_id), model.packets[long_id].out_port, model.packets[long_id].out_tag,
+             model.packets[long_id].head_tx_edge, on_link, stream.size());
+    if (model.packets[long_id].fate != FATE_DELIVERED || on_link != stream.size()) begin
+      bench_fail("read-back cut by a clear: packets of link 4 tag 0 did not all leave on their route");
+    end
+  endtask
+
+  // Every queue of one input holds a one-flit head when ROUTE_ENABLE is set, and the next write
+  // clears the bit gap edges later. The read-back lands its first entry four edges after the
+  // setting write takes effect and one entry in each cycle after that, three for each holding
+  // queue, lowest queue first, so the clear takes effect as an entry of queue (gap - 4) / 3 lands.
+  // Heads of two to five flits arrive on every tag in turn, one per cycle, and the head of that
+  // queue is sampled shift edges after the edge at which the clear takes effect. Four more
+  // packets a tag wait behind them until the bit is set again.
+  task automatic cleared_read_back_round(input int port, input int gap, input int shift);
+    int tags [$];
+    int count;
+    int target;
+    int start;
+    int position;
+    int id;
+    int target_id;
+    longint accept_edge;
+    longint hazard_edge;
+    longint first_edge;
+
+    write_register(ADDR_CONTROL, 32'h0);
+    for (int tag = 0; tag < tag_count; tag++) begin
+      if (tag_is_legal(tag)) begin
+        tags.push_back(tag);
+        void'(send_packet(port, tag, dest_toward(rng.range(0, NUM_PORTS - 1)), 0));
+      end
+    end
+    wait_sent(port);
+    wait_cycles(8);
+
+    // Tags go in rising order from start, which keeps the heads back to back ahead of their bodies.
+    count = tags.size();
+    target = (gap - 4) / 3;
+    start = rng.range(0, count - 1);
+    position = (target - start + count) % count;
+    accept_edge = cycle + count + 8;
+    if (!is_aclk_edge(accept_edge)) begin
+      accept_edge++;
+    end
+    hazard_edge = accept_edge + gap + 1;
+    first_edge = hazard_edge + shift - position;
+    target_id = -1;
+    for (int index = 0; index < count; index++) begin
+      id = send_packet(port, tags[(start + index) % count], dest_toward(rng.range(0, NUM_PORTS - 1)), rng.range(1, 4),
+                       first_edge + index);
+      if (index == position) begin
+        target_id = id;
+      end
+    end
+    repeat (4) begin
+      foreach (tags[index]) begin
+        void'(send_packet(port, tags[index], dest_toward(rng.range(0, NUM_PORTS - 1)), rng.range(0, 3)));
+      end
+    end
+
+    write_register_twice(ADDR_CONTROL, 32'h1, 32'h0, accept_edge, gap);
+    if (last_write.accept_edge != accept_edge + gap || model.packets[target_id].head_rx_edge != hazard_edge + shift) begin
+      bench_fail($sformatf("read-back cut by a clear on input %0d: clear accepted at edge %0d and head sampled at edge %0d, not %0d and %0d",
+                           port, last_write.accept_edge, model.packets[target_id].head_rx_edge, accept_edge + gap,
+                           hazard_edge + shift));
+    end
+    wait_sent(port);
+    wait_cycles(8);
+    write_register(ADDR_CONTROL, 32'h1);
+    quiesce();
+    $display("read-back cut by a clear on input %0d: writes %0d edges apart, head of queue %0d sampled at edge %0d, %0d edges after the clear took effect",
+             port, gap, target, model.packets[target_id].head_rx_edge, model.packets[target_id].head_rx_edge - hazard_edge);
+  endtask
+
   // Both resets low for four edges, the last one even as at power-up, so that s_axi_aclk edges
   // keep their place relative to the end of the reset.
   task automatic reset_both();
@@ -3285,6 +3461,19 @@ module router_tb;
       quiesce();
     end
     check_registers();
+
+    // ROUTE_ENABLE cleared while held heads are read back and new heads arrive
+    for (int port = 0; port < port_count; port++) begin
+      send_gap[port] = 0;
+      send_shuffle[port] = 1'b0;
+      credit_delay[port] = 1;
+    end
+    cleared_during_read_back();
+    check_registers();
+    for (int round = 0; round < 6; round++) begin
+      cleared_read_back_round(rng.range(0, NUM_PORTS - 1), 2 * rng.range(3, 7), rng.range(-1, 1));
+    end
+    check_registers();
   endtask
 
   // AXI REQUESTS THAT MEET
