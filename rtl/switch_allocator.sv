// Separable switch allocator: a queue per input, then an input per output.
module switch_allocator
  import router_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,

  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]             eligible,
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0][NUM_PORTS-1:0] queue_port,   // zero while dropping
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]             queue_drop,
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0][QUEUE_BITS-1:0] queue_channel,
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]             queue_release,  // a grant would free the channel

  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]             pick,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]              pick_port,      // [input][output]
  output logic [NUM_PORTS-1:0]                             pick_drop,
  output logic [NUM_PORTS-1:0][QUEUE_BITS-1:0]             pick_channel,
  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]             grant,
  output logic [NUM_PORTS-1:0]                             input_granted,

  output logic [NUM_PORTS-1:0]                             credit_taken,    // per output
  output logic [NUM_PORTS-1:0][QUEUE_BITS-1:0]             credit_channel,
  output logic [NUM_PORTS-1:0]                             release_valid    // per output, on credit_channel
);

  logic [NUM_PORTS-1:0]                 pick_release;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  output_request;   // [output][input]
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  output_grant;     // [output][input]
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  input_wins;       // [input][output]

  // INPUT STAGE
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_input
    round_robin_arbiter #(.WIDTH(NUM_QUEUES)) u_queue_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (eligible[port]),
      .advance (input_granted[port]),
      .grant   (pick[port])
    );

    always_comb begin
      pick_port[port] = '0;
      pick_drop[port] = 1'b0;
      pick_release[port] = 1'b0;
      pick_channel[port] = '0;
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        pick_port[port] = pick_port[port] | (queue_port[port][queue] & {NUM_PORTS{pick[port][queue]}});
        pick_drop[port] = pick_drop[port] | (queue_drop[port][queue] & pick[port][queue]);
        pick_release[port] = pick_release[port] | (queue_release[port][queue] & pick[port][queue]);
        pick_channel[port] = pick_channel[port] | (queue_channel[port][queue] & {QUEUE_BITS{pick[port][queue]}});
      end
    end
  end

  // OUTPUT STAGE
  for (genvar output_port = 0; output_port < NUM_PORTS; output_port++) begin : g_output
    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_request
      assign output_request[output_port][port] = pick_port[port][output_port];
      assign input_wins[port][output_port] = output_grant[output_port][port];
    end

    round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_input_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (output_request[output_port]),
      .advance (1'b1),
      .grant   (output_grant[output_port])
    );

    assign credit_taken[output_port] = output_request[output_port] != '0;

    always_comb begin
      credit_channel[output_port] = '0;
      release_valid[output_port] = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        credit_channel[output_port] = credit_channel[output_port] | (pick_channel[port] & {QUEUE_BITS{output_grant[output_port][port]}});
        release_valid[output_port] = release_valid[output_port] | (pick_release[port] & output_grant[output_port][port]);
      end
    end
  end

  // FINAL SELECT
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_grant
    assign input_granted[port] = (input_wins[port] != '0) | pick_drop[port];
    assign grant[port] = pick[port] & {NUM_QUEUES{input_granted[port]}};
  end

endmodule
