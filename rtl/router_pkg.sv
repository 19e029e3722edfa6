// Sizes and tag mapping shared by the router units.
package router_pkg;

`ifdef ROUTER_VCS_PER_CLASS
  localparam int VCS_PER_CLASS = `ROUTER_VCS_PER_CLASS;
`else
  localparam int VCS_PER_CLASS = 1;
`endif

  // PORTS
  localparam int NUM_PORTS = 9;
  localparam int NUM_LINKS = 8;
  localparam int LOCAL_PORT = 8;

  // QUEUES
  localparam int NUM_CLASSES = 8;
  localparam int NUM_TAGS = 16;
  localparam int NUM_QUEUES = NUM_CLASSES * VCS_PER_CLASS;
  localparam int QUEUE_DEPTH = 512 / NUM_QUEUES;
  localparam int QUEUE_BITS = (NUM_QUEUES > 8) ? 4 : 3;
  localparam int SLOT_BITS = (QUEUE_DEPTH > 32) ? 6 : 5;
  localparam int COUNT_BITS = SLOT_BITS + 1;
  localparam int HEAD_ENTRIES = 2;

  // FLITS
  localparam int FLIT_BITS = 32;
  localparam int TAG_BITS = 4;
  localparam int CLASS_BITS = 3;
  localparam int NODE_BITS = 8;
  localparam int BODY_BITS = 6;
  localparam int ADDRESS_BITS = 9;

  // TEST AND RESET
  localparam int SCAN_CHAINS = 17;
  localparam int RESET_DELAY = 4;

  // TAG MAPPING
  function automatic logic [TAG_BITS-1:0] tag_of_queue(input logic [QUEUE_BITS-1:0] queue);
    if (VCS_PER_CLASS == 2) begin
      return TAG_BITS'(queue);
    end
    return TAG_BITS'({queue, 1'b0});
  endfunction

  function automatic logic [QUEUE_BITS-1:0] queue_of_tag(input logic [TAG_BITS-1:0] tag);
    if (VCS_PER_CLASS == 2) begin
      return QUEUE_BITS'(tag);
    end
    return QUEUE_BITS'(tag[TAG_BITS-1:1]);
  endfunction

  function automatic logic [CLASS_BITS-1:0] class_of_queue(input logic [QUEUE_BITS-1:0] queue);
    return CLASS_BITS'(queue >> (VCS_PER_CLASS - 1));
  endfunction

  function automatic logic [QUEUE_BITS-1:0] channel_of(input logic [CLASS_BITS-1:0] hop_class, input logic vc);
    return queue_of_tag({hop_class, vc});
  endfunction

endpackage
