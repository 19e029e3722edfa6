// Inclusive prefix OR in logarithmic depth.
module prefix_or #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] in_bits,
  output logic [WIDTH-1:0] out_bits
);

  localparam int LEVELS = levels_for(WIDTH);

  function automatic int levels_for(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  logic [WIDTH-1:0] level [LEVELS+1];

  assign level[0] = in_bits;

  for (genvar step = 0; step < LEVELS; step++) begin : g_step
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= (1 << step)) begin : g_merge
        assign level[step+1][bit_index] = level[step][bit_index] | level[step][bit_index-(1<<step)];
      end else begin : g_pass
        assign level[step+1][bit_index] = level[step][bit_index];
      end
    end
  end

  assign out_bits = level[LEVELS];

endmodule
