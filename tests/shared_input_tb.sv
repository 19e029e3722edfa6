// Two backed-up queues of one input, whose refills can land on full head entries.
`timescale 1ns/1ps
module shared_input_tb;
  import router_pkg::*;

  localparam real PERIOD_NS = 9.523;
  localparam int IN_PORT = 3;
  localparam int OUT_A = 5;
  localparam int OUT_B = LOCAL_PORT;
  localparam logic [NODE_BITS-1:0] NODE = 8'h96;
  localparam int TABLE_CYCLES = 25;
  localparam int CYCLE_LIMIT = 20000;

  logic clk;
  logic s_axi_aclk;
  logic rst_n;
  logic s_axi_aresetn;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [NUM_PORTS-1:0]                rx_valid;
  logic [NUM_PORTS-1:0][TAG_BITS-1:0]  rx_vc;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] rx_flit;
  logic [NUM_PORTS-1:0][NUM_TAGS-1:0]  rx_credit;
  logic [NUM_PORTS-1:0]                tx_valid;
  logic [NUM_PORTS-1:0][TAG_BITS-1:0]  tx_vc;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] tx_flit;
  logic [NUM_PORTS-1:0][NUM_TAGS-1:0]  tx_credit;

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  // CASE
  // Stream 0 feeds queue A and stream 1 queue B.
  int hop_class [2] = '{1, 4};
  int length [2] = '{2, 1};
  int flits_per_queue = 3 * QUEUE_DEPTH;
  bit only_a = 1'b0;                         // queue B's stream left out

  int queue [2];
  int tag [2];
  int out_port [2];
  logic [NODE_BITS-1:0] dest [2];

  // CLOCKS
  // s_axi_aclk rises with every second rising edge of clk.
  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  router dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .link0_rx_valid  (rx_valid[0]), .link0_rx_vc (rx_vc[0]), .link0_rx_flit (rx_flit[0]), .link0_rx_credit (rx_credit[0]),
    .link0_tx_valid  (tx_valid[0]), .link0_tx_vc (tx_vc[0]), .link0_tx_flit (tx_flit[0]), .link0_tx_credit (tx_credit[0]),
    .link1_rx_valid  (rx_valid[1]), .link1_rx_vc (rx_vc[1]), .link1_rx_flit (rx_flit[1]), .link1_rx_credit (rx_credit[1]),
    .link1_tx_valid  (tx_valid[1]), .link1_tx_vc (tx_vc[1]), .link1_tx_flit (tx_flit[1]), .link1_tx_credit (tx_credit[1]),
    .link2_rx_valid  (rx_valid[2]), .link2_rx_vc (rx_vc[2]), .link2_rx_flit (rx_flit[2]), .link2_rx_credit (rx_credit[2]),
    .link2_tx_valid  (tx_valid[2]), .link2_tx_vc (tx_vc[2]), .link2_tx_flit (tx_flit[2]), .link2_tx_credit (tx_credit[2]),
    .link3_rx_valid  (rx_valid[3]), .link3_rx_vc (rx_vc[3]), .link3_rx_flit (rx_flit[3]), .link3_rx_credit (rx_credit[3]),
    .link3_tx_valid  (tx_valid[3]), .link3_tx_vc (tx_vc[3]), .link3_tx_flit (tx_flit[3]), .link3_tx_credit (tx_credit[3]),
    .link4_rx_valid  (rx_valid[4]), .link4_rx_vc (rx_vc[4]), .link4_rx_flit (rx_flit[4]), .link4_rx_credit (rx_credit[4]),
    .link4_tx_valid  (tx_valid[4]), .link4_tx_vc (tx_vc[4]), .link4_tx_flit (tx_flit[4]), .link4_tx_credit (tx_credit[4]),
    .link5_rx_valid  (rx_valid[5]), .link5_rx_vc (rx_vc[5]), .link5_rx_flit (rx_flit[5]), .link5_rx_credit (rx_credit[5]),
    .link5_tx_valid  (tx_valid[5]), .link5_tx_vc (tx_vc[5]), .link5_tx_flit (tx_flit[5]), .link5_tx_credit (tx_credit[5]),
    .link6_rx_valid  (rx_valid[6]), .link6_rx_vc (rx_vc[6]), .link6_rx_flit (rx_flit[6]), .link6_rx_credit (rx_credit[6]),
    .link6_tx_valid  (tx_valid[6]), .link6_tx_vc (tx_vc[6]), .link6_tx_flit (tx_flit[6]), .link6_tx_credit (tx_credit[6]),
    .link7_rx_valid  (rx_valid[7]), .link7_rx_vc (rx_vc[7]), .link7_rx_flit (rx_flit[7]), .link7_rx_credit (rx_credit[7]),
    .link7_tx_valid  (tx_valid[7]), .link7_tx_vc (tx_vc[7]), .link7_tx_flit (tx_flit[7]), .link7_tx_credit (tx_credit[7]),
    .local_rx_valid  (rx_valid[8]), .local_rx_vc (rx_vc[8]), .local_rx_flit (rx_flit[8]), .local_rx_credit (rx_credit[8]),
    .local_tx_valid  (tx_valid[8]), .local_tx_vc (tx_vc[8]), .local_tx_flit (tx_flit[8]), .local_tx_credit (tx_credit[8]),
    .s_axi_aclk      (s_axi_aclk),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready)
  );

  // PROBES INTO THE INPUT'S QUEUE CONTROL
  logic                                  input_granted;
  logic                                  refill_issue;
  logic [SLOT_BITS-1:0]                  landing_slot;
  logic [NUM_QUEUES-1:0]                 ask;
  logic [NUM_QUEUES-1:0]                 granted;
  logic [NUM_QUEUES-1:0]                 issued;
  logic [NUM_QUEUES-1:0][SLOT_BITS-1:0]  issue_slot;
  logic [NUM_QUEUES-1:0]                 landing;
  logic [NUM_QUEUES-1:0]                 loaded;
  logic [NUM_QUEUES-1:0]                 dropped;
  logic [NUM_QUEUES-1:0]                 right_slot;
  logic [NUM_QUEUES-1:0]                 served;
  logic [NUM_QUEUES-1:0]                 owner;
  logic [NUM_QUEUES-1:0][1:0]            valid_entries;
  logic [NUM_QUEUES-1:0][COUNT_BITS-1:0] occupancy;

  assign input_granted = dut.g_port[IN_PORT].u_queue_control.input_granted;
  assign refill_issue = dut.g_port[IN_PORT].u_queue_control.refill_issue;
  assign landing_slot = dut.g_port[IN_PORT].u_queue_control.refill_slot;

  for (genvar index = 0; index < NUM_QUEUES; index++) begin : g_probe
    assign ask[index] = dut.g_port[IN_PORT].u_queue_control.vc_request[index];
    assign granted[index] = dut.g_port[IN_PORT].u_queue_control.grant[index];
    assign issued[index] = refill_issue && dut.g_port[IN_PORT].u_queue_control.refill_choice[index];
    assign issue_slot[index] = dut.g_port[IN_PORT].u_queue_control.g_queue[index].fetch_pointer;
    assign landing[index] = dut.g_port[IN_PORT].u_queue_control.g_queue[index].landing;
    assign loaded[index] = dut.g_port[IN_PORT].u_queue_control.g_queue[index].refilled;
    assign dropped[index] = dut.g_port[IN_PORT].u_queue_control.g_queue[index].landing_drop;
    assign right_slot[index] = landing_slot == dut.g_port[IN_PORT].u_queue_control.g_queue[index].scan_pointer;
    assign served[index] = dut.g_port[IN_PORT].u_queue_control.g_queue[index].served;
    assign owner[index] = dut.g_port[IN_PORT].u_queue_control.g_queue[index].owner;
    assign valid_entries[index] = 2'($countones(dut.g_port[IN_PORT].u_queue_control.g_queue[index].entry_valid));
    assign occupancy[index] = dut.g_port[IN_PORT].u_queue_control.g_queue[index].occupancy;
  end

  // AXI WRITE
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge s_axi_aclk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    fork
      begin
        @(posedge s_axi_aclk iff s_axi_awready === 1'b1);
        @(negedge s_axi_aclk);
        s_axi_awvalid = 1'b0;
      end
      begin
        @(posedge s_axi_aclk iff s_axi_wready === 1'b1);
        @(negedge s_axi_aclk);
        s_axi_wvalid = 1'b0;
      end
    join
    @(posedge s_axi_aclk iff s_axi_bvalid === 1'b1);
    if (s_axi_bresp !== 2'b00) begin
      $fatal(1, "write to %03h answered %b", address, s_axi_bresp);
    end
    @(negedge s_axi_aclk);
    s_axi_bready = 1'b0;
  endtask

  // SENDER ON INPUT 3
  // The streams take turns while both hold a credit, as in the top-level
  // testbench, so that the flits arrive in the same order.
  bit sending = 1'b0;
  int credits [2];
  int flits_left [2];
  int flit_index [2];
  int packet [2];
  int last_stream = 1;

  function automatic logic [FLIT_BITS-1:0] next_flit(int stream);
    if (flit_index[stream] == 0) begin
      return {18'(packet[stream]), BODY_BITS'(length[stream] - 1), dest[stream]};
    end
    return {16'(packet[stream]), 16'(flit_index[stream])};
  endfunction

  always @(posedge clk) begin : sender
    int stream;
    if (sending) begin
      for (int index = 0; index < 2; index++) begin
        if (rx_credit[IN_PORT][tag[index]] === 1'b1) begin
          credits[index]++;
        end
      end
      stream = -1;
      for (int offset = 1; offset <= 2; offset++) begin
        if (stream < 0 && flits_left[(last_stream + offset) % 2] > 0 && credits[(last_stream + offset) % 2] > 0) begin
          stream = (last_stream + offset) % 2;
        end
      end
      if (stream < 0) begin
        rx_valid[IN_PORT] <= 1'b0;
      end else begin
        rx_valid[IN_PORT] <= 1'b1;
        rx_vc[IN_PORT] <= TAG_BITS'(tag[stream]);
        rx_flit[IN_PORT] <= next_flit(stream);
        credits[stream]--;
        flits_left[stream]--;
        last_stream = stream;
        if (flit_index[stream] == length[stream] - 1) begin
          flit_index[stream] = 0;
          packet[stream]++;
        end else begin
          flit_index[stream]++;
        end
      end
    end
  end

  // RECEIVERS
  // Every flit's credit comes back in the next cycle.
  int delivered [NUM_PORTS];

  always @(posedge clk) begin : receivers
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (tx_valid[port] === 1'b1) begin
        tx_credit[port] <= NUM_TAGS'(1) << tx_vc[port];
        delivered[port]++;
      end else begin
        tx_credit[port] <= '0;
      end
    end
  end

  // OBSERVER
  // Cycle 0 is the first cycle with routing enabled, in which both front
  // heads ask for VC allocation. Each cycle is sampled at the falling edge.
  bit observing = 1'b0;
  int now = 0;
  int window_first = -1;
  int window_last = -1;
  int grant_of [$];                          // per cycle: 0 for A, 1 for B, -1 for none
  int drops [2][$];                          // served, right slot, three valid entries
  int wrong_drops [2][$];

  function automatic string landing_text(int index);
    if (!landing[queue[index]]) begin
      return "-";
    end
    return $sformatf("%0d %s", landing_slot, loaded[queue[index]] ? "load" : "drop");
  endfunction

  function automatic string issue_text(int index);
    return issued[queue[index]] ? $sformatf("%0d", issue_slot[queue[index]]) : "-";
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  function automatic void table_row();
    string line;
    line = $sformatf("%5d  %s", now, pad(granted[queue[0]] ? "A" : granted[queue[1]] ? "B" : "-", 5));
    for (int index = 0; index < 2; index++) begin
      line = {line, $sformatf("  %s%s%s%5d %3d", pad(ask[queue[index]] ? "yes" : "-", 4), pad(issue_text(index), 6),
                              pad(landing_text(index), 8), valid_entries[queue[index]], owner[queue[index]])};
    end
    $display("%s", line);
  endfunction

  always @(negedge clk) begin : observer
    if (!observing && dut.route_enable === 1'b1) begin
      observing = 1'b1;
      $display("cycle  grant  A: ask issue land    valid own  B: ask issue land    valid own");
    end
    if (observing) begin
      if (now < TABLE_CYCLES) begin
        table_row();
      end
      grant_of.push_back(granted[queue[0]] ? 0 : granted[queue[1]] ? 1 : -1);
      if (window_first < 0 && input_granted) begin
        window_first = now;
      end
      if (window_first >= 0 && occupancy[queue[0]] != '0 && occupancy[queue[1]] != '0) begin
        window_last = now;
      end
      for (int index = 0; index < 2; index++) begin
        if (dropped[queue[index]] && !right_slot[queue[index]]) begin
          wrong_drops[index].push_back(now);
        end else if (dropped[queue[index]] && served[queue[index]] && valid_entries[queue[index]] == 2'd3) begin
          drops[index].push_back(now);
        end else if (dropped[queue[index]]) begin
          $display("cycle %0d: refill of queue %s dropped with %0d valid entries", now, index == 0 ? "A" : "B",
                   valid_entries[queue[index]]);
        end
      end
      now++;
    end
  end

  // RESULT
  function automatic string cycle_list(int cycles [$], bit in_window);
    string text;
    text = "";
    foreach (cycles[index]) begin
      if ((cycles[index] >= window_first && cycles[index] <= window_last) == in_window) begin
        text = {text, text == "" ? "" : " ", $sformatf("%0d", cycles[index])};
      end
    end
    return {"[", text, "]"};
  endfunction

  function automatic int count_in_window(int cycles [$]);
    int count;
    count = 0;
    foreach (cycles[index]) begin
      count += cycles[index] >= window_first && cycles[index] <= window_last;
    end
    return count;
  endfunction

  task automatic report();
    int cycles;
    int grants;
    int errors;
    int run_first;
    int best_first;
    int best_last;
    int period;
    string pattern;
    errors = 0;
    cycles = 0;
    grants = 0;
    if (window_first >= 0 && window_last >= window_first) begin
      cycles = window_last - window_first + 1;
      for (int index = window_first; index <= window_last; index++) begin
        grants += grant_of[index] >= 0;
      end
    end

    // longest stretch of repeating grants, one packet of each queue per period
    period = length[0] + length[1];
    best_first = 0;
    best_last = -1;
    run_first = window_first;
    for (int index = window_first; index >= 0 && index + period <= window_last; index++) begin
      if (grant_of[index] != grant_of[index + period]) begin
        run_first = index + 1;
      end else if (index + period - run_first > best_last - best_first) begin
        best_first = run_first;
        best_last = index + period;
      end
    end
    pattern = "";
    for (int index = best_first; index < best_first + period && best_last >= 0; index++) begin
      pattern = {pattern, grant_of[index] == 0 ? " A" : grant_of[index] == 1 ? " B" : " -"};
    end

    if (cycles > 0) begin
      $display("window: cycles %0d to %0d, in which both queues hold flits", window_first, window_last);
    end
    if (best_last >= 0) begin
      $display("grants repeat every %0d cycles from cycle %0d to %0d:%s", period, best_first, best_last, pattern);
    end
    if (drops[0].size() + drops[1].size() > count_in_window(drops[0]) + count_in_window(drops[1])) begin
      $display("dropped on three valid entries outside the window: A %s, B %s", cycle_list(drops[0], 1'b0),
               cycle_list(drops[1], 1'b0));
    end
    if (wrong_drops[0].size() + wrong_drops[1].size() > 0) begin
      $display("dropped on a wrong guess in the window: A %s, B %s; outside it: A %s, B %s",
               cycle_list(wrong_drops[0], 1'b1), cycle_list(wrong_drops[1], 1'b1), cycle_list(wrong_drops[0], 1'b0),
               cycle_list(wrong_drops[1], 1'b0));
    end
    $display("SHARED-INPUT cycles %0d grants %0d rate %.3f drops_A %s drops_B %s", cycles, grants,
             cycles > 0 ? real'(grants) / real'(cycles) : 0.0, cycle_list(drops[0], 1'b1), cycle_list(drops[1], 1'b1));

    if (cycles == 0) begin
      $error("no cycle in which both queues hold flits");
      errors++;
    end
    if (grants != cycles) begin
      $error("the input is granted in %0d of the window's %0d cycles", grants, cycles);
      errors++;
    end
    if (count_in_window(drops[0]) + count_in_window(drops[1]) == 0) begin
      $error("no refill of a served queue is dropped on three valid entries in the window");
      errors++;
    end
    if (count_in_window(wrong_drops[0]) + count_in_window(wrong_drops[1]) > 0) begin
      $error("refills dropped on a wrong guess in the window");
      errors++;
    end
    for (int index = 0; index < 2; index++) begin
      if (delivered[out_port[index]] != (index == 1 && only_a ? 0 : flits_per_queue)) begin
        $error("output %0d sent %0d flits, not %0d", out_port[index], delivered[out_port[index]], flits_per_queue);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SHARED-INPUT PASS");
    end else begin
      $display("SHARED-INPUT FAIL, failed checks: %0d", errors);
    end
  endtask

  initial begin
    void'($value$plusargs("class_a=%d", hop_class[0]));
    void'($value$plusargs("class_b=%d", hop_class[1]));
    void'($value$plusargs("length_a=%d", length[0]));
    void'($value$plusargs("length_b=%d", length[1]));
    void'($value$plusargs("flits=%d", flits_per_queue));
    only_a = $test$plusargs("only_a");
    out_port[0] = OUT_A;
    out_port[1] = OUT_B;
    dest[0] = NODE ^ (NODE_BITS'(1) << OUT_A);
    dest[1] = NODE;
    for (int index = 0; index < 2; index++) begin
      queue[index] = int'(channel_of(CLASS_BITS'(hop_class[index]), 1'b0));
      tag[index] = int'(tag_of_queue(QUEUE_BITS'(queue[index])));
      credits[index] = QUEUE_DEPTH;
      flits_left[index] = flits_per_queue;
      flit_index[index] = 0;
      packet[index] = 0;
      if (flits_per_queue % length[index] != 0) begin
        $fatal(1, "%0d flits do not make whole packets of %0d", flits_per_queue, length[index]);
      end
    end
    if (only_a) begin
      flits_left[1] = 0;
    end
    $display("input %0d: queue A class %0d, %0d-flit packets to output %0d; queue B class %0d, %0d-flit packets to output %0d%s; %0d flits each",
             IN_PORT, hop_class[0], length[0], OUT_A, hop_class[1], length[1], OUT_B, only_a ? " (left out)" : "",
             flits_per_queue);

    // RESET
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rx_valid = '0;
    rx_vc = '0;
    rx_flit = '0;
    tx_credit = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      delivered[port] = 0;
    end
    repeat (2 * RESET_DELAY + 4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (RESET_DELAY + 4) @(posedge clk);

    // CONFIGURATION, ROUTING STILL OFF
    axi_write(12'h000, {24'h0, NODE});
    axi_write(12'h004, 32'h0000_00ff);

    // BACKLOG
    // The sender fills both queues until it runs out of credits.
    @(negedge clk);
    sending = 1'b1;
    while ((flits_left[0] > 0 && credits[0] > 0) || (flits_left[1] > 0 && credits[1] > 0)) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);

    // ROUTING ON
    axi_write(12'h008, 32'h0000_0001);
    while (delivered[OUT_A] + delivered[OUT_B] < (only_a ? 1 : 2) * flits_per_queue && now < CYCLE_LIMIT) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    report();
    $finish;
  end

  initial begin
    #(PERIOD_NS * (CYCLE_LIMIT + 2000));
    $fatal(1, "watchdog: the run did not finish");
  end

endmodule
