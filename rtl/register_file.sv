// Configuration registers and per-port event counters, written and read from the AXI slave.
module register_file
  import router_pkg::NUM_PORTS;
  import router_pkg::VCS_PER_CLASS;
  import router_pkg::QUEUE_DEPTH;
(
  input  logic                 clk,
  input  logic                 core_rst_n,

  input  logic                 wr_request,
  input  logic [11:2]          wr_addr,
  input  logic [31:0]          wr_data,
  input  logic [3:0]           wr_strb,
  output logic                 wr_done,
  output logic                 wr_error,
  input  logic                 rd_request,
  input  logic [11:2]          rd_addr,
  output logic                 rd_done,
  output logic [31:0]          rd_data,
  output logic                 rd_error,

  input  logic [NUM_PORTS-1:0] rx_flit,
  input  logic [NUM_PORTS-1:0] tx_flit,
  input  logic [NUM_PORTS-1:0] dropped,
  input  logic [NUM_PORTS-1:0] error,

  output logic [7:0]           node_id,
  output logic [7:0]           dim_enable,
  output logic                 route_enable
);

  localparam int GROUPS = 4;

  localparam logic [1:0] NODE_ID_INDEX = 2'd0;
  localparam logic [1:0] DIM_ENABLE_INDEX = 2'd1;
  localparam logic [1:0] CONTROL_INDEX = 2'd2;
  localparam logic [1:0] PARAMS_INDEX = 2'd3;

  localparam logic [31:0] PARAMS_VALUE = {16'd0, 8'(QUEUE_DEPTH), 4'd0, 4'(VCS_PER_CLASS)};

  logic [31:0]          counter [GROUPS][NUM_PORTS];
  logic [NUM_PORTS-1:0] count_event [GROUPS];

  logic        wr_apply;
  logic        wr_config;
  logic        wr_counter;
  logic [1:0]  wr_group;
  logic [3:0]  wr_port;

  logic        rd_capture;
  logic        rd_config;
  logic        rd_counter;
  logic [1:0]  rd_group;
  logic [3:0]  rd_port;
  logic [31:0] read_value;

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++) begin
      merged[8*lane +: 8] = strobe[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
    end
    return merged;
  endfunction

  // ADDRESS DECODE
  // Words 0x000 to 0x00C hold the configuration, 0x100 to 0x1FF the counters
  // in four groups of sixteen words, of which the first NUM_PORTS are used.
  assign wr_config = (wr_addr[11:4] == 8'h00);
  assign wr_group = wr_addr[7:6];
  assign wr_port = wr_addr[5:2];
  assign wr_counter = (wr_addr[11:8] == 4'h1) & (wr_port < 4'(NUM_PORTS));

  assign rd_config = (rd_addr[11:4] == 8'h00);
  assign rd_group = rd_addr[7:6];
  assign rd_port = rd_addr[5:2];
  assign rd_counter = (rd_addr[11:8] == 4'h1) & (rd_port < 4'(NUM_PORTS));

  // REQUEST HANDSHAKES
  // A request is taken at the first clk edge outside reset at which it is
  // high and not yet acknowledged. The acknowledge falls when the request
  // does, so each transfer is applied once whatever the clock phase.
  assign wr_apply = core_rst_n & wr_request & ~wr_done;
  assign rd_capture = core_rst_n & rd_request & ~rd_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wr_done <= 1'b0;
      rd_done <= 1'b0;
    end else begin
      wr_done <= wr_request;
      rd_done <= rd_request;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_apply) begin
      wr_error <= ~(wr_config | wr_counter);
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      node_id <= 8'h00;
      dim_enable <= 8'hFF;
      route_enable <= 1'b0;
    end else if (wr_apply & wr_config & wr_strb[0]) begin
      case (wr_addr[3:2])
        NODE_ID_INDEX: node_id <= wr_data[7:0];
        DIM_ENABLE_INDEX: dim_enable <= wr_data[7:0];
        CONTROL_INDEX: route_enable <= wr_data[0];
        default: ;
      endcase
    end
  end

  // EVENT COUNTERS
  // A write to a counter in the same cycle as its event wins, and the event is lost.
  assign count_event[0] = rx_flit;
  assign count_event[1] = tx_flit;
  assign count_event[2] = dropped;
  assign count_event[3] = error;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_port
      logic written;

      assign written = wr_apply & wr_counter & (wr_group == 2'(group)) & (wr_port == 4'(port));

      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          counter[group][port] <= 32'd0;
        end else if (written) begin
          counter[group][port] <= merge_bytes(counter[group][port], wr_data, wr_strb);
        end else if (count_event[group][port]) begin
          counter[group][port] <= counter[group][port] + 32'd1;
        end
      end
    end
  end

  // READ PATH
  always_comb begin
    read_value = 32'd0;
    if (rd_config) begin
      case (rd_addr[3:2])
        NODE_ID_INDEX: read_value = {24'd0, node_id};
        DIM_ENABLE_INDEX: read_value = {24'd0, dim_enable};
        CONTROL_INDEX: read_value = {31'd0, route_enable};
        PARAMS_INDEX: read_value = PARAMS_VALUE;
        default: ;
      endcase
    end else if (rd_counter) begin
      read_value = counter[rd_group][rd_port];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_capture) begin
      rd_data <= read_value;
      rd_error <= ~(rd_config | rd_counter);
    end
  end

endmodule
