// Four-state reset check: no control output of the router is unknown once both resets have acted.
`timescale 1ns/1ps
module four_state_tb;
  import router_pkg::*;

  localparam real PERIOD_NS = 9.523;
  localparam int IDLE_CYCLES = 200;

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

  int errors = 0;
  bit checking = 1'b0;

  // CLOCKS
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always @(posedge clk) s_axi_aclk <= ~s_axi_aclk;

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

  // CONTROL OUTPUTS
  // Flit, tag and AXI data carry no meaning while their valid is low, so
  // only the valids, credits, readies and responses are held to known values.
  always @(negedge clk) begin
    if (checking) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if ($isunknown(tx_valid[port])) begin
          $error("port %0d: tx_valid unknown at %0t", port, $time);
          errors++;
        end
        if ($isunknown(rx_credit[port])) begin
          $error("port %0d: rx_credit unknown at %0t", port, $time);
          errors++;
        end
        if (tx_valid[port] === 1'b1 && $isunknown(tx_vc[port])) begin
          $error("port %0d: tx_vc unknown with tx_valid at %0t", port, $time);
          errors++;
        end
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        $error("AXI ready or valid unknown at %0t", $time);
        errors++;
      end
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
        $error("AXI write response unknown at %0t", $time);
        errors++;
      end
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) begin
        $error("AXI read data unknown at %0t", $time);
        errors++;
      end
    end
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
        s_axi_awaddr = 'x;
      end
      begin
        @(posedge s_axi_aclk iff s_axi_wready === 1'b1);
        @(negedge s_axi_aclk);
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
      end
    join
    @(posedge s_axi_aclk iff s_axi_bvalid === 1'b1);
    @(negedge s_axi_aclk);
    s_axi_bready = 1'b0;
  endtask

  // AXI READ
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge s_axi_aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    @(posedge s_axi_aclk iff s_axi_arready === 1'b1);
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    @(posedge s_axi_aclk iff s_axi_rvalid === 1'b1);
    data = s_axi_rdata;
    @(negedge s_axi_aclk);
    s_axi_rready = 1'b0;
  endtask

  // ONE PACKET
  // A three-flit packet from link 0 with class 0 to a neighbour across
  // dimension 1, so that it leaves on link 1 with class 1.
  task automatic send_packet();
    logic [FLIT_BITS-1:0] flits [3];
    flits[0] = {18'h2a5a5, 6'd2, 8'h02};
    flits[1] = 32'h1234_5678;
    flits[2] = 32'h9abc_def0;
    for (int index = 0; index < 3; index++) begin
      @(negedge clk);
      rx_valid[0] = 1'b1;
      rx_vc[0] = 4'd0;
      rx_flit[0] = flits[index];
    end
    @(negedge clk);
    rx_valid[0] = 1'b0;
    rx_vc[0] = 'x;
    rx_flit[0] = 'x;
  endtask

  initial begin
    logic [31:0] value;
    int flits_seen;

    // RESET WITH UNKNOWN DATA
    // Data inputs stay unknown whenever their valid is low.
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rx_valid = '0;
    rx_vc = 'x;
    rx_flit = 'x;
    tx_credit = '0;
    s_axi_awaddr = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = 'x;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    repeat (2 * RESET_DELAY + 4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (RESET_DELAY + 2) @(posedge clk);
    checking = 1'b1;

    // IDLE
    repeat (IDLE_CYCLES) @(posedge clk);

    // CONFIGURE AND SEND
    axi_write(12'h000, 32'h0000_0000);
    axi_write(12'h004, 32'h0000_00ff);
    axi_write(12'h008, 32'h0000_0001);
    axi_read(12'h004, value);
    if (value !== 32'h0000_00ff) begin
      $error("DIM_ENABLE read back as %h", value);
      errors++;
    end
    flits_seen = 0;
    fork
      send_packet();
      repeat (40) begin
        @(posedge clk);
        if (tx_valid[1] === 1'b1) begin
          flits_seen++;
        end
      end
    join
    if (flits_seen != 3) begin
      $error("link 1 sent %0d flits of the packet, not 3", flits_seen);
      errors++;
    end

    // RESET OF THE AXI SLAVE ALONE
    @(negedge s_axi_aclk);
    s_axi_aresetn = 1'b0;
    repeat (4) @(posedge s_axi_aclk);
    @(negedge s_axi_aclk);
    s_axi_aresetn = 1'b1;
    repeat (20) @(posedge clk);

    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown control outputs or wrong results", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * 5000);
    $error("watchdog: the check did not finish");
    $finish;
  end

endmodule
