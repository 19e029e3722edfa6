// 9x9 crossbar from the read registers to the output registers.
module crossbar
  import router_pkg::*;
(
  input  logic [NUM_PORTS-1:0]                     in_valid,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      in_port,     // [input][output]
  input  logic [NUM_PORTS-1:0][TAG_BITS-1:0]       in_tag,
  input  logic [NUM_PORTS-1:0][FLIT_BITS-1:0]      in_flit,
  output logic [NUM_PORTS-1:0]                     out_valid,
  output logic [NUM_PORTS-1:0][TAG_BITS-1:0]       out_tag,
  output logic [NUM_PORTS-1:0][FLIT_BITS-1:0]      out_flit
);

  // The switch allocator grants each output to one input at most, so the
  // selects of one output are one-hot and an AND-OR is enough.
  for (genvar output_port = 0; output_port < NUM_PORTS; output_port++) begin : g_output
    logic [NUM_PORTS-1:0] select;

    always_comb begin
      out_tag[output_port] = '0;
      out_flit[output_port] = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        select[port] = in_valid[port] && in_port[port][output_port];
        out_tag[output_port] = out_tag[output_port] | (in_tag[port] & {TAG_BITS{select[port]}});
        out_flit[output_port] = out_flit[output_port] | (in_flit[port] & {FLIT_BITS{select[port]}});
      end
    end

    assign out_valid[output_port] = select != '0;
  end

endmodule
