// Fixed-priority select of the lowest set bit.
module first_one #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] lower_or_equal;

  prefix_or #(.WIDTH(WIDTH)) u_prefix (
    .in_bits  (request),
    .out_bits (lower_or_equal)
  );

  assign grant = request & ~(lower_or_equal << 1);

endmodule
