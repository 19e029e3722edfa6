// Behavioural model of the 512x32 two-port SRAM macro for simulation.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [31:0] memory [512];

  logic       read0;
  logic [8:0] read0_addr;
  logic       read1;
  logic [8:0] read1_addr;

  // PORT 0
  // A write lands in the array at the rising edge. A read is registered
  // there and its data appears after the following falling edge.
  always_ff @(posedge clk0) begin
    read0 <= ~csb0 & web0;
    read0_addr <= addr0;
    if (!csb0 && !web0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0[lane]) begin
          memory[addr0][8*lane +: 8] <= din0[8*lane +: 8];
        end
      end
    end
  end

  always_ff @(negedge clk0) begin
    if (read0) begin
      dout0 <= memory[read0_addr];
    end
  end

  // ONE ADDRESS ON BOTH PORTS
  // The macro does not define a read of the word being written in the same
  // cycle, and the router promises never to ask for one. Only a collision
  // that is certain counts, since the selects are unknown before reset.
  always_ff @(posedge clk0) begin
    assert (!((csb0 === 1'b0) && (web0 === 1'b0) && (csb1 === 1'b0) && (addr0 === addr1)))
      else $error("SRAM %m: address %0d written and read in one cycle", addr0);
  end

  // ONE CLOCK ON BOTH PORTS
  // The router drives both clock pins from its core clock, and the collision check above takes the
  // ports to share their edges. The pins are compared 100 ps after each edge of clk0, clear of the
  // zero-delay clock buffers of a netlist, so a read port on the wrong edge fails here.
  always @(clk0) begin
    #0.1;
    assert (clk1 === clk0)
      else $error("SRAM %m: clk1 is %b while clk0 is %b", clk1, clk0);
  end

  // PORT 1
  always_ff @(posedge clk1) begin
    read1 <= ~csb1;
    read1_addr <= addr1;
  end

  always_ff @(negedge clk1) begin
    if (read1) begin
      dout1 <= memory[read1_addr];
    end
  end

endmodule
