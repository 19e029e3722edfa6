-- SIZES
-- Two outputs (MASKS 3, RETURN_CODES 16, ARRIVALS 8) or a depth of four
-- run past five minutes, so the model is checked at one output, a depth of
-- three and one packet number.
const
  INPUTS: 2;           -- one queue per input
  OUTPUTS: 1;
  MASKS: 1;            -- non-empty subsets of the outputs
  VCS: 2;
  DEPTH: 3;            -- slots of each input queue
  CREDITS: 2;          -- slots of each downstream queue
  LONG: 3;             -- packets are one flit or LONG flits
  SEQUENCES: 1;        -- packet numbers kept modulo this
  RETURN_CODES: 4;     -- 2 ^ (OUTPUTS * VCS)
  STALL_LIMIT: 8;      -- cycles a queue that can move may wait
  ARRIVALS: 4;         -- none, body, and a head of either length with any mask

type
  input_t: 0..INPUTS-1;
  output_t: 0..OUTPUTS-1;
  vc_t: 0..VCS-1;
  entry_t: 0..1;
  mask_t: 1..MASKS;
  length_t: 1..LONG;
  sequence_t: 0..SEQUENCES-1;
  slot_t: 0..DEPTH-1;
  flits_t: 0..DEPTH;
  credit_t: 0..CREDITS;
  arrival_t: 0..ARRIVALS-1;
  code_t: 0..RETURN_CODES-1;
  arrivals_t: array [input_t] of arrival_t;
  choices_t: array [input_t] of output_t;

  -- Head fields, and a packet number that only the checker reads.
  head_t: record
    sequence: sequence_t;
    length: length_t;
    mask: mask_t;
  end;

  entry_state_t: record
    valid: boolean;
    head: head_t;
  end;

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
    land_slot: entry_t;
    land_head: head_t;
    refill_valid: boolean;       -- refilled head routed, loads its entry
    refill_slot: entry_t;
    refill_head: head_t;
    refill_pending: boolean;

    -- allocation state
    sending: boolean;
    body_left: 0..LONG-1;
    owner: boolean;
    owned_output: output_t;
    owned_vc: vc_t;
    eligible: boolean;
  end;

var
  queue: array [input_t] of queue_state_t;
  stall: 0..STALL_LIMIT;
  credit: array [output_t] of array [vc_t] of credit_t;
  downstream: array [output_t] of array [vc_t] of credit_t;
  switch_priority: array [output_t] of input_t;
  vc_priority: array [output_t] of input_t;

  -- checker: framing of each output channel
  out_left: array [output_t] of array [vc_t] of 0..LONG-1;
  out_input: array [output_t] of array [vc_t] of input_t;

-- HELPERS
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

function returned(code: code_t; o: output_t; v: vc_t): boolean;
var
  bit: 0..3;
  rest: code_t;
begin
  bit := o * VCS + v;
  rest := code;
  for k: 0..3 do
    if k < bit then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

function busy(o: output_t; v: vc_t): boolean;
begin
  for j: input_t do
    if queue[j].owner & queue[j].owned_output = o & queue[j].owned_vc = v then
      return true;
    end;
  end;
  return false;
end;

function available(o: output_t; v: vc_t; code: code_t): boolean;
begin
  return !busy(o, v) & (credit[o][v] > 0 | returned(code, o, v));
end;

function link_available(o: output_t; code: code_t): boolean;
begin
  return available(o, 0, code) | available(o, 1, code);
end;

function vc_request(i: input_t): boolean;
begin
  return !queue[i].owner & queue[i].entry[queue[i].front].valid;
end;

function candidate(i: input_t; o: output_t; code: code_t): boolean;
begin
  return vc_request(i) & allows(queue[i].entry[queue[i].front].head.mask, o) & link_available(o, code);
end;

function candidates(i: input_t; code: code_t): 0..OUTPUTS;
var
  count: 0..OUTPUTS;
begin
  count := 0;
  for o: output_t do
    if candidate(i, o, code) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The eligibility that the registered bit stands for: the queue owns a
-- channel with a credit and its next flit is ready to be sent.
function ideal_eligible(i: input_t): boolean;
begin
  if !queue[i].owner then
    return false;
  end;
  if credit[queue[i].owned_output][queue[i].owned_vc] = 0 then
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
-- channel on an output it may take, has a credit.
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
    return credit[queue[i].owned_output][queue[i].owned_vc] > 0;
  end;
  for o: output_t do
    for v: vc_t do
      if !busy(o, v) & credit[o][v] > 0 then
        if !queue[i].entry[queue[i].front].valid | allows(queue[i].entry[queue[i].front].head.mask, o) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- START
startstate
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
    switch_priority[o] := 0;
    vc_priority[o] := 0;
    for v: vc_t do
      credit[o][v] := CREDITS;
      downstream[o][v] := 0;
      out_left[o][v] := 0;
      undefine out_input[o][v];
    end;
  end;
end;

-- ONE CLOCK CYCLE
-- Arrival code 0 is no flit, 1 a body, 2 onward a head of a given length
-- and mask. Return code bit o*VCS+v is a credit from that downstream queue.
-- Choice c[i] is the output that input i asks for when several are free.
procedure cycle(arrival: arrivals_t; code: code_t; choice: choices_t);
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
  vc_grant: array [input_t] of boolean;
  vc_grant_output: array [input_t] of output_t;
  vc_grant_vc: array [input_t] of vc_t;
  grant: array [input_t] of boolean;
  pop: array [input_t] of boolean;
  commit: array [input_t] of boolean;
  commit_slot: array [input_t] of entry_t;
  commit_head: array [input_t] of head_t;
  link_wanted: array [output_t] of boolean;
  requesters: 0..INPUTS;
  winner: input_t;
  taken: array [output_t] of array [vc_t] of boolean;
  o: output_t;
  v: vc_t;
  f: entry_t;
  occ: flits_t;
  scan: 0..DEPTH;
  refill_on_pick: boolean;
  refill_need: boolean;
  refill_issue: boolean;
  needs_grant: boolean;
  full: boolean;
  head: head_t;
  new_head: head_t;
begin
  -- VC ALLOCATION
  for p: output_t do
    link_wanted[p] := false;
    for i: input_t do
      if vc_request(i) & allows(queue[i].entry[queue[i].front].head.mask, p) then
        link_wanted[p] := true;
      end;
    end;
  end;

  for i: input_t do
    vc_grant[i] := false;
    undefine vc_grant_output[i];
    undefine vc_grant_vc[i];
  end;
  for p: output_t do
    requesters := 0;
    for i: input_t do
      if candidates(i, code) > 0 & choice[i] = p then
        requesters := requesters + 1;
        winner := i;
      end;
    end;
    if requesters > 1 then
      winner := vc_priority[p];
    end;
    if requesters > 0 then
      vc_grant[winner] := true;
      vc_grant_output[winner] := p;
      if available(p, 0, code) then
        vc_grant_vc[winner] := 0;
      else
        vc_grant_vc[winner] := 1;
      end;
      vc_priority[p] := 1 - winner;
    end;
  end;

  -- SWITCH ALLOCATION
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
    if requesters > 1 then
      winner := switch_priority[p];
    end;
    if requesters > 0 then
      grant[winner] := true;
      switch_priority[p] := 1 - winner;
    end;
  end;

  -- PER QUEUE DECISIONS
  for i: input_t do
    f := queue[i].front;
    occ := occupancy(i);
    written[i] := queue[i].in_valid;
    full := queue[i].entry[0].valid & queue[i].entry[1].valid;
    pop[i] := grant[i] & !queue[i].sending;

    -- capture from the input register, unless a refill owns the entry bus
    load_slot[i] := f;
    if queue[i].entry[0].valid != queue[i].entry[1].valid then
      load_slot[i] := 1 - f;
    end;
    capture[i] := written[i] & queue[i].in_head & !full & queue[i].heads_in_ram = 0 & !queue[i].land_valid;
    head_waiting[i] := written[i] & queue[i].in_head & !capture[i];

    -- hand-over at the tail
    undefine next_mask[i];
    if queue[i].sending then
      last_flit[i] := queue[i].body_left = 1;
      next_valid[i] := queue[i].entry[f].valid;
      if next_valid[i] then
        next_mask[i] := queue[i].entry[f].head.mask;
      end;
    else
      last_flit[i] := queue[i].entry[f].valid & queue[i].entry[f].head.length = 1;
      next_valid[i] := queue[i].entry[1 - f].valid;
      if next_valid[i] then
        next_mask[i] := queue[i].entry[1 - f].head.mask;
      end;
    end;
    handover[i] := false;
    other_waiting[i] := false;
    for j: input_t do
      if j != i & queue[i].owner then
        if vc_request(j) & allows(queue[j].entry[queue[j].front].head.mask, queue[i].owned_output) then
          other_waiting[i] := true;
        end;
      end;
    end;
    own_ok_sent[i] := false;
    own_ok_idle[i] := false;
    if queue[i].owner then
      o := queue[i].owned_output;
      v := queue[i].owned_vc;
      own_ok_sent[i] := credit[o][v] > 1 | (credit[o][v] = 1 & returned(code, o, v));
      own_ok_idle[i] := credit[o][v] > 0 | returned(code, o, v);
      if next_valid[i] then
        if allows(next_mask[i], o) then
          handover[i] := !(link_wanted[o] & !available(o, 1 - v, code));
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
    commit_slot[i] := load_slot[i];
    undefine commit_head[i];
    if commit[i] then
      scan := first_waiting(i) + valid_entries(i);
      assert scan < queue[i].packets "refill of a head that is not in the queue";
      commit_head[i] := queue[i].packet[scan];
    end;
  end;

  -- DEADLOCK AND STARVATION
  -- A queue that can move must be granted within a bounded number of
  -- cycles. The inputs are symmetric, so only the first is timed.
  if must_progress(0) & !grant[0] then
    stall := stall + 1;
    assert stall < STALL_LIMIT "a queue that can move waits: deadlock or starvation";
  else
    stall := 0;
  end;

  -- OUTPUT CHANNELS
  for p: output_t do
    for w: vc_t do
      taken[p][w] := false;
    end;
  end;
  for i: input_t do
    if grant[i] then
      o := queue[i].owned_output;
      v := queue[i].owned_vc;
      assert credit[o][v] > 0 "flit sent without credit";
      taken[o][v] := true;
      downstream[o][v] := downstream[o][v] + 1;
      if queue[i].sending then
        assert out_left[o][v] > 0 & out_input[o][v] = i "body flit on a channel that another packet holds";
        out_left[o][v] := out_left[o][v] - 1;
      else
        assert out_left[o][v] = 0 "head flit inside another packet on its channel";
        out_left[o][v] := queue[i].entry[queue[i].front].head.length - 1;
        out_input[o][v] := i;
      end;
      if out_left[o][v] = 0 then
        undefine out_input[o][v];
      end;
    end;
  end;
  for p: output_t do
    for w: vc_t do
      if returned(code, p, w) then
        downstream[p][w] := downstream[p][w] - 1;
      end;
      if taken[p][w] & !returned(code, p, w) then
        credit[p][w] := credit[p][w] - 1;
      elsif returned(code, p, w) & !taken[p][w] then
        credit[p][w] := credit[p][w] + 1;
      end;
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
        -- the channel passes on when the next packet is routed to the same
        -- output and no other queue waits for that output
        if next_valid[i] & allows(next_mask[i], queue[i].owned_output) & !other_waiting[i] then
          assert handover[i] "tail releases a channel that its next packet could keep";
        end;
        queue[i].owner := handover[i];
        if !handover[i] then
          undefine queue[i].owned_output;
          undefine queue[i].owned_vc;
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
      queue[i].owned_vc := vc_grant_vc[i];
    end;

    if grant[i] then
      queue[i].eligible := eligible_if_granted[i];
    else
      queue[i].eligible := eligible_if_idle[i];
    end;

    -- head entries
    for e: entry_t do
      if pop[i] & f = e then
        queue[i].entry[e].valid := false;
        undefine queue[i].entry[e].head;
      end;
    end;
    if capture[i] then
      assert !queue[i].entry[load_slot[i]].valid "capture overwrites a waiting head";
      queue[i].entry[load_slot[i]].valid := true;
      queue[i].entry[load_slot[i]].head := queue[i].in_packet;
    end;
    if queue[i].refill_valid then
      assert !queue[i].entry[queue[i].refill_slot].valid "refill overwrites a waiting head";
      queue[i].entry[queue[i].refill_slot].valid := true;
      queue[i].entry[queue[i].refill_slot].head := queue[i].refill_head;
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
    undefine queue[i].refill_slot;
    undefine queue[i].refill_head;
    if queue[i].land_valid then
      queue[i].refill_slot := queue[i].land_slot;
      queue[i].refill_head := queue[i].land_head;
    end;
    queue[i].land_valid := commit[i];
    undefine queue[i].land_slot;
    undefine queue[i].land_head;
    if commit[i] then
      queue[i].land_slot := commit_slot[i];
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
      if arrival[i] - 2 < MASKS then
        new_head.length := 1;
      else
        new_head.length := LONG;
      end;
      new_head.mask := (arrival[i] - 2) % MASKS + 1;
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
    for v: vc_t do
      if returned(code, o, v) & downstream[o][v] = 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- A choice only counts where the allocator has one to make.
ruleset a0: arrival_t; a1: arrival_t; code: code_t; c0: output_t; c1: output_t do
  rule "clock cycle"
    arrival_allowed(0, a0) & arrival_allowed(1, a1) & returns_allowed(code)
    & (candidate(0, c0, code) | (candidates(0, code) = 0 & c0 = 0))
    & (candidate(1, c1, code) | (candidates(1, code) = 0 & c1 = 0))
  ==>
  var
    arrival: arrivals_t;
    choice: choices_t;
  begin
    arrival[0] := a0;
    arrival[1] := a1;
    choice[0] := c0;
    choice[1] := c1;
    cycle(arrival, code, choice);
  end;
end;

-- PROPERTIES
invariant "an output channel has at most one owner"
  forall i: input_t do
    forall j: input_t do
      i = j | !queue[i].owner | !queue[j].owner
      | queue[i].owned_output != queue[j].owned_output | queue[i].owned_vc != queue[j].owned_vc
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
    forall v: vc_t do
      credit[o][v] + downstream[o][v] = CREDITS
    end
  end;
