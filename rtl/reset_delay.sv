// Delays the machine-wide reset pin by a fixed number of clk stages for the core.
module reset_delay
  import router_pkg::RESET_DELAY;
(
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n
);

  logic [RESET_DELAY-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[RESET_DELAY-2:0], rst_n};
  end

  assign core_rst_n = stage[RESET_DELAY-1];

endmodule
