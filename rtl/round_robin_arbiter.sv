// Round-robin arbiter whose priority moves past the last winner.
module round_robin_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0]   above_last;   // requesters after the last winner
  logic [2*WIDTH-1:0] doubled;
  logic [2*WIDTH-1:0] doubled_grant;
  logic [WIDTH-1:0]   grant_prefix;

  // Masked requests sit in the low half, so they win over the wrapped ones.
  assign doubled = {request, request & above_last};

  first_one #(.WIDTH(2*WIDTH)) u_first (
    .request (doubled),
    .grant   (doubled_grant)
  );

  assign grant = doubled_grant[WIDTH-1:0] | doubled_grant[2*WIDTH-1:WIDTH];

  // PRIORITY UPDATE
  prefix_or #(.WIDTH(WIDTH)) u_next (
    .in_bits  (grant),
    .out_bits (grant_prefix)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (advance && (request != '0)) begin
      above_last <= grant_prefix << 1;
    end
  end

endmodule
