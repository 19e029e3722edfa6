// AXI4-Lite slave that passes one write and one read at a time to the register file.
module axi_slave
  import router_pkg::RESET_DELAY;
(
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,         // bits 1:0 unused, lanes follow wstrb
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,         // bits 1:0 unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        rst_n,
  input  logic        core_rst_n,

  output logic        wr_request,
  output logic [11:2] wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strb,
  input  logic        wr_done,
  input  logic        wr_error,
  output logic        rd_request,
  output logic [11:2] rd_addr,
  input  logic        rd_done,
  input  logic [31:0] rd_data,
  input  logic        rd_error
);

  // Samples of rst_n at earlier s_axi_aclk edges. Two samples cover the four
  // clk stages of the reset delay, so the readies stay low until the core
  // has left reset even for a one-cycle pulse that core_rst_n alone would hide.
  localparam int HISTORY = (RESET_DELAY + 1) / 2;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic [HISTORY-1:0] rst_history;
  logic               accepting;

  logic aw_held;
  logic w_held;
  logic ar_held;

  logic aw_fire;
  logic w_fire;
  logic ar_fire;

  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic wr_start;
  logic rd_start;
  logic wr_finish;
  logic rd_finish;
  logic wr_request_next;
  logic rd_request_next;
  logic bvalid_next;
  logic rvalid_next;

  // RESET HISTORY
  always_ff @(posedge s_axi_aclk) begin
    rst_history <= HISTORY'({rst_history, rst_n});
  end

  assign accepting = s_axi_aresetn & rst_n & core_rst_n & (&rst_history);

  // WRITE CHANNELS
  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire = s_axi_wvalid & s_axi_wready;
  assign wr_finish = wr_request & wr_done;

  // A new request waits for the previous acknowledge to fall, so the
  // register file never takes one transfer twice.
  always_comb begin
    aw_held_next = aw_held | aw_fire;
    w_held_next = w_held | w_fire;
    wr_start = aw_held_next & w_held_next & ~wr_request & ~wr_done;
    if (wr_start) begin
      aw_held_next = 1'b0;
      w_held_next = 1'b0;
    end

    wr_request_next = (wr_request & ~wr_done) | wr_start;
    bvalid_next = wr_finish | (s_axi_bvalid & ~s_axi_bready);
  end

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      wr_request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      wr_request <= wr_request_next;
      s_axi_bvalid <= bvalid_next;
      if (wr_finish) begin
        s_axi_bresp <= wr_error ? SLVERR : OKAY;
      end
      s_axi_awready <= accepting & ~aw_held_next & ~wr_request_next & ~bvalid_next;
      s_axi_wready <= accepting & ~w_held_next & ~wr_request_next & ~bvalid_next;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (aw_fire) begin
      wr_addr <= s_axi_awaddr[11:2];
    end
    if (w_fire) begin
      wr_data <= s_axi_wdata;
      wr_strb <= s_axi_wstrb;
    end
  end

  // READ CHANNELS
  assign ar_fire = s_axi_arvalid & s_axi_arready;
  assign rd_finish = rd_request & rd_done;

  always_comb begin
    ar_held_next = ar_held | ar_fire;
    rd_start = ar_held_next & ~rd_request & ~rd_done;
    if (rd_start) begin
      ar_held_next = 1'b0;
    end

    rd_request_next = (rd_request & ~rd_done) | rd_start;
    rvalid_next = rd_finish | (s_axi_rvalid & ~s_axi_rready);
  end

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      ar_held <= 1'b0;
      rd_request <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_arready <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
      rd_request <= rd_request_next;
      s_axi_rvalid <= rvalid_next;
      if (rd_finish) begin
        s_axi_rresp <= rd_error ? SLVERR : OKAY;
      end
      s_axi_arready <= accepting & ~ar_held_next & ~rd_request_next & ~rvalid_next;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (ar_fire) begin
      rd_addr <= s_axi_araddr[11:2];
    end
    if (rd_finish) begin
      s_axi_rdata <= rd_data;
    end
  end

endmodule
