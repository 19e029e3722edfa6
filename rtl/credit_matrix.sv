// Credit counters of every downstream queue, one per output and channel.
module credit_matrix
  import router_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [NUM_PORTS-1:0][NUM_TAGS-1:0]     credit_return,    // registered credit pins
  input  logic [NUM_PORTS-1:0]                   credit_taken,
  input  logic [NUM_PORTS-1:0][QUEUE_BITS-1:0]   credit_channel,

  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]   credit_ok_sent,   // a credit is left after one more flit
  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]   credit_ok_idle    // a credit is left next cycle
);

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    for (genvar channel = 0; channel < NUM_QUEUES; channel++) begin : g_channel
      localparam logic [QUEUE_BITS-1:0] CHANNEL = QUEUE_BITS'(channel);
      localparam logic [TAG_BITS-1:0]   TAG = tag_of_queue(CHANNEL);

      logic [COUNT_BITS-1:0] count;
      logic                  nonzero;        // count above 0
      logic                  two_or_more;    // count above 1
      logic                  returned;
      logic                  taken;

      assign returned = credit_return[port][TAG];
      assign taken = credit_taken[port] && (credit_channel[port] == CHANNEL);

      // The flags are kept as registers beside the count, so that the VC
      // allocator and the eligibility of the owner see them without a compare.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count <= COUNT_BITS'(QUEUE_DEPTH);
          nonzero <= 1'b1;
          two_or_more <= 1'b1;
        end else begin
          if (taken && !returned) begin
            count <= count - COUNT_BITS'(1);
            nonzero <= two_or_more;
            two_or_more <= count > COUNT_BITS'(2);
          end else if (returned && !taken) begin
            count <= count + COUNT_BITS'(1);
            nonzero <= 1'b1;
            two_or_more <= nonzero;
          end
        end
      end

      assign credit_ok_sent[port][channel] = two_or_more || (nonzero && returned);
      assign credit_ok_idle[port][channel] = nonzero || returned;
    end
  end

endmodule
