package router_model;

  // SIZES
  localparam int NUM_PORTS = 9;
  localparam int LOCAL_PORT = 8;
  localparam int NUM_TAGS = 16;
  localparam int VCS = router_pkg::VCS_PER_CLASS;
  localparam int DEPTH = router_pkg::QUEUE_DEPTH;
  localparam int RESET_DELAY = 4;     // clk edges from a low rst_n sample to the core reset
  localparam int CONFIG_SETTLE = 8;   // edges after a configuration write before heads must use it
  localparam int ID_LIMIT = 1 << 18;  // packet numbers fit the head payload

  // REGISTER MAP
  localparam logic [11:0] ADDR_NODE_ID = 12'h000;
  localparam logic [11:0] ADDR_DIM_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_PARAMS = 12'h00C;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;

  localparam int COUNT_RX = 0;
  localparam int COUNT_TX = 1;
  localparam int COUNT_DROPPED = 2;
  localparam int COUNT_ERRORS = 3;
  localparam int NUM_COUNTER_KINDS = 4;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum int {
    REG_NONE,
    REG_NODE_ID,
    REG_DIM_ENABLE,
    REG_CONTROL,
    REG_PARAMS,
    REG_COUNTER
  } register_e;

  typedef enum int {
    ROUTE_EJECT,
    ROUTE_DROP,
    ROUTE_LINK
  } route_e;

  typedef enum int {
    FATE_OPEN,        // created, not yet delivered or resolved
    FATE_DELIVERED,
    FATE_DROPPED,
    FATE_LOST,        // cut by rst_n before it was delivered
    FATE_REJECTED,    // a protocol error, never written
    FATE_UNCHECKED,   // on a tag whose framing a protocol error left undefined
    FATE_FORBIDDEN    // offered while the core was in reset, must never appear
  } fate_e;

  function automatic logic [31:0] counter_address(int kind, int port);
    return ADDR_COUNTERS + 12'(kind * 64 + port * 4);
  endfunction

  function automatic logic [31:0] params_value();
    return 32'((DEPTH << 8) | VCS);
  endfunction

  function automatic register_e decode(logic [11:0] address, output int kind, output int port);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    kind = 0;
    port = 0;
    case (word)
      ADDR_NODE_ID: return REG_NODE_ID;
      ADDR_DIM_ENABLE: return REG_DIM_ENABLE;
      ADDR_CONTROL: return REG_CONTROL;
      ADDR_PARAMS: return REG_PARAMS;
      default: ;
    endcase
    if (word >= 12'h100 && word < 12'h200) begin
      kind = int'(word[7:6]);
      port = int'(word[5:2]);
      if (port < NUM_PORTS) begin
        return REG_COUNTER;
      end
    end
    return REG_NONE;
  endfunction

  function automatic logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    result = old_value;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) begin
        result[8*lane +: 8] = data[8*lane +: 8];
      end
    end
    return result;
  endfunction

  // TAGS AND ROUTES
  function automatic bit tag_is_legal(int tag);
    return VCS == 2 || tag % 2 == 0;
  endfunction

  function automatic int queue_of_tag(int tag);
    return VCS == 2 ? tag : tag / 2;
  endfunction

  function automatic route_e route_of(int port, int tag, logic [7:0] dest, logic [7:0] node_id,
                                      logic [7:0] dim_enable);
    logic [7:0] difference;
    difference = dest ^ node_id;
    if (difference == 8'h00) begin
      return ROUTE_EJECT;
    end
    if (port != LOCAL_PORT && tag / 2 == 7) begin
      return ROUTE_DROP;
    end
    if ((difference & dim_enable) == 8'h00) begin
      return ROUTE_DROP;
    end
    return ROUTE_LINK;
  endfunction

  function automatic bit output_is_legal(int in_port, int in_tag, logic [7:0] dest, logic [7:0] node_id,
                                         logic [7:0] dim_enable, int out_port, int out_tag);
    logic [7:0] mask;
    int out_class;
    mask = (dest ^ node_id) & dim_enable;
    out_class = in_port == LOCAL_PORT ? 0 : in_tag / 2 + 1;
    case (route_of(in_port, in_tag, dest, node_id, dim_enable))
      ROUTE_EJECT: return out_port == LOCAL_PORT && out_tag == in_tag;
      ROUTE_LINK: return out_port < LOCAL_PORT && mask[out_port] && out_tag / 2 == out_class
                         && out_tag % 2 < VCS;
      default: return 1'b0;
    endcase
  endfunction

  // FLIT CONTENTS
  function automatic logic [31:0] head_flit(int id, int body_count, logic [7:0] dest);
    return {18'(id), 6'(body_count), dest};
  endfunction

  function automatic logic [31:0] body_flit(int id, int index);
    logic [31:0] value;
    value = 32'(id) * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA77 + 32'h2545_F491;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A_2D39;
    value = value ^ (value >> 15);
    return value;
  endfunction

  // RANDOM NUMBERS
  // Kept apart from $urandom so that a seed gives the same traffic in every simulator.
  class random_source;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    // uniform in low..high
    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  typedef struct {
    int id;
    int in_port;
    int in_tag;
    int in_queue;
    logic [7:0] dest;
    int body_count;
    int sequence_number;
    fate_e fate;
    bit without_credit;       // sent whether or not a credit is held
    longint not_before;       // earliest edge at which its head may be sampled
    longint head_rx_edge;
    int flits_sent;
    int flits_rejected;
    bit head_seen;
    int out_port;
    int out_tag;
    longint head_tx_edge;
    longint tail_tx_edge;
    int flits_received;
  } packet_t;

  typedef struct {
    logic [7:0] node_id;
    logic [7:0] dim_enable;
    longint accepted_edge;    // the write took effect after this edge
    longint response_edge;    // and no later than this one
  } epoch_t;

  // SCOREBOARD
  // Holds every packet from creation to its fate, the credit counters of both directions, the
  // routing configuration history and the expected register values.
  class router_reference;
    packet_t packets[$];
    epoch_t epochs[$];

    int sender_credit[NUM_PORTS][NUM_TAGS];
    bit tag_undefined[NUM_PORTS][NUM_TAGS];
    int receiver_occupancy[NUM_PORTS][NUM_TAGS];
    int receiving_id[NUM_PORTS][NUM_TAGS];
    int receiving_left[NUM_PORTS][NUM_TAGS];
    int receiving_index[NUM_PORTS][NUM_TAGS];
    bit receiving_unchecked[NUM_PORTS][NUM_TAGS];
    int next_sequence[NUM_PORTS][NUM_TAGS];
    int last_sequence[NUM_PORTS * NUM_TAGS * NUM_PORTS * NUM_TAGS];  // by input, queue, output, tag

    logic [31:0] counter[NUM_COUNTER_KINDS][NUM_PORTS];
    int dropped_slack[NUM_PORTS];
    logic [7:0] node_id;
    logic [7:0] dim_enable;
    logic route_enable;

    longint reset_first_low;  // first low rst_n sample of the last reset
    longint reset_edge;       // first core reset edge of the last reset
    int error_count;

    function new();
      error_count = 0;
      reset_first_low = -1;
      reset_edge = -1;
      core_reset(0, 0, 0);
    endfunction

    function void fail(string message);
      error_count++;
      if (error_count <= 30) begin
        $display("MISMATCH: %s", message);
      end
    endfunction

    // RESET
    // Packets numbered keep_from or above were queued during the pulse and are sent after it.
    function void core_reset(longint first_low, longint edge_number, int keep_from);
      foreach (packets[index]) begin
        if (index < keep_from && (packets[index].fate == FATE_OPEN || packets[index].fate == FATE_UNCHECKED)) begin
          packets[index].fate = FATE_LOST;
        end
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int tag = 0; tag < NUM_TAGS; tag++) begin
          sender_credit[port][tag] = DEPTH;
          tag_undefined[port][tag] = 1'b0;
          receiver_occupancy[port][tag] = 0;
          receiving_id[port][tag] = -1;
          receiving_left[port][tag] = 0;
          receiving_index[port][tag] = 0;
          receiving_unchecked[port][tag] = 1'b0;
          next_sequence[port][tag] = 0;
        end
        for (int kind = 0; kind < NUM_COUNTER_KINDS; kind++) begin
          counter[kind][port] = 32'h0;
        end
        dropped_slack[port] = 0;
      end
      foreach (last_sequence[index]) begin
        last_sequence[index] = -1;
      end
      node_id = 8'h00;
      dim_enable = 8'hFF;
      route_enable = 1'b0;
      epochs.delete();
      epochs.push_back('{node_id: 8'h00, dim_enable: 8'hFF, accepted_edge: edge_number,
                         response_edge: edge_number});
      reset_first_low = first_low;
      reset_edge = edge_number;
    endfunction

    // PACKETS
    function int create_packet(int port, int tag, logic [7:0] dest, int body_count);
      packet_t packet;
      packet.id = packets.size();
      if (packet.id >= ID_LIMIT) begin
        $fatal(1, "packet numbers exhausted");
      end
      packet.in_port = port;
      packet.in_tag = tag;
      packet.in_queue = queue_of_tag(tag);
      packet.dest = dest;
      packet.body_count = body_count;
      packet.sequence_number = -1;
      packet.fate = FATE_OPEN;
      packet.without_credit = 1'b0;
      packet.not_before = 0;
      packet.head_rx_edge = -1;
      packet.flits_sent = 0;
      packet.flits_rejected = 0;
      packet.head_seen = 1'b0;
      packet.out_port = -1;
      packet.out_tag = -1;
      packet.head_tx_edge = -1;
      packet.tail_tx_edge = -1;
      packet.flits_received = 0;
      packets.push_back(packet);
      return packet.id;
    endfunction

    function logic [31:0] flit_of(int id, int index);
      if (index == 0) begin
        return head_flit(id, packets[id].body_count, packets[id].dest);
      end
      return body_flit(id, index);
    endfunction

    function bit may_send(int port, int tag);
      return sender_credit[port][tag] > 0;
    endfunction

    // A flit of packet id, sampled by the router at edge_number. A router that follows the
    // credit rule rejects exactly the flits a sender sends without credit.
    function void flit_sent(int id, int index, longint edge_number);
      int port;
      int tag;
      bit rejected;
      port = packets[id].in_port;
      tag = packets[id].in_tag;
      rejected = !tag_is_legal(tag) || sender_credit[port][tag] <= 0;
      if (index == 0) begin
        packets[id].head_rx_edge = edge_number;
      end
      packets[id].flits_sent++;
      if (rejected) begin
        packets[id].flits_rejected++;
        counter[COUNT_ERRORS][port]++;
        tag_undefined[port][tag] = 1'b1;
      end else begin
        sender_credit[port][tag]--;
        counter[COUNT_RX][port]++;
        if (index == 0 && !tag_undefined[port][tag]) begin
          packets[id].sequence_number = next_sequence[port][packets[id].in_queue];
          next_sequence[port][packets[id].in_queue]++;
        end
      end
      if (tag_undefined[port][tag] && packets[id].fate == FATE_OPEN) begin
        packets[id].fate = packets[id].flits_rejected > 0 && packets[id].flits_rejected == packets[id].flits_sent
                           ? FATE_REJECTED : FATE_UNCHECKED;
      end
    endfunction

    function void forbidden_flit(int id, longint edge_number);
      packets[id].fate = FATE_FORBIDDEN;
      packets[id].head_rx_edge = edge_number;
    endfunction

    function void router_credit(int port, int tag, longint edge_number);
      if (!tag_is_legal(tag)) begin
        fail($sformatf("edge %0d: credit on illegal tag %0d of input %0d", edge_number, tag, port));
        return;
      end
      sender_credit[port][tag]++;
      if (sender_credit[port][tag] > DEPTH) begin
        fail($sformatf("edge %0d: input %0d returned a credit on tag %0d beyond the queue depth",
                       edge_number, port, tag));
        sender_credit[port][tag] = DEPTH;
      end
    endfunction

    // CONFIGURATION
    function void config_write(longint accepted_edge, longint response_edge);
      epochs.push_back('{node_id: node_id, dim_enable: dim_enable, accepted_edge: accepted_edge,
                         response_edge: response_edge});
    endfunction

    // Epochs a packet may have been routed with: from the last one that surely took effect
    // CONFIG_SETTLE edges before its head arrived to the last one that could have taken effect
    // before its head left.
    function void epoch_window(longint arrival, longint departure, output int first, output int last);
      first = 0;
      last = 0;
      foreach (epochs[index]) begin
        if (epochs[index].response_edge + CONFIG_SETTLE <= arrival) begin
          first = index;
        end
        if (epochs[index].accepted_edge < departure) begin
          last = index;
        end
      end
      if (last < first) begin
        last = first;
      end
    endfunction

    function bit legal_output(int id, int out_port, int out_tag, longint departure);
      int first;
      int last;
      epoch_window(packets[id].head_rx_edge, departure, first, last);
      for (int index = first; index <= last; index++) begin
        if (output_is_legal(packets[id].in_port, packets[id].in_tag, packets[id].dest, epochs[index].node_id,
                            epochs[index].dim_enable, out_port, out_tag)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit droppable(int id, longint now);
      int first;
      int last;
      epoch_window(packets[id].head_rx_edge, now, first, last);
      for (int index = first; index <= last; index++) begin
        if (route_of(packets[id].in_port, packets[id].in_tag, packets[id].dest, epochs[index].node_id,
                     epochs[index].dim_enable) == ROUTE_DROP) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string describe(int id);
      return $sformatf("packet %0d (input %0d tag %0d dest %02h, %0d flits, head in at edge %0d)", id,
                       packets[id].in_port, packets[id].in_tag, packets[id].dest, packets[id].body_count + 1,
                       packets[id].head_rx_edge);
    endfunction

    // RECEIVE SIDE
    function void flit_received(int port, int tag, logic [31:0] flit, longint edge_number);
      int id;
      int order_index;
      counter[COUNT_TX][port]++;
      receiver_occupancy[port][tag]++;
      if (receiver_occupancy[port][tag] > DEPTH) begin
        fail($sformatf("edge %0d: output %0d sent on tag %0d without credit", edge_number, port, tag));
      end
      if (!tag_is_legal(tag)) begin
        fail($sformatf("edge %0d: output %0d sent on illegal tag %0d", edge_number, port, tag));
      end
      if (receiving_left[port][tag] > 0) begin
        body_received(port, tag, flit, edge_number);
        return;
      end

      id = int'(flit[31:14]);
      receiving_unchecked[port][tag] = 1'b0;
      if (id >= packets.size()) begin
        fail($sformatf("edge %0d: output %0d tag %0d: head %08h names no packet", edge_number, port, tag, flit));
        receiving_id[port][tag] = -1;
        receiving_left[port][tag] = int'(flit[13:8]);
        receiving_unchecked[port][tag] = 1'b1;
        return;
      end
      receiving_id[port][tag] = id;
      receiving_left[port][tag] = int'(flit[13:8]);
      receiving_index[port][tag] = 1;
      if (packets[id].fate == FATE_UNCHECKED || packets[id].fate == FATE_REJECTED
          || (packets[id].fate == FATE_DELIVERED && tag_undefined[packets[id].in_port][packets[id].in_tag])) begin
        receiving_unchecked[port][tag] = 1'b1;
        if (packets[id].fate == FATE_UNCHECKED && flit == flit_of(id, 0) && !packets[id].head_seen) begin
          packets[id].head_seen = 1'b1;
          packets[id].out_port = port;
          packets[id].out_tag = tag;
          packets[id].head_tx_edge = edge_number;
        end
        return;
      end
      if (packets[id].fate != FATE_OPEN || packets[id].head_seen) begin
        fail($sformatf("edge %0d: output %0d tag %0d: %s appeared again or after its fate %s", edge_number,
                       port, tag, describe(id), packets[id].fate.name()));
        receiving_unchecked[port][tag] = 1'b1;
        return;
      end
      if (flit != flit_of(id, 0)) begin
        fail($sformatf("edge %0d: output %0d tag %0d: head %08h differs from %08h of %s", edge_number, port,
                       tag, flit, flit_of(id, 0), describe(id)));
      end
      if (packets[id].flits_sent == 0 || packets[id].head_rx_edge >= edge_number) begin
        fail($sformatf("edge %0d: %s left before it arrived", edge_number, describe(id)));
      end
      if (!legal_output(id, port, tag, edge_number)) begin
        fail($sformatf("edge %0d: %s left on output %0d tag %0d, which its route does not allow", edge_number,
                       describe(id), port, tag));
      end
      order_index = ((packets[id].in_port * NUM_TAGS + packets[id].in_queue) * NUM_PORTS + port) * NUM_TAGS + tag;
      if (packets[id].sequence_number <= last_sequence[order_index]) begin
        fail($sformatf("edge %0d: %s overtook a later packet of its queue on output %0d tag %0d", edge_number,
                       describe(id), port, tag));
      end
      last_sequence[order_index] = packets[id].sequence_number;
      packets[id].head_seen = 1'b1;
      packets[id].out_port = port;
      packets[id].out_tag = tag;
      packets[id].head_tx_edge = edge_number;
      packets[id].flits_received = 1;
      if (packets[id].body_count == 0) begin
        packets[id].fate = FATE_DELIVERED;
        packets[id].tail_tx_edge = edge_number;
      end
    endfunction

    function void body_received(int port, int tag, logic [31:0] flit, longint edge_number);
      int id;
      int index;
      id = receiving_id[port][tag];
      index = receiving_index[port][tag];
      receiving_left[port][tag]--;
      receiving_index[port][tag]++;
      if (receiving_unchecked[port][tag] || id < 0) begin
        return;
      end
      if (flit != body_flit(id, index)) begin
        fail($sformatf("edge %0d: output %0d tag %0d: body %0d of %s is %08h, expected %08h", edge_number, port,
                       tag, index, describe(id), flit, body_flit(id, index)));
      end
      if (packets[id].flits_sent <= index) begin
        fail($sformatf("edge %0d: body %0d of %s left before it arrived", edge_number, index, describe(id)));
      end
      packets[id].flits_received++;
      if (receiving_left[port][tag] == 0) begin
        packets[id].fate = FATE_DELIVERED;
        packets[id].tail_tx_edge = edge_number;
      end
    endfunction

    function void receiver_credit(int port, int tag);
      receiver_occupancy[port][tag]--;
    endfunction

    function bit receiving(int port);
      for (int tag = 0; tag < NUM_TAGS; tag++) begin
        if (receiving_left[port][tag] > 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // END OF TRAFFIC
    // Every packet is now delivered, droppable or unchecked. Drops are counted for DROPPED.
    function void resolve(longint now);
      foreach (packets[id]) begin
        if (packets[id].fate == FATE_UNCHECKED && !packets[id].head_seen) begin
          dropped_slack[packets[id].in_port]++;
          packets[id].fate = FATE_LOST;
        end
        if (packets[id].fate != FATE_OPEN) begin
          continue;
        end
        if (packets[id].flits_sent <= packets[id].body_count) begin
          fail($sformatf("%s was never sent completely (%0d flits)", describe(id), packets[id].flits_sent));
          packets[id].fate = FATE_LOST;
        end else if (packets[id].head_seen) begin
          fail($sformatf("%s left incomplete: %0d of %0d flits on output %0d tag %0d", describe(id),
                         packets[id].flits_received, packets[id].body_count + 1, packets[id].out_port,
                         packets[id].out_tag));
          packets[id].fate = FATE_LOST;
        end else if (droppable(id, now)) begin
          packets[id].fate = FATE_DROPPED;
          counter[COUNT_DROPPED][packets[id].in_port]++;
        end else begin
          fail($sformatf("%s was routable but never left", describe(id)));
          packets[id].fate = FATE_LOST;
        end
      end
    endfunction

    // REGISTERS
    function void register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      int kind;
      int port;
      case (decode(address, kind, port))
        REG_NODE_ID: node_id = 8'(merge_strobes({24'h0, node_id}, data, strobe));
        REG_DIM_ENABLE: dim_enable = 8'(merge_strobes({24'h0, dim_enable}, data, strobe));
        REG_CONTROL: route_enable = merge_strobes({31'h0, route_enable}, data, strobe) & 32'h1;
        REG_COUNTER: counter[kind][port] = merge_strobes(counter[kind][port], data, strobe);
        default: ;
      endcase
    endfunction

    function logic [31:0] register_value(logic [11:0] address);
      int kind;
      int port;
      case (decode(address, kind, port))
        REG_NODE_ID: return {24'h0, node_id};
        REG_DIM_ENABLE: return {24'h0, dim_enable};
        REG_CONTROL: return {31'h0, route_enable};
        REG_PARAMS: return params_value();
        REG_COUNTER: return counter[kind][port];
        default: return 32'h0;
      endcase
    endfunction

    function logic [1:0] expected_response(logic [11:0] address);
      int kind;
      int port;
      return decode(address, kind, port) == REG_NONE ? RESP_SLVERR : RESP_OKAY;
    endfunction
  endclass

endpackage
