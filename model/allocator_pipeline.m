-- SIZES
-- Two links of one hop class at one VC per class, each input with a single
-- queue, a depth of three, one packet number and one-slot downstream queues.
-- With two downstream slots the model was still far from finishing after
-- three minutes and two million states.
-- A head's mask is chosen when the head loads its entry, which is where the
-- route is computed, so the SRAM holds only packet numbers and lengths. A
-- head may take its input's starting link or either link, which keeps the
-- model the same with the inputs and the links swapped.
const
  INPUTS: 2;           -- one queue per input
  OUTPUTS: 2;          -- links of the output hop class
  ROUTES: 2;           -- the starting link, or either link
  DEPTH: 3;            -- slots of each input queue
  CREDITS: 1;          -- slots of each downstream queue
  LONG: 2;             -- packets are one flit or LONG flits
  SEQUENCES: 1;        -- packet numbers kept modulo this
  RETURN_CODES: 4;     -- 2 ^ OUTPUTS
  STALL_LIMIT: 8;      -- cycles a queue that can move may wait
  ARRIVALS: 4;         -- none, body, and a head of either length

type
  input_t: 0..INPUTS-1;
  output_t: 0..OUTPUTS-1;
  entry_t: 0..1;
  mask_t: 1..3;         -- bit o allows link o
  route_t: 0..ROUTES-1;
  length_t: 1..LONG;
  sequence_t: 0..SEQUENCES-1;
  slot_t: 0..DEPTH-1;
  flits_t: 0..DEPTH;
  credit_t: 0..CREDITS;
  arrival_t: 0..ARRIVALS-1;
  code_t: 0..RETURN_CODES-1;
  arrivals_t: array [input_t] of arrival_t;

  -- Head fields, and a packet number that only the checker reads.
  head_t: record
    sequence: sequence_t;
    length: length_t;
  end;

  entry_state_t: record
    valid: boolean;
    head: head_t;
    mask: mask_t;
  end;
  routes_t: array [input_t] of route_t;

  queue_state_t: record
    -- input register and the sender behind it
    in_valid: boolean;
    in_head: boolean;
    in_packet: head_t;
    bodies_to_send: 0..LONG-1;
    next_sequence: sequence_t;

    -- SRAM contents: packets whose head is written, oldest first
    packet: array [slot_t] of head_t;
    packets: flits_t;
    front_sent: 0..LONG;         -- flits of packet[0] granted
    back_written: 1..LONG;       -- flits of the newest packet written

    -- head entries
    entry: array [entry_t] of entry_state_t;
    front: entry_t;
    heads_in_ram: flits_t;
    land_valid: boolean;         -- refill read data in the read register
    land_head: head_t;
    refill_valid: boolean;       -- refilled head routed, loads its entry
    refill_head: head_t;
    refill_pending: boolean;

    -- allocation state
    sending: boolean;
    body_left: 0..LONG-1;
    owner: boolean;
    owned_output: output_t;
    eligible: boolean;
  end;

var
  queue: array [input_t] of queue_state_t;
  stall: 0..STALL_LIMIT;
  credit: array [output_t] of credit_t;
  downstream: array [output_t] of credit_t;
  link_priority: array [output_t] of input_t;

  -- checker: framing of each output channel
  out_left: array [output_t] of 0..LONG-1;
  out_input: array [output_t] of input_t;

-- HELPERS
function mask_of(i: input_t; r: route_t): mask_t;
begin
  if r = 1 then
    return 3;
  end;
  if i = 0 then
    return 1;
  end;
  return 2;
end;

function allows(mask: mask_t; o: output_t): boolean;
begin
  if o = 0 then
    return mask % 2 = 1;
  end;
  return (mask / 2) % 2 = 1;
end;

function occupancy(i: input_t): flits_t;
var
  total: 0..DEPTH*LONG;
begin
  total := 0;
  for p: slot_t do
    if p < queue[i].packets then
      if p = queue[i].packets - 1 then
        total := total + queue[i].back_written;
      else
        total := total + queue[i].packet[p].length;
      end;
    end;
  end;
  return total - queue[i].front_sent;
end;

function valid_entries(i: input_t): 0..2;
var
  count: 0..2;
begin
  count := 0;
  for e: entry_t do
    if queue[i].entry[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- First packet whose head has not been granted.
function first_waiting(i: input_t): 0..1;
begin
  if queue[i].sending then
    return 1;
  end;
  return 0;
end;

function returned(code: code_t; o: output_t): boolean;
begin
  if o = 0 then
    return code % 2 = 1;
  end;
  return (code / 2) % 2 = 1;
end;

function busy(o: output_t): boolean;
begin
  for j: input_t do
    if queue[j].owner & queue[j].owned_output = o then
      return true;
    end;
  end;
  return false;
end;

function available(o: output_t; code: code_t): boolean;
begin
  return !busy(o) & (credit[o] > 0 | returned(code, o));
end;

function vc_request(i: input_t): boolean;
begin
  return !queue[i].owner & queue[i].entry[queue[i].front].valid;
end;

function candidate(i: input_t; o: output_t; code: code_t): boolean;
begin
  return vc_request(i) & allows(queue[i].entry[queue[i].front].mask, o) & available(o, code);
end;

-- A head of another queue waits for this link.
function link_waiting(o: output_t): boolean;
begin
  for j: input_t do
    if vc_request(j) & allows(queue[j].entry[queue[j].front].mask, o) then
      return true;
    end;
  end;
  return false;
end;

-- The eligibility that the registered bit stands for: the queue owns a
-- channel with a credit and its next flit is ready to be sent.
function ideal_eligible(i: input_t): boolean;
begin
  if !queue[i].owner then
    return false;
  end;
  if credit[queue[i].owned_output] = 0 then
    return false;
  end;
  if queue[i].sending then
    return occupancy(i) > 0;
  end;
  return queue[i].entry[queue[i].front].valid;
end;

-- Valid entries hold the oldest waiting heads in order, front first.
function entries_in_order(i: input_t): boolean;
var
  first: 0..1;
  e: entry_t;
begin
  first := first_waiting(i);
  e := queue[i].front;
  if queue[i].entry[e].valid then
    if first >= queue[i].packets then
      return false;
    end;
    if queue[i].entry[e].head != queue[i].packet[first] then
      return false;
    end;
    e := 1 - e;
    if queue[i].entry[e].valid then
      if first + 1 >= queue[i].packets then
        return false;
      end;
      if queue[i].entry[e].head != queue[i].packet[first + 1] then
        return false;
      end;
    end;
  else
    if queue[i].entry[1 - e].valid then
      return false;
    end;
  end;
  return true;
end;

-- The queue holds the next flit of its stream, and its channel, or a free
-- channel on a link its head may take, has a credit.
function must_progress(i: input_t): boolean;
begin
  if queue[i].sending then
    if occupancy(i) = 0 then
      return false;
    end;
  elsif queue[i].packets = 0 then
    return false;
  end;
  if queue[i].owner then
    return credit[queue[i].owned_output] > 0;
  end;
  for o: output_t do
    if !busy(o) & credit[o] > 0 then
      if !queue[i].entry[queue[i].front].valid | allows(queue[i].entry[queue[i].front].mask, o) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- START
-- Every pair of link priorities is a start state, so that the model is the
-- same with the inputs and the links swapped and timing one input covers
-- both.
ruleset first_link: input_t; second_link: input_t do
  startstate "reset"
  begin
    for i: input_t do
      undefine queue[i];
      queue[i].in_valid := false;
      queue[i].bodies_to_send := 0;
      queue[i].next_sequence := 0;
      queue[i].packets := 0;
      queue[i].front_sent := 0;
      queue[i].back_written := 1;
      for e: entry_t do
        queue[i].entry[e].valid := false;
      end;
      queue[i].front := 0;
      queue[i].heads_in_ram := 0;
      queue[i].land_valid := false;
      queue[i].refill_valid := false;
      queue[i].refill_pending := false;
      queue[i].sending := false;
      queue[i].body_left := 0;
      queue[i].owner := false;
      queue[i].eligible := false;
    end;
    stall := 0;
    for o: output_t do
      if o = 0 then
        link_priority[o] := first_link;
      else
        link_priority[o] := second_link;
      end;
      credit[o] := CREDITS;
      downstream[o] := 0;
      out_left[o] := 0;
      undefine out_input[o];
    end;
  end;
end;

-- ONE CLOCK CYCLE
-- Arrival code 0 is no flit, 1 a body, 2 a one-flit head and 3 a long head.
-- Return code bit o is a credit from the downstream queue of link o, and
-- route[i] picks the mask of the head that loads an entry of input i.
procedure cycle(arrival: arrivals_t; code: code_t; route: routes_t);
var
  written: array [input_t] of boolean;
  capture: array [input_t] of boolean;
  head_waiting: array [input_t] of boolean;
  load_slot: array [input_t] of entry_t;
  last_flit: array [input_t] of boolean;
  next_valid: array [input_t] of boolean;
  next_mask: array [input_t] of mask_t;
  handover: array [input_t] of boolean;
  other_waiting: array [input_t] of boolean;
  own_ok_sent: array [input_t] of boolean;
  own_ok_idle: array [input_t] of boolean;
  eligible_if_granted: array [input_t] of boolean;
  eligible_if_idle: array [input_t] of boolean;
  picked: array [input_t] of array [output_t] of boolean;
  link_grant: array [input_t] of array [output_t] of boolean;
  blocked: array [output_t] of boolean;
  vc_grant: array [input_t] of boolean;
  vc_grant_output: array [input_t] of output_t;
  grant: array [input_t] of boolean;
  pop: array [input_t] of boolean;
  commit: array [input_t] of boolean;
  commit_head: array [input_t] of head_t;
  requesters: 0..INPUTS;
  grants: 0..OUTPUTS;
  winner: input_t;
  found: boolean;
  taken: array [output_t] of boolean;
  o: output_t;
  f: entry_t;
  occ: flits_t;
  scan: 0..DEPTH;
  refill_on_pick: boolean;
  refill_need: boolean;
  refill_issue: boolean;
  needs_grant: boolean;
  full: boolean;
  new_head: head_t;
begin
  -- VC ALLOCATION
  -- Each requester picks the first free link of its mask, counting from its
  -- own starting link, and each link grants one of the requesters that
  -- picked it. A link's priority moves only when the link is granted.
  for i: input_t do
    found := false;
    for k: output_t do
      o := (i + k) % OUTPUTS;
      picked[i][o] := !found & candidate(i, o, code);
      if picked[i][o] then
        found := true;
      end;
    end;
  end;

  for p: output_t do
    blocked[p] := link_waiting(p);
    requesters := 0;
    for i: input_t do
      link_grant[i][p] := false;
      if picked[i][p] then
        requesters := requesters + 1;
        winner := i;
      end;
    end;
    if requesters > 1 then
      winner := link_priority[p];
    end;
    if requesters > 0 then
      link_grant[winner][p] := true;
      link_priority[p] := (winner + 1) % INPUTS;
    end;
  end;

  for i: input_t do
    vc_grant[i] := false;
    undefine vc_grant_output[i];
    grants := 0;
    for p: output_t do
      if link_grant[i][p] then
        vc_grant[i] := true;
        vc_grant_output[i] := p;
        grants := grants + 1;
      end;
    end;
    assert grants <= 1 "a queue is granted two link channels";
  end;

  -- Heads that picked different links are all granted in the cycle.
  for p: output_t do
    requesters := 0;
    grants := 0;
    for i: input_t do
      if picked[i][p] then
        requesters := requesters + 1;
      end;
      if link_grant[i][p] then
        grants := grants + 1;
      end;
    end;
    assert requesters = 0 | grants = 1 "a link that a head picked grants none of them";
  end;

  -- SWITCH ALLOCATION
  -- With one hop class a link has one channel, which has one owner, so an
  -- output stage never sees two requests and its priority is left out.
  for i: input_t do
    grant[i] := false;
    assert !queue[i].eligible | queue[i].owner "eligible queue owns no channel";
  end;
  for p: output_t do
    requesters := 0;
    for i: input_t do
      if queue[i].eligible & queue[i].owned_output = p then
        requesters := requesters + 1;
        winner := i;
      end;
    end;
    assert requesters <= 1 "two queues request one output";
    if requesters > 0 then
      grant[winner] := true;
    end;
  end;

  -- PER QUEUE DECISIONS
  for i: input_t do
    f := queue[i].front;
    occ := occupancy(i);
    written[i] := queue[i].in_valid;
    full := queue[i].entry[0].valid & queue[i].entry[1].valid;
    pop[i] := grant[i] & !queue[i].sending;

    -- capture on its own path, into an entry free at the start of the cycle
    load_slot[i] := f;
    if queue[i].entry[0].valid != queue[i].entry[1].valid then
      load_slot[i] := 1 - f;
    end;
    capture[i] := written[i] & queue[i].in_head & !full & queue[i].heads_in_ram = 0;
    head_waiting[i] := written[i] & queue[i].in_head & !capture[i];
    assert !(capture[i] & queue[i].refill_valid) "a capture and a refill load one queue in one cycle";

    -- hand-over at the tail
    undefine next_mask[i];
    if queue[i].sending then
      last_flit[i] := queue[i].body_left = 1;
      next_valid[i] := queue[i].entry[f].valid;
      if next_valid[i] then
        next_mask[i] := queue[i].entry[f].mask;
      end;
    else
      last_flit[i] := queue[i].entry[f].valid & queue[i].entry[f].head.length = 1;
      next_valid[i] := queue[i].entry[1 - f].valid;
      if next_valid[i] then
        next_mask[i] := queue[i].entry[1 - f].mask;
      end;
    end;
    handover[i] := false;
    other_waiting[i] := false;
    own_ok_sent[i] := false;
    own_ok_idle[i] := false;
    if queue[i].owner then
      o := queue[i].owned_output;
      for j: input_t do
        if j != i & vc_request(j) & allows(queue[j].entry[queue[j].front].mask, o) then
          other_waiting[i] := true;
        end;
      end;
      own_ok_sent[i] := credit[o] > 1 | (credit[o] = 1 & returned(code, o));
      own_ok_idle[i] := credit[o] > 0 | returned(code, o);
      if next_valid[i] then
        if allows(next_mask[i], o) then
          handover[i] := !blocked[o];
        end;
      end;
    end;

    -- eligibility one grant ahead
    if last_flit[i] then
      eligible_if_granted[i] := handover[i] & own_ok_sent[i];
    else
      eligible_if_granted[i] := (occ > 1 | (occ = 1 & written[i])) & own_ok_sent[i];
    end;
    if queue[i].owner then
      if queue[i].sending then
        eligible_if_idle[i] := (occ != 0 | written[i]) & own_ok_idle[i];
      else
        eligible_if_idle[i] := queue[i].entry[f].valid & own_ok_idle[i];
      end;
    else
      eligible_if_idle[i] := vc_grant[i];
    end;

    -- refill issue: with the head's pick, or alone when the read port is free
    refill_on_pick := !queue[i].sending & queue[i].heads_in_ram != 0 & !queue[i].refill_pending;
    refill_need := !full & queue[i].heads_in_ram != 0 & !queue[i].refill_pending;
    refill_issue := (queue[i].eligible & refill_on_pick) | (!queue[i].eligible & refill_need);
    needs_grant := queue[i].eligible & refill_on_pick & full;
    commit[i] := refill_issue & (!needs_grant | grant[i]);
    undefine commit_head[i];
    if commit[i] then
      scan := first_waiting(i) + valid_entries(i);
      assert scan < queue[i].packets "refill of a head that is not in the queue";
      commit_head[i] := queue[i].packet[scan];
    end;
  end;

  -- DEADLOCK AND STARVATION
  -- A queue that can move must be granted within a bounded number of
  -- cycles. The start states make the inputs symmetric, so only the first
  -- is timed.
  if must_progress(0) & !grant[0] then
    stall := stall + 1;
    assert stall < STALL_LIMIT "a queue that can move waits: deadlock or starvation";
  else
    stall := 0;
  end;

  -- OUTPUT CHANNELS
  for p: output_t do
    taken[p] := false;
  end;
  for i: input_t do
    if grant[i] then
      o := queue[i].owned_output;
      assert credit[o] > 0 "flit sent without credit";
      taken[o] := true;
      downstream[o] := downstream[o] + 1;
      if queue[i].sending then
        assert out_left[o] > 0 & out_input[o] = i "body flit on a channel that another packet holds";
        out_left[o] := out_left[o] - 1;
      else
        assert out_left[o] = 0 "head flit inside another packet on its channel";
        out_left[o] := queue[i].entry[queue[i].front].head.length - 1;
        out_input[o] := i;
      end;
      if out_left[o] = 0 then
        undefine out_input[o];
      end;
    end;
  end;
  for p: output_t do
    if returned(code, p) then
      downstream[p] := downstream[p] - 1;
    end;
    if taken[p] & !returned(code, p) then
      credit[p] := credit[p] - 1;
    elsif returned(code, p) & !taken[p] then
      credit[p] := credit[p] + 1;
    end;
  end;

  -- QUEUE STATE
  for i: input_t do
    f := queue[i].front;

    -- grant: the head leaves from its entry, a body from the SRAM
    if grant[i] then
      assert occupancy(i) > 0 "flit granted from an empty queue";
      if !queue[i].sending then
        assert queue[i].entry[f].valid "head granted without an entry";
        assert queue[i].front_sent = 0 & queue[i].entry[f].head = queue[i].packet[0] "head sent out of order";
        queue[i].body_left := queue[i].entry[f].head.length - 1;
        queue[i].sending := queue[i].entry[f].head.length > 1;
      else
        queue[i].body_left := queue[i].body_left - 1;
        if queue[i].body_left = 0 then
          queue[i].sending := false;
        end;
      end;
      if last_flit[i] then
        -- The link passes on to the next packet when it may use the link and
        -- no head of another queue waits for that link.
        if next_valid[i] & allows(next_mask[i], queue[i].owned_output) then
          assert handover[i] | other_waiting[i] "tail releases a channel that its next packet could keep";
          assert !handover[i] | !other_waiting[i] "tail keeps a channel that a head of another queue waits for";
        end;
        queue[i].owner := handover[i];
        if !handover[i] then
          undefine queue[i].owned_output;
        end;
      end;
      queue[i].front_sent := queue[i].front_sent + 1;
      if queue[i].front_sent = queue[i].packet[0].length then
        for p: slot_t do
          if p < DEPTH - 1 then
            queue[i].packet[p] := queue[i].packet[p + 1];
          end;
        end;
        undefine queue[i].packet[DEPTH - 1];
        queue[i].packets := queue[i].packets - 1;
        queue[i].front_sent := 0;
      end;
    end;

    if vc_grant[i] then
      queue[i].owner := true;
      queue[i].owned_output := vc_grant_output[i];
    end;

    if grant[i] then
      queue[i].eligible := eligible_if_granted[i];
    else
      queue[i].eligible := eligible_if_idle[i];
    end;

    -- head entries
    -- A refill loads the entry that the load slot names when it lands.
    for e: entry_t do
      if pop[i] & f = e then
        queue[i].entry[e].valid := false;
        undefine queue[i].entry[e].head;
        undefine queue[i].entry[e].mask;
      end;
    end;
    if capture[i] then
      assert !queue[i].entry[load_slot[i]].valid "capture overwrites a waiting head";
      queue[i].entry[load_slot[i]].valid := true;
      queue[i].entry[load_slot[i]].head := queue[i].in_packet;
      queue[i].entry[load_slot[i]].mask := mask_of(i, route[i]);
    end;
    if queue[i].refill_valid then
      assert !queue[i].entry[load_slot[i]].valid "refill overwrites a waiting head";
      queue[i].entry[load_slot[i]].valid := true;
      queue[i].entry[load_slot[i]].head := queue[i].refill_head;
      queue[i].entry[load_slot[i]].mask := mask_of(i, route[i]);
      queue[i].heads_in_ram := queue[i].heads_in_ram - 1;
    end;
    if pop[i] then
      queue[i].front := 1 - f;
    end;
    if head_waiting[i] then
      queue[i].heads_in_ram := queue[i].heads_in_ram + 1;
    end;

    -- refill pipeline: read, then route, then load
    queue[i].refill_pending := (queue[i].refill_pending & !queue[i].refill_valid) | commit[i];
    queue[i].refill_valid := queue[i].land_valid;
    undefine queue[i].refill_head;
    if queue[i].land_valid then
      queue[i].refill_head := queue[i].land_head;
    end;
    queue[i].land_valid := commit[i];
    undefine queue[i].land_head;
    if commit[i] then
      queue[i].land_head := commit_head[i];
    end;

    -- SRAM write of the input register
    if written[i] then
      assert occupancy(i) < DEPTH "flit written into a full queue";
      if queue[i].in_head then
        queue[i].packet[queue[i].packets] := queue[i].in_packet;
        queue[i].packets := queue[i].packets + 1;
        queue[i].back_written := 1;
      else
        assert queue[i].packets > 0 "body written without its head";
        queue[i].back_written := queue[i].back_written + 1;
      end;
    end;

    -- receive pins into the input register
    queue[i].in_valid := arrival[i] != 0;
    queue[i].in_head := arrival[i] >= 2;
    undefine queue[i].in_packet;
    if arrival[i] = 1 then
      queue[i].bodies_to_send := queue[i].bodies_to_send - 1;
    elsif arrival[i] >= 2 then
      if arrival[i] = 2 then
        new_head.length := 1;
      else
        new_head.length := LONG;
      end;
      new_head.sequence := queue[i].next_sequence;
      queue[i].in_packet := new_head;
      queue[i].bodies_to_send := new_head.length - 1;
      queue[i].next_sequence := (queue[i].next_sequence + 1) % SEQUENCES;
    end;
    if !queue[i].in_valid then
      undefine queue[i].in_head;
    end;
  end;
end;

-- The sender has a credit when the queue and the input register leave a slot.
function arrival_allowed(i: input_t; a: arrival_t): boolean;
var
  used: 0..DEPTH+1;
begin
  if a = 0 then
    return true;
  end;
  used := occupancy(i);
  if queue[i].in_valid then
    used := used + 1;
  end;
  if used >= DEPTH then
    return false;
  end;
  if a = 1 then
    return queue[i].bodies_to_send > 0;
  end;
  return queue[i].bodies_to_send = 0;
end;

function returns_allowed(code: code_t): boolean;
begin
  for o: output_t do
    if returned(code, o) & downstream[o] = 0 then
      return false;
    end;
  end;
  return true;
end;

-- A head loads an entry when it is captured or its refill lands. The two
-- never meet in one queue, which the cycle checks.
function route_allowed(i: input_t; r: route_t): boolean;
begin
  if queue[i].refill_valid then
    return true;
  end;
  if queue[i].in_valid & queue[i].in_head then
    if !(queue[i].entry[0].valid & queue[i].entry[1].valid) & queue[i].heads_in_ram = 0 then
      return true;
    end;
  end;
  return r = 0;
end;

ruleset r0: route_t; r1: route_t; a0: arrival_t; a1: arrival_t; code: code_t do
  rule "clock cycle"
    route_allowed(0, r0) & route_allowed(1, r1)
    & arrival_allowed(0, a0) & arrival_allowed(1, a1) & returns_allowed(code)
  ==>
  var
    arrival: arrivals_t;
    route: routes_t;
  begin
    arrival[0] := a0;
    arrival[1] := a1;
    route[0] := r0;
    route[1] := r1;
    cycle(arrival, code, route);
  end;
end;

-- PROPERTIES
invariant "an output channel has at most one owner"
  forall i: input_t do
    forall j: input_t do
      i = j | !queue[i].owner | !queue[j].owner
      | queue[i].owned_output != queue[j].owned_output
    end
  end;

invariant "registered eligibility equals the eligibility it stands for"
  forall i: input_t do
    queue[i].eligible = ideal_eligible(i)
  end;

invariant "head entries hold the oldest waiting heads in order"
  forall i: input_t do
    entries_in_order(i)
  end;

invariant "heads in the SRAM are the waiting heads without an entry"
  forall i: input_t do
    queue[i].heads_in_ram + valid_entries(i) + first_waiting(i) = queue[i].packets
  end;

invariant "a queue sends only while it owns its channel"
  forall i: input_t do
    !queue[i].sending | queue[i].owner
  end;

invariant "a pending refill is in the read pipeline"
  forall i: input_t do
    !queue[i].refill_pending | queue[i].land_valid | queue[i].refill_valid
  end;

invariant "credits and downstream flits add up to the depth"
  forall o: output_t do
    credit[o] + downstream[o] = CREDITS
  end;
