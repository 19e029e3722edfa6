// Scan shift check: every chain of the stitched netlist returns its scan input delayed by exactly its length.
`timescale 1ns/1ps
module scan_shift_tb;
  import router_pkg::*;

  localparam real PERIOD_NS = 40.0;
  localparam int MARGIN = 256;      // bits compared beyond the longest chain
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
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

  // CLOCKS
  // Both clocks run at the shift period and in phase.
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) s_axi_aclk = ~s_axi_aclk;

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

  // CHAIN REPORT
  // One line a chain, as the stitching writes it: index, clock, flops.
  string chain_clock [SCAN_CHAINS];
  int expected [SCAN_CHAINS];
  int measured [SCAN_CHAINS];
  int errors = 0;

  function automatic void read_report(string path);
    int file;
    string line;
    int index;
    string clock;
    int length;
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open the chain report %s", path);
      errors++;
      return;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %d flops", index, clock, length) != 3) begin
        $error("unparsed line in the chain report: %s", line);
        errors++;
      end else if (index < 0 || index >= SCAN_CHAINS || expected[index] != 0 || length <= 0) begin
        $error("chain %0d listed twice, out of range or empty in the chain report", index);
        errors++;
      end else begin
        expected[index] = length;
        chain_clock[index] = clock;
      end
    end
    $fclose(file);
  endfunction

  // PATTERN
  // A 32-bit Galois LFSR for each chain, seeded from the chain's index, so
  // that a chain that returns another chain's bits matches at no delay.
  logic [31:0] lfsr [SCAN_CHAINS];

  function automatic logic [31:0] step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  logic [SCAN_CHAINS-1:0] sent [MAX_CYCLES];
  logic [SCAN_CHAINS-1:0] seen [MAX_CYCLES];

  // DELAY
  // The smallest delay at which the output repeats the input over every
  // sample from the delay on; -1 when there is none.
  function automatic int delay_of(int chain, int cycles);
    for (int delay = 1; delay <= cycles - MARGIN; delay++) begin
      bit same = 1'b1;
      for (int cycle = delay; cycle < cycles && same; cycle++) begin
        same = (seen[cycle][chain] === sent[cycle - delay][chain]);
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    string report;
    int cycles;
    int longest;
    int total;
    int netlist_flops;
    int unknown;

    // SETTINGS
    if (!$value$plusargs("chains=%s", report)) begin
      $error("no chain report given (+chains=FILE)");
      $finish;
    end
    foreach (expected[chain]) begin
      expected[chain] = 0;
    end
    read_report(report);
    longest = 0;
    total = 0;
    foreach (expected[chain]) begin
      if (expected[chain] == 0) begin
        $error("chain %0d is missing from the chain report", chain);
        errors++;
      end
      longest = (expected[chain] > longest) ? expected[chain] : longest;
      total += expected[chain];
    end

    // A flop that no chain lists would still shift its own output and pass
    // unseen, so the report must account for every scan flop of the netlist.
    if (!$value$plusargs("scan_flops=%d", netlist_flops)) begin
      $error("no scan flop count given (+scan_flops=N)");
      errors++;
    end else if (netlist_flops != total) begin
      $error("the netlist has %0d scan flops, the chain report lists %0d", netlist_flops, total);
      errors++;
    end
    cycles = longest + MARGIN;
    if (errors != 0 || cycles > MAX_CYCLES) begin
      $error("SCAN-SHIFT FAIL: chain report %s unusable", report);
      $finish;
    end

    // SHIFT MODE
    // Both resets are held asserted. Every flop is synchronous, so a reset
    // acts only through the D path, which scan_en bypasses.
    // The SRAMs' controls follow the shifting flops, so the model's check of
    // one address on both ports would fire on random data: it is turned off.
    $assertoff(0, dut);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b1;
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
    foreach (lfsr[chain]) begin
      lfsr[chain] = 32'h1ace_0001 ^ ((chain + 1) * 32'h9e37_79b9);
    end

    // SHIFT
    // Sample each output on the falling edge, then drive the next input bit.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      foreach (lfsr[chain]) begin
        sent[cycle][chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
      scan_in = sent[cycle];
    end

    // RESULTS
    $display("chain  expected  measured  unknown  result  clock");
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      unknown = 0;
      for (int cycle = expected[chain]; cycle < cycles; cycle++) begin
        unknown += $isunknown(seen[cycle][chain]);
      end
      measured[chain] = delay_of(chain, cycles);
      $display("%5d  %8d  %8d  %7d  %6s  %0s", chain, expected[chain], measured[chain], unknown,
               (measured[chain] == expected[chain] && unknown == 0) ? "pass" : "FAIL", chain_clock[chain]);
      if (measured[chain] != expected[chain] || unknown != 0) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN-SHIFT PASS: %0d chains, %0d scan flops, %0d shift cycles", SCAN_CHAINS, total, cycles);
    end else begin
      $error("SCAN-SHIFT FAIL: %0d of %0d chains do not shift to their length", errors, SCAN_CHAINS);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * (MAX_CYCLES + 100));
    $error("SCAN-SHIFT FAIL: watchdog, the shift did not finish");
    $finish;
  end

endmodule
