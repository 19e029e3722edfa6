// Separable output VC allocator, one allocator per output hop class plus the ejection channels.
module vc_allocator
  import router_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,

  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                request,
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                request_eject,
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0][NUM_LINKS-1:0] request_mask,
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                own_valid,
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0][NUM_PORTS-1:0] own_port,
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                own_vc,
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                credit_ok_idle,   // [output][channel]

  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                grant,
  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0][NUM_PORTS-1:0] grant_port,
  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                grant_vc,
  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                handover_blocked  // [output][channel]
);

  // Requesters of one link class: the local queues for class 0, otherwise the
  // queues of the class below at the eight link inputs.
  localparam int REQUESTERS = NUM_LINKS * VCS_PER_CLASS;

  logic [NUM_CLASSES-1:0][REQUESTERS-1:0]                 class_grant;
  logic [NUM_CLASSES-1:0][REQUESTERS-1:0][NUM_LINKS-1:0]  class_grant_link;
  logic [NUM_CLASSES-1:0][REQUESTERS-1:0]                 class_grant_vc;
  logic [NUM_QUEUES-1:0][NUM_PORTS-1:0]                   eject_winner;

  // LINK CLASSES
  for (genvar hop_class = 0; hop_class < NUM_CLASSES; hop_class++) begin : g_class
    logic [REQUESTERS-1:0]                 wants;
    logic [REQUESTERS-1:0][NUM_LINKS-1:0]  mask;
    logic [REQUESTERS-1:0]                 holds;
    logic [REQUESTERS-1:0][NUM_LINKS-1:0]  held_link;
    logic [REQUESTERS-1:0]                 held_vc;
    logic [NUM_LINKS-1:0][VCS_PER_CLASS-1:0] busy;
    logic [NUM_LINKS-1:0][VCS_PER_CLASS-1:0] available;
    logic [NUM_LINKS-1:0]                  link_available;
    logic [NUM_LINKS-1:0]                  link_wanted;
    logic [REQUESTERS-1:0][NUM_LINKS-1:0]  choice;
    logic [NUM_LINKS-1:0][REQUESTERS-1:0]  link_request;
    logic [NUM_LINKS-1:0][REQUESTERS-1:0]  link_winner;
    logic [NUM_LINKS-1:0]                  link_vc;

    // REQUESTER MAP
    for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_map
      localparam int PORT = (hop_class == 0) ? LOCAL_PORT : requester / VCS_PER_CLASS;
      localparam int QUEUE = (hop_class == 0) ? requester : (hop_class - 1) * VCS_PER_CLASS + requester % VCS_PER_CLASS;

      assign wants[requester] = request[PORT][QUEUE] && !request_eject[PORT][QUEUE];
      assign mask[requester] = request_mask[PORT][QUEUE];
      assign holds[requester] = own_valid[PORT][QUEUE] && !own_port[PORT][QUEUE][LOCAL_PORT];
      assign held_link[requester] = own_port[PORT][QUEUE][NUM_LINKS-1:0];
      assign held_vc[requester] = own_vc[PORT][QUEUE];
    end

    // CHANNEL STATE
    for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
      for (genvar vc = 0; vc < VCS_PER_CLASS; vc++) begin : g_vc
        localparam int CHANNEL = (VCS_PER_CLASS == 2) ? 2 * hop_class + vc : hop_class;

        always_comb begin
          busy[link][vc] = 1'b0;
          for (int requester = 0; requester < REQUESTERS; requester++) begin
            busy[link][vc] = busy[link][vc] || (holds[requester] && held_link[requester][link] && (held_vc[requester] == 1'(vc)));
          end
        end

        assign available[link][vc] = !busy[link][vc] && credit_ok_idle[link][CHANNEL];
      end

      assign link_available[link] = available[link] != '0;

      always_comb begin
        link_wanted[link] = 1'b0;
        for (int requester = 0; requester < REQUESTERS; requester++) begin
          link_wanted[link] = link_wanted[link] || (wants[requester] && mask[requester][link]);
        end
      end

      // A tail keeps its channel for the next packet of its queue unless
      // another queue wants this link and no other channel of it is free.
      for (genvar vc = 0; vc < VCS_PER_CLASS; vc++) begin : g_blocked
        localparam int CHANNEL = (VCS_PER_CLASS == 2) ? 2 * hop_class + vc : hop_class;
        if (VCS_PER_CLASS == 2) begin : g_two
          assign handover_blocked[link][CHANNEL] = link_wanted[link] && !available[link][1-vc];
        end else begin : g_one
          assign handover_blocked[link][CHANNEL] = link_wanted[link];
        end
      end
    end

    // STAGE 1: each requester picks one link, each from its own starting point
    for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_choose
      localparam int START = requester % NUM_LINKS;
      logic [NUM_LINKS-1:0] candidates;
      logic [NUM_LINKS-1:0] rotated;
      logic [NUM_LINKS-1:0] rotated_choice;

      assign candidates = mask[requester] & link_available & {NUM_LINKS{wants[requester]}};

      for (genvar position = 0; position < NUM_LINKS; position++) begin : g_rotate
        assign rotated[position] = candidates[(position + START) % NUM_LINKS];
        assign choice[requester][(position + START) % NUM_LINKS] = rotated_choice[position];
      end

      first_one #(.WIDTH(NUM_LINKS)) u_choice (
        .request (rotated),
        .grant   (rotated_choice)
      );
    end

    // STAGE 2: each link takes one requester, round-robin
    for (genvar link = 0; link < NUM_LINKS; link++) begin : g_arbitrate
      for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_gather
        assign link_request[link][requester] = choice[requester][link];
      end

      round_robin_arbiter #(.WIDTH(REQUESTERS)) u_link_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (link_request[link]),
        .advance (1'b1),
        .grant   (link_winner[link])
      );

      assign link_vc[link] = (VCS_PER_CLASS == 2) && !available[link][0];
    end

    for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_result
      always_comb begin
        class_grant[hop_class][requester] = 1'b0;
        class_grant_vc[hop_class][requester] = 1'b0;
        for (int link = 0; link < NUM_LINKS; link++) begin
          class_grant_link[hop_class][requester][link] = link_winner[link][requester];
          class_grant[hop_class][requester] = class_grant[hop_class][requester] || link_winner[link][requester];
          class_grant_vc[hop_class][requester] = class_grant_vc[hop_class][requester] || (link_winner[link][requester] && link_vc[link]);
        end
      end
    end
  end

  // EJECTION CHANNELS
  // An ejected packet keeps its tag, so channel c of the local output only
  // serves queue c of every input.
  for (genvar channel = 0; channel < NUM_QUEUES; channel++) begin : g_eject
    logic [NUM_PORTS-1:0] eject_request;
    logic                 eject_busy;
    logic                 eject_available;

    always_comb begin
      eject_busy = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        eject_request[port] = request[port][channel] && request_eject[port][channel];
        eject_busy = eject_busy || (own_valid[port][channel] && own_port[port][channel][LOCAL_PORT]);
      end
    end

    assign eject_available = !eject_busy && credit_ok_idle[LOCAL_PORT][channel];

    round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_eject_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (eject_request & {NUM_PORTS{eject_available}}),
      .advance (1'b1),
      .grant   (eject_winner[channel])
    );

    assign handover_blocked[LOCAL_PORT][channel] = eject_request != '0;
  end

  // GRANTS BACK TO THE QUEUES
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_queue
      localparam int QUEUE_CLASS = queue / VCS_PER_CLASS;
      localparam int LINK_CLASS = (port == LOCAL_PORT) ? 0 : QUEUE_CLASS + 1;
      localparam int REQUESTER = (port == LOCAL_PORT) ? queue : port * VCS_PER_CLASS + queue % VCS_PER_CLASS;

      if (LINK_CLASS < NUM_CLASSES) begin : g_link_class
        assign grant[port][queue] = class_grant[LINK_CLASS][REQUESTER] || eject_winner[queue][port];
        assign grant_port[port][queue] = {eject_winner[queue][port], class_grant_link[LINK_CLASS][REQUESTER]};
        assign grant_vc[port][queue] = class_grant_vc[LINK_CLASS][REQUESTER];
      end else begin : g_eject_only
        assign grant[port][queue] = eject_winner[queue][port];
        assign grant_port[port][queue] = {eject_winner[queue][port], {NUM_LINKS{1'b0}}};
        assign grant_vc[port][queue] = 1'b0;
      end
    end
  end

endmodule
