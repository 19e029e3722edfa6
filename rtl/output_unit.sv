// Transmit side of one port: output register and credit receive register.
module output_unit
  import router_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  out_valid,
  input  logic [TAG_BITS-1:0]   out_tag,
  input  logic [FLIT_BITS-1:0]  out_flit,

  output logic                  tx_valid,
  output logic [TAG_BITS-1:0]   tx_vc,
  output logic [FLIT_BITS-1:0]  tx_flit,
  input  logic [NUM_TAGS-1:0]   tx_credit,

  output logic [NUM_TAGS-1:0]   credit_return,
  output logic                  tx_event
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      credit_return <= '0;
    end else begin
      tx_valid <= out_valid;
      credit_return <= tx_credit;
    end
  end

  always_ff @(posedge clk) begin
    tx_vc <= out_tag;
    tx_flit <= out_flit;
  end

  assign tx_event = tx_valid;

endmodule
