// Per-queue read state, head entries and registered eligibility of one input.
module queue_control
  import router_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     test_enable,
  input  logic                                     route_enable,

  // WRITE SIDE
  input  logic                                     write_valid,
  input  logic [QUEUE_BITS-1:0]                    write_queue,
  input  logic                                     head_waiting,    // head written without an entry
  output logic [NUM_QUEUES-1:0]                    has_space,
  output logic [NUM_QUEUES-1:0]                    can_capture,
  output logic [NUM_QUEUES-1:0]                    capture_slot,

  // HEAD ENTRY LOADS, CAPTURED AND READ BACK FROM THE SRAM
  input  logic                                     capture_valid,
  input  logic [NUM_LINKS-1:0]                     capture_mask,
  input  logic                                     capture_eject,
  input  logic [BODY_BITS-1:0]                     capture_body,
  input  logic                                     refill_valid,
  input  logic [QUEUE_BITS-1:0]                    refill_queue,
  input  logic [NUM_LINKS-1:0]                     refill_mask,
  input  logic                                     refill_eject,
  input  logic [BODY_BITS-1:0]                     refill_body,

  // SWITCH ALLOCATOR
  output logic [NUM_QUEUES-1:0]                    eligible,
  output logic [NUM_QUEUES-1:0][NUM_PORTS-1:0]     queue_port,
  output logic [NUM_QUEUES-1:0]                    queue_drop,
  output logic [NUM_QUEUES-1:0][QUEUE_BITS-1:0]    queue_channel,
  output logic [NUM_QUEUES-1:0]                    queue_release,
  input  logic [NUM_QUEUES-1:0]                    pick,
  input  logic [NUM_PORTS-1:0]                     pick_port,
  input  logic                                     pick_drop,
  input  logic [QUEUE_BITS-1:0]                    pick_channel,
  input  logic [NUM_QUEUES-1:0]                    grant,
  input  logic                                     input_granted,

  // VC ALLOCATOR
  output logic [NUM_QUEUES-1:0]                    vc_request,
  output logic [NUM_QUEUES-1:0]                    vc_eject,
  output logic [NUM_QUEUES-1:0][NUM_LINKS-1:0]     vc_mask,
  input  logic [NUM_QUEUES-1:0]                    vc_grant,
  input  logic [NUM_QUEUES-1:0][NUM_PORTS-1:0]     vc_grant_port,
  input  logic [NUM_QUEUES-1:0]                    vc_grant_vc,
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]     handover_blocked,

  // CREDITS
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]     credit_ok_sent,
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]     credit_ok_idle,

  // READ PORT
  output logic                                     read_enable,
  output logic [ADDRESS_BITS-1:0]                  read_address,

  // SEND STAGE
  output logic                                     send_valid,
  output logic                                     send_head,
  output logic [QUEUE_BITS-1:0]                    send_queue,
  output logic                                     send_slot,
  output logic                                     send_drop,
  output logic [NUM_PORTS-1:0]                     send_port,
  output logic [TAG_BITS-1:0]                      send_tag,
  output logic                                     refill_land,
  output logic [QUEUE_BITS-1:0]                    refill_land_queue
);

  logic [NUM_QUEUES-1:0]                 reads_body;
  logic [NUM_QUEUES-1:0]                 refill_on_pick;
  logic [NUM_QUEUES-1:0]                 refill_need;
  logic [NUM_QUEUES-1:0][SLOT_BITS-1:0]  read_slot;
  logic [NUM_QUEUES-1:0][SLOT_BITS-1:0]  head_slot;
  logic [NUM_QUEUES-1:0]                 entries_full;
  logic [NUM_QUEUES-1:0]                 head_next;
  logic [NUM_QUEUES-1:0]                 front_entry;
  logic [NUM_QUEUES-1:0]                 refill_commit;
  logic                                  return_valid_1;
  logic [QUEUE_BITS-1:0]                 return_queue_1;
  logic                                  return_valid_2;
  logic [QUEUE_BITS-1:0]                 return_queue_2;

  // PER QUEUE
  for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_queue
    localparam logic [QUEUE_BITS-1:0] QUEUE_INDEX = QUEUE_BITS'(queue);
    localparam logic [CLASS_BITS-1:0] QUEUE_CLASS = class_of_queue(QUEUE_INDEX);
    localparam logic [CLASS_BITS-1:0] OUT_CLASS = (PORT == LOCAL_PORT) ? CLASS_BITS'(0) : QUEUE_CLASS + CLASS_BITS'(1);

    logic [COUNT_BITS-1:0]                    occupancy;       // flits in the SRAM not yet sent
    logic [SLOT_BITS-1:0]                     read_pointer;
    logic [SLOT_BITS-1:0]                     scan_pointer;    // head slot of the oldest packet without an entry
    logic [COUNT_BITS-1:0]                    heads_in_ram;
    logic                                     refill_pending;
    logic                                     sending;         // head sent, body flits remain
    logic [BODY_BITS-1:0]                     body_left;
    logic                                     owner;
    logic [NUM_PORTS-1:0]                     owned_port;
    logic                                     owned_vc;
    logic                                     dropping;
    logic [HEAD_ENTRIES-1:0]                  entry_valid;
    logic [HEAD_ENTRIES-1:0]                  entry_eject;
    logic [HEAD_ENTRIES-1:0][NUM_LINKS-1:0]   entry_mask;
    logic [HEAD_ENTRIES-1:0][BODY_BITS-1:0]   entry_body;
    logic                                     front;
    logic                                     eligible_q;

    logic                                     written;
    logic                                     loaded;
    logic                                     captured;
    logic [NUM_LINKS-1:0]                     load_mask;
    logic                                     load_eject;
    logic [BODY_BITS-1:0]                     load_body;
    logic                                     head_stored;
    logic                                     refilled;
    logic [1:0]                               returning;
    logic                                     pop;
    logic                                     load_slot;
    logic                                     front_valid;
    logic                                     front_eject;
    logic [NUM_LINKS-1:0]                     front_mask;
    logic [BODY_BITS-1:0]                     front_body;
    logic                                     front_drop;
    logic                                     next_valid;
    logic                                     next_eject;
    logic [NUM_LINKS-1:0]                     next_mask;
    logic                                     next_fits;
    logic                                     last_flit;
    logic                                     handover;
    logic [QUEUE_BITS-1:0]                    link_channel;
    logic                                     own_ok_sent;
    logic                                     own_ok_idle;
    logic                                     own_blocked;
    logic [COUNT_BITS-1:0]                    occupancy_idle;
    logic [COUNT_BITS-1:0]                    occupancy_sent;
    logic                                     flit_after_send;
    logic                                     flit_if_idle;
    logic                                     drop_start;
    logic                                     eligible_if_granted;
    logic                                     eligible_if_idle;
    logic [HEAD_ENTRIES-1:0]                  entry_valid_next;

    assign written = write_valid && (write_queue == QUEUE_INDEX);
    assign captured = capture_valid && (write_queue == QUEUE_INDEX);
    assign refilled = refill_valid && (refill_queue == QUEUE_INDEX);
    assign loaded = captured || refilled;
    assign head_stored = head_waiting && (write_queue == QUEUE_INDEX);
    assign load_mask = refilled ? refill_mask : capture_mask;
    assign load_eject = refilled ? refill_eject : capture_eject;
    assign load_body = refilled ? refill_body : capture_body;
    assign pop = grant[queue] && !sending;

    // HEAD ENTRIES
    assign load_slot = front ^ (entry_valid[0] ^ entry_valid[1]);
    assign front_valid = entry_valid[front];
    assign front_eject = entry_eject[front];
    assign front_mask = entry_mask[front];
    assign front_body = entry_body[front];
    assign front_drop = !front_eject && (front_mask == '0);
    assign next_valid = sending ? front_valid : entry_valid[~front];
    assign next_eject = sending ? front_eject : entry_eject[~front];
    assign next_mask = sending ? front_mask : entry_mask[~front];

    for (genvar slot = 0; slot < HEAD_ENTRIES; slot++) begin : g_entry
      logic                 entry_clk;
      logic                 load_here;
      logic                 stored_eject;
      logic [NUM_LINKS-1:0] stored_mask;
      logic [BODY_BITS-1:0] stored_body;

      assign load_here = loaded && (load_slot == 1'(slot));
      assign entry_valid_next[slot] = (entry_valid[slot] && !(pop && (front == 1'(slot)))) || load_here;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load_here),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_eject <= load_eject;
        stored_mask <= load_mask;
        stored_body <= load_body;
      end

      assign entry_eject[slot] = stored_eject;
      assign entry_mask[slot] = stored_mask;
      assign entry_body[slot] = stored_body;
    end

    // OWNED CHANNEL
    assign link_channel = channel_of(OUT_CLASS, owned_vc);

    always_comb begin
      own_ok_sent = owned_port[LOCAL_PORT] && credit_ok_sent[LOCAL_PORT][QUEUE_INDEX];
      own_ok_idle = owned_port[LOCAL_PORT] && credit_ok_idle[LOCAL_PORT][QUEUE_INDEX];
      own_blocked = owned_port[LOCAL_PORT] && handover_blocked[LOCAL_PORT][QUEUE_INDEX];
      for (int link = 0; link < NUM_LINKS; link++) begin
        own_ok_sent = own_ok_sent || (owned_port[link] && credit_ok_sent[link][link_channel]);
        own_ok_idle = own_ok_idle || (owned_port[link] && credit_ok_idle[link][link_channel]);
        own_blocked = own_blocked || (owned_port[link] && handover_blocked[link][link_channel]);
      end
    end

    // HAND-OVER AT THE TAIL
    assign last_flit = sending ? (body_left == BODY_BITS'(1)) : (front_body == '0);
    assign next_fits = owned_port[LOCAL_PORT] ? next_eject : (!next_eject && ((next_mask & owned_port[NUM_LINKS-1:0]) != '0));
    assign handover = owner && route_enable && next_valid && next_fits && !own_blocked;

    // ELIGIBILITY, ONE GRANT AHEAD
    // Both outcomes of the grant are prepared, and the grant only selects.
    assign occupancy_idle = occupancy + COUNT_BITS'(written);
    assign occupancy_sent = occupancy_idle - COUNT_BITS'(1);
    assign flit_after_send = (occupancy > COUNT_BITS'(1)) || ((occupancy == COUNT_BITS'(1)) && written);
    assign flit_if_idle = (occupancy != '0) || written;
    assign drop_start = !owner && !dropping && front_valid && front_drop && route_enable;
    assign eligible_if_granted = last_flit ? (handover && own_ok_sent) : (flit_after_send && (dropping || own_ok_sent));

    always_comb begin
      if (owner || dropping) begin
        if (sending) begin
          eligible_if_idle = flit_if_idle && (dropping || own_ok_idle);
        end else begin
          eligible_if_idle = front_valid && (dropping || own_ok_idle);
        end
      end else begin
        eligible_if_idle = vc_grant[queue] || drop_start;
      end
    end

    // STATE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupancy <= '0;
        read_pointer <= '0;
        scan_pointer <= '0;
        heads_in_ram <= '0;
        refill_pending <= 1'b0;
        sending <= 1'b0;
        owner <= 1'b0;
        owned_port <= '0;
        dropping <= 1'b0;
        entry_valid <= '0;
        front <= 1'b0;
        eligible_q <= 1'b0;
      end else begin
        occupancy <= grant[queue] ? occupancy_sent : occupancy_idle;
        heads_in_ram <= heads_in_ram + COUNT_BITS'(head_stored) - COUNT_BITS'(refilled);
        refill_pending <= (refill_pending && !refilled) || refill_commit[queue];
        entry_valid <= entry_valid_next;
        eligible_q <= grant[queue] ? eligible_if_granted : eligible_if_idle;

        if (loaded) begin
          scan_pointer <= scan_pointer + SLOT_BITS'(load_body) + SLOT_BITS'(1);
        end

        if (grant[queue]) begin
          read_pointer <= read_pointer + SLOT_BITS'(1);
          if (!sending) begin
            front <= ~front;
            sending <= front_body != '0;
          end else if (body_left == BODY_BITS'(1)) begin
            sending <= 1'b0;
          end
          if (last_flit) begin
            dropping <= 1'b0;
            owner <= handover;
          end
        end

        if (vc_grant[queue]) begin
          owner <= 1'b1;
          owned_port <= vc_grant_port[queue];
          owned_vc <= vc_grant_vc[queue];
        end

        if (drop_start) begin
          dropping <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        body_left <= front_body;
      end else if (grant[queue]) begin
        body_left <= body_left - BODY_BITS'(1);
      end
    end

    // OUTPUTS
    // Slots of flits granted in the last three cycles are not yet free for
    // the sender, whose credit bit is still on its way.
    assign returning = 2'(send_valid && (send_queue == QUEUE_INDEX))
                     + 2'(return_valid_1 && (return_queue_1 == QUEUE_INDEX))
                     + 2'(return_valid_2 && (return_queue_2 == QUEUE_INDEX));
    assign has_space[queue] = ({1'b0, occupancy} + (COUNT_BITS+1)'(returning)) < (COUNT_BITS+1)'(QUEUE_DEPTH);
    assign can_capture[queue] = !(&entry_valid) && (heads_in_ram == '0);
    assign capture_slot[queue] = load_slot;

    assign eligible[queue] = eligible_q;
    assign queue_port[queue] = owned_port & {NUM_PORTS{owner}};
    assign queue_drop[queue] = dropping;
    assign queue_channel[queue] = owned_port[LOCAL_PORT] ? QUEUE_INDEX : link_channel;
    assign queue_release[queue] = owner && last_flit && !handover;

    assign vc_request[queue] = !owner && !dropping && front_valid && !front_drop && route_enable;
    assign vc_eject[queue] = front_eject;
    assign vc_mask[queue] = front_mask;

    assign reads_body[queue] = sending && !dropping;
    assign refill_on_pick[queue] = !sending && (heads_in_ram != '0) && !refill_pending;
    assign refill_need[queue] = !(&entry_valid) && (heads_in_ram != '0) && !refill_pending;
    assign read_slot[queue] = sending ? read_pointer : scan_pointer;
    assign head_slot[queue] = scan_pointer;
    assign entries_full[queue] = &entry_valid;
    assign head_next[queue] = !sending;
    assign front_entry[queue] = front;
  end

  // READ PORT
  // The input stage's pick drives the address before the output stage decides,
  // so the word read for a pick that loses its output is dropped.
  logic                     pick_body;
  logic                     pick_refill;
  logic                     pick_reads;
  logic [NUM_QUEUES-1:0]    refill_choice;
  logic                     refill_free_issue;
  logic [ADDRESS_BITS-1:0]  pick_address;
  logic [ADDRESS_BITS-1:0]  refill_address;
  logic                     refill_issue;
  logic [NUM_QUEUES-1:0]    refill_select;
  logic                     refill_needs_grant;
  logic [QUEUE_BITS-1:0]    refill_issue_queue;
  logic [QUEUE_BITS-1:0]    pick_queue;
  logic                     pick_head;
  logic                     pick_slot;

  assign pick_body = (pick & reads_body) != '0;
  assign pick_refill = (pick & refill_on_pick) != '0;
  assign pick_reads = pick_body || pick_refill;
  assign refill_free_issue = !pick_reads && (refill_need != '0);

  round_robin_arbiter #(.WIDTH(NUM_QUEUES)) u_refill_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (refill_need),
    .advance (refill_free_issue),
    .grant   (refill_choice)
  );

  always_comb begin
    pick_address = '0;
    refill_address = '0;
    pick_queue = '0;
    pick_head = 1'b0;
    pick_slot = 1'b0;
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (pick[queue]) begin
        pick_address = pick_address | {QUEUE_BITS'(queue), read_slot[queue]};
        pick_queue = pick_queue | QUEUE_BITS'(queue);
        pick_head = pick_head | head_next[queue];
        pick_slot = pick_slot | front_entry[queue];
      end
      if (refill_choice[queue]) begin
        refill_address = refill_address | {QUEUE_BITS'(queue), head_slot[queue]};
      end
    end
  end

  assign read_enable = pick_reads || refill_free_issue;
  assign read_address = pick_reads ? pick_address : refill_address;

  // REFILL ISSUE
  // A refill on a picked head with both entries full reuses the entry that the
  // head leaves, so it only lands when the head is granted.
  assign refill_issue = pick_refill || refill_free_issue;
  assign refill_select = pick_refill ? pick : refill_choice;
  assign refill_needs_grant = pick_refill && ((pick & entries_full) != '0);

  always_comb begin
    refill_issue_queue = '0;
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (refill_select[queue]) begin
        refill_issue_queue = refill_issue_queue | QUEUE_BITS'(queue);
      end
    end
  end

  assign refill_commit = refill_select & {NUM_QUEUES{refill_issue && (!refill_needs_grant || input_granted)}};

  // SEND STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      refill_land <= 1'b0;
      return_valid_1 <= 1'b0;
      return_valid_2 <= 1'b0;
    end else begin
      send_valid <= input_granted;
      refill_land <= refill_issue && (!refill_needs_grant || input_granted);
      return_valid_1 <= send_valid;
      return_valid_2 <= return_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    send_head <= pick_head;
    send_queue <= pick_queue;
    send_slot <= pick_slot;
    send_drop <= pick_drop;
    send_port <= pick_port;
    send_tag <= tag_of_queue(pick_channel);
    refill_land_queue <= refill_issue_queue;
    return_queue_1 <= send_queue;
    return_queue_2 <= return_queue_1;
  end

endmodule
