// Receive side of one port: input register, queue writes, head entries, read register and credit return.
module input_unit
  import router_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,
  input  logic [NODE_BITS-1:0]                node_id,
  input  logic [NUM_LINKS-1:0]                dim_enable,

  // RECEIVE PINS
  input  logic                                rx_valid,
  input  logic [TAG_BITS-1:0]                 rx_vc,
  input  logic [FLIT_BITS-1:0]                rx_flit,
  output logic [NUM_TAGS-1:0]                 rx_credit,

  // QUEUE WRITES
  output logic                                write_valid,
  output logic [QUEUE_BITS-1:0]               write_queue,
  output logic                                head_waiting,
  input  logic [NUM_QUEUES-1:0]               has_space,
  input  logic [NUM_QUEUES-1:0]               can_capture,
  input  logic [NUM_QUEUES-1:0]               capture_slot,

  // HEAD ENTRY LOADS, CAPTURED AND READ BACK FROM THE SRAM
  output logic                                capture_valid,
  output logic [NUM_LINKS-1:0]                capture_mask,
  output logic                                capture_eject,
  output logic [BODY_BITS-1:0]                capture_body,
  output logic                                refill_valid,
  output logic [QUEUE_BITS-1:0]               refill_queue,
  output logic [NUM_LINKS-1:0]                refill_mask,
  output logic                                refill_eject,
  output logic [BODY_BITS-1:0]                refill_body,

  // READ PORT AND SEND STAGE
  input  logic                                read_enable,
  input  logic [ADDRESS_BITS-1:0]             read_address,
  input  logic                                send_valid,
  input  logic                                send_head,
  input  logic [QUEUE_BITS-1:0]               send_queue,
  input  logic                                send_slot,
  input  logic                                send_drop,
  input  logic [NUM_PORTS-1:0]                send_port,
  input  logic [TAG_BITS-1:0]                 send_tag,
  input  logic                                refill_land,
  input  logic [QUEUE_BITS-1:0]               refill_land_queue,

  // READ REGISTER TO THE CROSSBAR
  output logic                                flit_valid,
  output logic [NUM_PORTS-1:0]                flit_port,
  output logic [TAG_BITS-1:0]                 flit_tag,
  output logic [FLIT_BITS-1:0]                flit_data,

  // EVENTS
  output logic                                rx_event,
  output logic                                drop_event,
  output logic                                error_event
);

  localparam bit IS_LINK = PORT != LOCAL_PORT;

  // INPUT REGISTER
  logic                  in_valid;
  logic [TAG_BITS-1:0]   in_tag;
  logic [FLIT_BITS-1:0]  in_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_tag <= rx_vc;
    in_flit <= rx_flit;
  end

  // WRITE SIDE
  logic [NUM_QUEUES-1:0][SLOT_BITS-1:0] write_pointer;
  logic [NUM_QUEUES-1:0][BODY_BITS-1:0] write_left;     // body flits still to come on the write side
  logic [QUEUE_BITS-1:0]                queue;
  logic                                 legal_tag;
  logic                                 accept;
  logic                                 is_head;
  logic                                 capture;
  logic [SLOT_BITS-1:0]                 pointer_next;
  logic [BODY_BITS-1:0]                 left_next;

  assign queue = queue_of_tag(in_tag);
  assign legal_tag = (VCS_PER_CLASS == 2) || !in_tag[0];
  assign accept = in_valid && legal_tag && has_space[queue];
  assign is_head = write_left[queue] == '0;

  // One queue is written per cycle, so its next pointer and count are made once.
  assign pointer_next = write_pointer[queue] + SLOT_BITS'(1);
  assign left_next = is_head ? in_flit[13:8] : write_left[queue] - BODY_BITS'(1);

  for (genvar index = 0; index < NUM_QUEUES; index++) begin : g_queue
    logic [SLOT_BITS-1:0]  pointer;
    logic [BODY_BITS-1:0]  left;
    logic                  written;

    assign written = accept && (queue == QUEUE_BITS'(index));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= '0;
        left <= '0;
      end else if (written) begin
        pointer <= pointer_next;
        left <= left_next;
      end
    end

    assign write_pointer[index] = pointer;
    assign write_left[index] = left;
  end

  assign write_valid = accept;
  assign write_queue = queue;

  // SRAM
  logic [FLIT_BITS-1:0] read_data;

  queue_ram u_ram (
    .clk           (clk),
    .write_enable  (accept),
    .write_address ({queue, write_pointer[queue]}),
    .write_data    (in_flit),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // HEAD READ BACK FROM THE SRAM
  logic [FLIT_BITS-1:0]  refill_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid <= 1'b0;
    end else begin
      refill_valid <= refill_land;
    end
  end

  always_ff @(posedge clk) begin
    refill_queue <= refill_land_queue;
    refill_flit <= read_data;
  end

  // ROUTE COMPUTATION
  // A captured head and a head read back from the SRAM each have their own
  // path into the entries. They never load the same queue in one cycle,
  // because a queue captures only while none of its heads waits in the SRAM.
  logic [NODE_BITS-1:0]  capture_difference;
  logic [NODE_BITS-1:0]  refill_difference;
  logic                  capture_last_class;
  logic                  refill_last_class;

  assign capture = accept && is_head && can_capture[queue];
  assign head_waiting = accept && is_head && !capture;
  assign capture_valid = capture;

  assign capture_difference = in_flit[7:0] ^ node_id;
  assign capture_last_class = IS_LINK && (class_of_queue(queue) == CLASS_BITS'(NUM_CLASSES - 1));
  assign capture_eject = capture_difference == '0;
  assign capture_mask = capture_last_class ? '0 : (capture_difference & dim_enable);
  assign capture_body = in_flit[13:8];

  assign refill_difference = refill_flit[7:0] ^ node_id;
  assign refill_last_class = IS_LINK && (class_of_queue(refill_queue) == CLASS_BITS'(NUM_CLASSES - 1));
  assign refill_eject = refill_difference == '0;
  assign refill_mask = refill_last_class ? '0 : (refill_difference & dim_enable);
  assign refill_body = refill_flit[13:8];

  // HEAD ENTRIES
  // Each entry loads through its own clock gate.
  logic [FLIT_BITS-1:0] entry_data [NUM_QUEUES][HEAD_ENTRIES];

  for (genvar index = 0; index < NUM_QUEUES; index++) begin : g_entry_queue
    logic refill_here;
    logic capture_here;

    assign refill_here = refill_valid && (refill_queue == QUEUE_BITS'(index));
    assign capture_here = capture && (queue == QUEUE_BITS'(index));

    for (genvar slot = 0; slot < HEAD_ENTRIES; slot++) begin : g_entry
      logic                 load;
      logic                 entry_clk;
      logic [FLIT_BITS-1:0] data;

      assign load = (refill_here || capture_here) && (capture_slot[index] == 1'(slot));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= refill_here ? refill_flit : in_flit;
      end

      assign entry_data[index][slot] = data;
    end
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= send_valid && !send_drop;
    end
  end

  always_ff @(posedge clk) begin
    flit_port <= send_port;
    flit_tag <= send_tag;
    flit_data <= send_head ? entry_data[send_queue][send_slot] : read_data;
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_credit <= '0;
    end else begin
      rx_credit <= send_valid ? (NUM_TAGS'(1) << tag_of_queue(send_queue)) : '0;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_event <= 1'b0;
      error_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      rx_event <= accept;
      error_event <= in_valid && !accept;
      drop_event <= send_valid && send_drop && send_head;
    end
  end

endmodule
