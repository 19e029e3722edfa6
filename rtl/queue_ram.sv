// Queue storage of one input: the 512x32 SRAM macro, written on port 0 and read on port 1.
module queue_ram
  import router_pkg::*;
(
  input  logic                    clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [FLIT_BITS-1:0]    write_data,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [FLIT_BITS-1:0]    read_data
);

  logic [FLIT_BITS-1:0] unused_port0_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
