// Output VC allocator decoupled by hop class, with an arbiter per link of each class and per ejection channel.
module vc_allocator
  import router_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,

  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                request,
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                request_eject,
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0][NUM_LINKS-1:0] request_mask,
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                credit_ok_idle,   // [output][channel]
  input  logic [NUM_PORTS-1:0]                                release_valid,    // per output, a tail gave up its channel
  input  logic [NUM_PORTS-1:0][QUEUE_BITS-1:0]                release_channel,

  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                grant,
  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0][NUM_PORTS-1:0] grant_port,
  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                grant_vc,
  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                handover_blocked  // [output][channel]
);

  // Requesters of one link class: the local queues for class 0, otherwise the
  // queues of the class below at the eight link inputs.
  localparam int REQUESTERS = NUM_LINKS * VCS_PER_CLASS;

  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                   busy;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                   taken;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                   freed;
  logic [NUM_CLASSES-1:0][REQUESTERS-1:0][NUM_LINKS-1:0]  won_link;
  logic [NUM_CLASSES-1:0][REQUESTERS-1:0]                 won_vc;
  logic [NUM_QUEUES-1:0][NUM_PORTS-1:0]                   eject_winner;

  // CHANNEL OWNERSHIP
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_busy
    for (genvar channel = 0; channel < NUM_QUEUES; channel++) begin : g_channel
      assign freed[port][channel] = release_valid[port] && (release_channel[port] == QUEUE_BITS'(channel));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          busy[port][channel] <= 1'b0;
        end else if (taken[port][channel]) begin
          busy[port][channel] <= 1'b1;
        end else if (freed[port][channel]) begin
          busy[port][channel] <= 1'b0;
        end
      end
    end
  end

  // LINK CLASSES
  for (genvar hop_class = 0; hop_class < NUM_CLASSES; hop_class++) begin : g_class
    logic [REQUESTERS-1:0]                   wants;
    logic [REQUESTERS-1:0][NUM_LINKS-1:0]    mask;
    logic [REQUESTERS-1:0][NUM_LINKS-1:0]    choice;
    logic [NUM_LINKS-1:0][REQUESTERS-1:0]    link_request;
    logic [NUM_LINKS-1:0][REQUESTERS-1:0]    link_winner;
    logic [NUM_LINKS-1:0]                    link_waiting;
    logic [NUM_LINKS-1:0]                    link_vc;
    logic [NUM_LINKS-1:0][VCS_PER_CLASS-1:0] available;
    logic [NUM_LINKS-1:0]                    link_available;

    // EACH REQUESTER PICKS ONE FREE LINK, FROM ITS OWN STARTING POINT
    for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_requester
      localparam int PORT = (hop_class == 0) ? LOCAL_PORT : requester / VCS_PER_CLASS;
      localparam int QUEUE = (hop_class == 0) ? requester : (hop_class - 1) * VCS_PER_CLASS + requester % VCS_PER_CLASS;
      localparam int START = requester % NUM_LINKS;

      logic [NUM_LINKS-1:0] candidates;
      logic [NUM_LINKS-1:0] rotated;
      logic [NUM_LINKS-1:0] rotated_choice;

      assign wants[requester] = request[PORT][QUEUE] && !request_eject[PORT][QUEUE];
      assign mask[requester] = request_mask[PORT][QUEUE];
      assign candidates = mask[requester] & link_available & {NUM_LINKS{wants[requester]}};

      for (genvar position = 0; position < NUM_LINKS; position++) begin : g_rotate
        assign rotated[position] = candidates[(position + START) % NUM_LINKS];
        assign choice[requester][(position + START) % NUM_LINKS] = rotated_choice[position];
      end

      first_one #(.WIDTH(NUM_LINKS)) u_choice (
        .request (rotated),
        .grant   (rotated_choice)
      );

      for (genvar link = 0; link < NUM_LINKS; link++) begin : g_won
        assign won_link[hop_class][requester][link] = link_winner[link][requester];
      end

      assign won_vc[hop_class][requester] = (won_link[hop_class][requester] & link_vc) != '0;
    end

    // EACH LINK GRANTS ONE OF THE REQUESTERS THAT PICKED IT
    // The priority of a link moves only when the link is granted, so a
    // requester that waits for it rises and stays until it is served.
    for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
      for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_request
        assign link_request[link][requester] = choice[requester][link];
      end

      round_robin_arbiter #(.WIDTH(REQUESTERS)) u_link_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (link_request[link]),
        .advance (1'b1),
        .grant   (link_winner[link])
      );

      always_comb begin
        link_waiting[link] = 1'b0;
        for (int requester = 0; requester < REQUESTERS; requester++) begin
          link_waiting[link] = link_waiting[link] || (wants[requester] && mask[requester][link]);
        end
      end

      for (genvar vc = 0; vc < VCS_PER_CLASS; vc++) begin : g_vc
        localparam int CHANNEL = (VCS_PER_CLASS == 2) ? 2 * hop_class + vc : hop_class;

        assign available[link][vc] = !busy[link][CHANNEL] && credit_ok_idle[link][CHANNEL];
        assign taken[link][CHANNEL] = (link_winner[link] != '0) && (link_vc[link] == 1'(vc));

        // A tail keeps its channel for the next packet of its queue unless a
        // head that may use this link waits and no other channel of the link
        // is free.
        if (VCS_PER_CLASS == 2) begin : g_two
          assign handover_blocked[link][CHANNEL] = link_waiting[link] && !available[link][1-vc];
        end else begin : g_one
          assign handover_blocked[link][CHANNEL] = link_waiting[link];
        end
      end

      assign link_available[link] = available[link] != '0;
      assign link_vc[link] = (VCS_PER_CLASS == 2) && !available[link][0];
    end
  end

  // EJECTION CHANNELS
  // An ejected packet keeps its tag, so channel c of the local output only
  // serves queue c of every input.
  for (genvar channel = 0; channel < NUM_QUEUES; channel++) begin : g_eject
    logic [NUM_PORTS-1:0] eject_request;
    logic                 eject_available;

    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_request
      assign eject_request[port] = request[port][channel] && request_eject[port][channel];
    end

    assign eject_available = !busy[LOCAL_PORT][channel] && credit_ok_idle[LOCAL_PORT][channel];

    round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_eject_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (eject_request & {NUM_PORTS{eject_available}}),
      .advance (1'b1),
      .grant   (eject_winner[channel])
    );

    assign taken[LOCAL_PORT][channel] = eject_winner[channel] != '0;
    assign handover_blocked[LOCAL_PORT][channel] = eject_request != '0;
  end

  // GRANTS BACK TO THE QUEUES
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_queue
      localparam int QUEUE_CLASS = queue / VCS_PER_CLASS;
      localparam int LINK_CLASS = (port == LOCAL_PORT) ? 0 : QUEUE_CLASS + 1;
      localparam int REQUESTER = (port == LOCAL_PORT) ? queue : port * VCS_PER_CLASS + queue % VCS_PER_CLASS;

      if (LINK_CLASS < NUM_CLASSES) begin : g_link_class
        logic link_grant;

        assign link_grant = won_link[LINK_CLASS][REQUESTER] != '0;
        assign grant[port][queue] = link_grant || eject_winner[queue][port];
        assign grant_port[port][queue] = {eject_winner[queue][port], won_link[LINK_CLASS][REQUESTER]};
        assign grant_vc[port][queue] = won_vc[LINK_CLASS][REQUESTER];
      end else begin : g_eject_only
        assign grant[port][queue] = eject_winner[queue][port];
        assign grant_port[port][queue] = {eject_winner[queue][port], {NUM_LINKS{1'b0}}};
        assign grant_vc[port][queue] = 1'b0;
      end
    end
  end

endmodule
