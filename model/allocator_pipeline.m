-- SIZES
-- One input with two queues whose heads ask for the same two links of one
-- hop class, as the local input's queues do at one VC per class. A depth of
-- four lets a backed-up queue hold three heads in its entries and more in
-- the SRAM. Queue 0 carries packets of one and two flits, so that the body
-- count that a refill guesses is sometimes wrong, and its heads may take
-- either link. Queue 1 carries one-flit packets, and each of its heads may
-- take its own link or either link. With per-head masks on queue 0 as well,
-- or two-flit packets on both queues, the model ran past five minutes.
const
  QUEUES: 2;           -- queues of the input
  LINKS: 2;            -- links of the output hop class, one channel each
  ENTRIES: 3;          -- head entries of each queue
  DEPTH: 4;            -- slots of each queue
  CREDITS: 1;          -- slots of each downstream queue
  LONG: 2;             -- packets are one to LONG flits
  IDLE_BOUND: 3;       -- entries and refills in flight of a queue not served
  SERVED_BOUND: 5;     -- the same while its front head is served
  STALL_LIMIT: 7;      -- cycles a queue that can move may wait
  LONG_QUEUES: 1;      -- queues below this carry packets of up to LONG flits
  CHOOSING_QUEUE: 1;   -- its heads take their own link or either link
  ARRIVALS: 1 + QUEUES * (LONG + 1);

type
  queue_t: 0..QUEUES-1;
  link_t: 0..LINKS-1;
  entry_t: 0..ENTRIES-1;
  entries_t: 0..ENTRIES;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  length_t: 1..LONG;
  word_t: 0..LONG;      -- 0 a body flit, n the head of a packet of n flits
  mask_t: 1..3;         -- bit o allows link o
  route_t: 0..1;        -- the queue's own link, or either link
  credit_t: 0..CREDITS;
  code_t: 0..3;         -- bit o returns a credit of link o
  arrival_t: 0..ARRIVALS-1;
  routes_t: array [queue_t] of route_t;

  entry_state_t: record
    valid: boolean;
    length: length_t;
    mask: mask_t;
    slot: slot_t;       -- read by the checker only, the RTL keeps no slot
  end;

  refill_state_t: record
    valid: boolean;
    slot: slot_t;
    word: word_t;       -- the SRAM word at the slot when it was read
    stale: boolean;     -- checker only, the slot was written after the read
  end;

  queue_state_t: record
    -- sender of the queue's virtual channel
    bodies_to_send: 0..LONG-1;

    -- SRAM region, written and unsent flits from the read pointer on
    ram: array [slot_t] of word_t;
    read_pointer: slot_t;
    occupancy: count_t;

    -- head entries, a ring of three
    entry: array [entry_t] of entry_state_t;
    front: entry_t;
    load: entry_t;

    -- refills
    heads_in_ram: count_t;
    scan: slot_t;
    fetch: slot_t;
    last_length: length_t;
    reading: refill_state_t;    -- read issued in the last cycle
    landing: refill_state_t;    -- refill register

    -- allocation
    sending: boolean;
    body_left: 0..LONG-1;
    owner: boolean;
    owned_output: link_t;
    eligible: boolean;
  end;

var
  queue: array [queue_t] of queue_state_t;
  in_valid: boolean;                        -- input register
  in_queue: queue_t;
  in_word: word_t;
  route_enable: boolean;
  credit: array [link_t] of credit_t;
  downstream: array [link_t] of credit_t;
  link_priority: array [link_t] of queue_t;
  input_priority: queue_t;
  refill_priority: queue_t;
  stall: array [queue_t] of 0..STALL_LIMIT;

  -- checker: framing of each output channel
  out_left: array [link_t] of 0..LONG-1;
  out_queue: array [link_t] of queue_t;

-- FUNCTIONS
function mask_of(q: queue_t; r: route_t): mask_t;
begin
  if r = 1 then
    return 3;
  end;
  if q = 0 then
    return 1;
  end;
  return 2;
end;

function allows(mask: mask_t; o: link_t): boolean;
begin
  if o = 0 then
    return mask % 2 = 1;
  end;
  return (mask / 2) % 2 = 1;
end;

function returned(code: code_t; o: link_t): boolean;
begin
  if o = 0 then
    return code % 2 = 1;
  end;
  return (code / 2) % 2 = 1;
end;

function valid_entries(q: queue_t): entries_t;
var
  count: entries_t;
begin
  count := 0;
  for e: entry_t do
    if queue[q].entry[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_flight(q: queue_t): 0..2;
var
  count: 0..2;
begin
  count := 0;
  if queue[q].reading.valid then
    count := count + 1;
  end;
  if queue[q].landing.valid then
    count := count + 1;
  end;
  return count;
end;

-- The fetch window: a slot that holds a written, unsent flit.
function holds_flit(q: queue_t; s: slot_t): boolean;
begin
  return (s + DEPTH - queue[q].read_pointer) % DEPTH < queue[q].occupancy;
end;

function write_slot(q: queue_t): slot_t;
begin
  return (queue[q].read_pointer + queue[q].occupancy) % DEPTH;
end;

function front_valid(q: queue_t): boolean;
begin
  return queue[q].entry[queue[q].front].valid;
end;

function busy(o: link_t): boolean;
begin
  for q: queue_t do
    if queue[q].owner & queue[q].owned_output = o then
      return true;
    end;
  end;
  return false;
end;

function available(o: link_t; code: code_t): boolean;
begin
  return !busy(o) & (credit[o] > 0 | returned(code, o));
end;

function vc_request(q: queue_t): boolean;
begin
  return route_enable & !queue[q].owner & front_valid(q);
end;

function candidate(q: queue_t; o: link_t; code: code_t): boolean;
begin
  return vc_request(q) & allows(queue[q].entry[queue[q].front].mask, o) & available(o, code);
end;

-- A head waits for VC allocation with this link in its mask.
function link_waiting(o: link_t): boolean;
begin
  for q: queue_t do
    if vc_request(q) & allows(queue[q].entry[queue[q].front].mask, o) then
      return true;
    end;
  end;
  return false;
end;

-- The front head is served: the queue owns a channel or its head waits for
-- VC allocation. Drops are not modelled.
function served(q: queue_t): boolean;
begin
  return queue[q].owner | (route_enable & front_valid(q));
end;

function refill_loads(q: queue_t): boolean;
begin
  return queue[q].landing.valid & queue[q].landing.slot = queue[q].scan
    & queue[q].heads_in_ram > 0 & valid_entries(q) < ENTRIES;
end;

function capture_loads(q: queue_t): boolean;
begin
  return in_valid & in_queue = q & in_word > 0
    & queue[q].heads_in_ram = 0 & valid_entries(q) < ENTRIES;
end;

-- The eligibility that the registered bit stands for: the queue owns a
-- channel with a credit and its next flit is ready to be sent.
function ideal_eligible(q: queue_t): boolean;
begin
  if !queue[q].owner then
    return false;
  end;
  if credit[queue[q].owned_output] = 0 then
    return false;
  end;
  if queue[q].sending then
    return queue[q].occupancy > 0;
  end;
  return front_valid(q);
end;

-- The queue holds the next flit of its stream, and its channel, or a free
-- channel on a link its head may take, has a credit.
function must_progress(q: queue_t): boolean;
var
  f: entry_t;
begin
  f := queue[q].front;
  if queue[q].sending then
    if queue[q].occupancy = 0 then
      return false;
    end;
  elsif !queue[q].entry[f].valid & queue[q].heads_in_ram = 0 then
    return false;
  end;
  if queue[q].owner then
    return credit[queue[q].owned_output] > 0;
  end;
  if !route_enable then
    return false;
  end;
  for o: link_t do
    if !busy(o) & credit[o] > 0 then
      if !queue[q].entry[f].valid | allows(queue[q].entry[f].mask, o) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- CHECKER
-- Offset from the read pointer of the first head after the packet being
-- sent and the packets of the valid entries, or OUT_OF_ORDER when the
-- entries do not hold the oldest waiting heads in order.
const
  OUT_OF_ORDER: ENTRIES * LONG + DEPTH;

function after_entries(q: queue_t): 0..OUT_OF_ORDER;
var
  position: 0..OUT_OF_ORDER;
  count: entries_t;
  e: entry_t;
  s: slot_t;
begin
  position := 0;
  if queue[q].sending then
    position := queue[q].body_left;
  end;
  count := valid_entries(q);
  for k: entry_t do
    e := (queue[q].front + k) % ENTRIES;
    if k < count then
      if !queue[q].entry[e].valid | position >= queue[q].occupancy then
        return OUT_OF_ORDER;
      end;
      s := (queue[q].read_pointer + position) % DEPTH;
      if queue[q].entry[e].slot != s | queue[q].ram[s] != queue[q].entry[e].length then
        return OUT_OF_ORDER;
      end;
      position := position + queue[q].entry[e].length;
    elsif queue[q].entry[e].valid then
      return OUT_OF_ORDER;
    end;
  end;
  return position;
end;

-- Heads written behind the packets of the entries, or DEPTH + 1 when a
-- packet boundary holds a body flit.
function heads_behind(q: queue_t; start: 0..OUT_OF_ORDER): 0..DEPTH+1;
var
  position: 0..OUT_OF_ORDER;
  count: 0..DEPTH+1;
  s: slot_t;
begin
  position := start;
  count := 0;
  while position < queue[q].occupancy do
    s := (queue[q].read_pointer + position) % DEPTH;
    if queue[q].ram[s] = 0 then
      return DEPTH + 1;
    end;
    count := count + 1;
    position := position + queue[q].ram[s];
  end;
  return count;
end;

-- The scan pointer is the slot after the packets of the entries, and the
-- heads written from there on are the heads in the SRAM.
function scan_and_count_match(q: queue_t): boolean;
var
  position: 0..OUT_OF_ORDER;
begin
  position := after_entries(q);
  return queue[q].scan = (queue[q].read_pointer + position) % DEPTH
    & queue[q].heads_in_ram = heads_behind(q, position);
end;

-- START
-- Every set of arbiter priorities is a start state, so that no arbiter
-- starts in favour of one queue.
ruleset first_link: queue_t; second_link: queue_t; input_first: queue_t; refill_first: queue_t do
  startstate "reset"
  begin
    for q: queue_t do
      undefine queue[q];
      queue[q].bodies_to_send := 0;
      queue[q].read_pointer := 0;
      queue[q].occupancy := 0;
      for e: entry_t do
        queue[q].entry[e].valid := false;
      end;
      queue[q].front := 0;
      queue[q].load := 0;
      queue[q].heads_in_ram := 0;
      queue[q].scan := 0;
      queue[q].fetch := 0;
      queue[q].last_length := 1;
      queue[q].reading.valid := false;
      queue[q].landing.valid := false;
      queue[q].sending := false;
      queue[q].body_left := 0;
      queue[q].owner := false;
      queue[q].eligible := false;
    end;
    in_valid := false;
    undefine in_queue;
    undefine in_word;
    route_enable := false;
    for o: link_t do
      if o = 0 then
        link_priority[o] := first_link;
      else
        link_priority[o] := second_link;
      end;
      credit[o] := CREDITS;
      downstream[o] := 0;
      out_left[o] := 0;
      undefine out_queue[o];
    end;
    input_priority := input_first;
    refill_priority := refill_first;
    for q: queue_t do
      stall[q] := 0;
    end;
  end;
end;

-- Slot numbers only enter compares and differences modulo the depth, and
-- ring positions only their order, so each queue is rotated after every
-- cycle to put its read pointer and its front at zero. That folds states
-- that differ only by a rotation.
procedure rotate(q: queue_t);
var
  shift: slot_t;
  first: entry_t;
  ram: array [slot_t] of word_t;
  entry: array [entry_t] of entry_state_t;
begin
  shift := queue[q].read_pointer;
  ram := queue[q].ram;
  for s: slot_t do
    if isundefined(ram[(s + shift) % DEPTH]) then
      undefine queue[q].ram[s];
    else
      queue[q].ram[s] := ram[(s + shift) % DEPTH];
    end;
  end;
  queue[q].read_pointer := 0;
  queue[q].scan := (queue[q].scan + DEPTH - shift) % DEPTH;
  queue[q].fetch := (queue[q].fetch + DEPTH - shift) % DEPTH;
  if queue[q].reading.valid then
    queue[q].reading.slot := (queue[q].reading.slot + DEPTH - shift) % DEPTH;
  end;
  if queue[q].landing.valid then
    queue[q].landing.slot := (queue[q].landing.slot + DEPTH - shift) % DEPTH;
  end;

  first := queue[q].front;
  entry := queue[q].entry;
  for e: entry_t do
    queue[q].entry[e] := entry[(e + first) % ENTRIES];
    if queue[q].entry[e].valid then
      queue[q].entry[e].slot := (queue[q].entry[e].slot + DEPTH - shift) % DEPTH;
    end;
  end;
  queue[q].front := 0;
  queue[q].load := (queue[q].load + ENTRIES - first) % ENTRIES;
end;

-- ONE CLOCK CYCLE
-- Arrival 0 is no flit, and arrival 1 + (LONG + 1) q + w puts word w of
-- queue q on the receive pins. Return code bit o is a credit from the
-- downstream queue of link o, route[q] picks the mask of a head that loads
-- an entry of queue q, and enable sets ROUTE_ENABLE.
procedure cycle(arrival: arrival_t; code: code_t; route: routes_t; enable: boolean);
var
  written: array [queue_t] of boolean;
  entries: array [queue_t] of entries_t;
  flights: array [queue_t] of 0..2;
  capture: array [queue_t] of boolean;
  head_stored: array [queue_t] of boolean;
  land: array [queue_t] of boolean;
  drop: array [queue_t] of boolean;
  need: array [queue_t] of boolean;
  issue: array [queue_t] of boolean;
  last_flit: array [queue_t] of boolean;
  next_valid: array [queue_t] of boolean;
  next_mask: array [queue_t] of mask_t;
  handover: array [queue_t] of boolean;
  other_waiting: array [queue_t] of boolean;
  own_ok_sent: array [queue_t] of boolean;
  own_ok_idle: array [queue_t] of boolean;
  eligible_if_granted: array [queue_t] of boolean;
  eligible_if_idle: array [queue_t] of boolean;
  picked: array [queue_t] of array [link_t] of boolean;
  link_grant: array [queue_t] of array [link_t] of boolean;
  blocked: array [link_t] of boolean;
  vc_grant: array [queue_t] of boolean;
  vc_grant_output: array [queue_t] of link_t;
  grant: array [queue_t] of boolean;
  pop: array [queue_t] of boolean;
  write_at: array [queue_t] of slot_t;
  start_occupancy: array [queue_t] of count_t;
  guess: array [queue_t] of length_t;
  read_word: array [queue_t] of word_t;
  load_length: length_t;
  load_mask: mask_t;
  load_slot: slot_t;
  requesters: 0..QUEUES;
  grants: 0..LINKS;
  winner: queue_t;
  found: boolean;
  body_read: boolean;
  taken: array [link_t] of boolean;
  o: link_t;
  f: entry_t;
  n: entry_t;
  q: queue_t;
  s: slot_t;
  occ: count_t;
  bound: 0..SERVED_BOUND;
begin
  -- VC ALLOCATION
  -- Each head picks the first free link of its mask, counting from its
  -- queue's starting link, and each link grants one of the queues that
  -- picked it. A link's priority moves only when the link is granted.
  for i: queue_t do
    found := false;
    for k: link_t do
      o := (i + k) % LINKS;
      picked[i][o] := !found & candidate(i, o, code);
      if picked[i][o] then
        found := true;
      end;
    end;
  end;

  for p: link_t do
    blocked[p] := link_waiting(p);
    requesters := 0;
    for i: queue_t do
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
      link_priority[p] := (winner + 1) % QUEUES;
    end;
  end;

  for i: queue_t do
    vc_grant[i] := false;
    undefine vc_grant_output[i];
    grants := 0;
    for p: link_t do
      if link_grant[i][p] then
        vc_grant[i] := true;
        vc_grant_output[i] := p;
        grants := grants + 1;
      end;
    end;
    assert grants <= 1 "a queue is granted two link channels";
  end;

  -- Heads that picked different links are all granted in the cycle.
  for p: link_t do
    requesters := 0;
    grants := 0;
    for i: queue_t do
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
  -- Each channel has one owner, so the output stage sees at most one
  -- request per output and grants the input stage's pick.
  found := false;
  for k: queue_t do
    q := (input_priority + k) % QUEUES;
    assert !queue[q].eligible | queue[q].owner "eligible queue owns no channel";
    grant[q] := !found & queue[q].eligible;
    if grant[q] then
      found := true;
      winner := q;
    end;
  end;
  if found then
    input_priority := (winner + 1) % QUEUES;
  end;

  -- PER QUEUE DECISIONS
  for i: queue_t do
    f := queue[i].front;
    n := (f + 1) % ENTRIES;
    occ := queue[i].occupancy;
    start_occupancy[i] := occ;
    guess[i] := queue[i].last_length;
    written[i] := in_valid & in_queue = i;
    write_at[i] := write_slot(i);
    entries[i] := valid_entries(i);
    flights[i] := in_flight(i);
    pop[i] := grant[i] & !queue[i].sending;

    -- loads, each on its own path into an entry free at the start of the cycle
    capture[i] := capture_loads(i);
    head_stored[i] := written[i] & in_word > 0 & !capture[i];
    land[i] := refill_loads(i);
    drop[i] := queue[i].landing.valid & !land[i];
    assert !(capture[i] & land[i]) "a capture and a refill load one queue in one cycle";
    assert !queue[i].landing.valid | served(i) | entries[i] < ENTRIES
      "a refill of a queue that is not served finds no free entry";

    -- refill need, registered from the state at the start of the cycle
    if served(i) then
      bound := SERVED_BOUND;
    else
      bound := IDLE_BOUND;
    end;
    need[i] := queue[i].heads_in_ram > flights[i] & holds_flit(i, queue[i].fetch)
      & entries[i] + flights[i] < bound;

    -- hand-over at the tail
    undefine next_mask[i];
    if queue[i].sending then
      last_flit[i] := queue[i].body_left = 1;
      next_valid[i] := queue[i].entry[f].valid;
      if next_valid[i] then
        next_mask[i] := queue[i].entry[f].mask;
      end;
    else
      last_flit[i] := queue[i].entry[f].valid & queue[i].entry[f].length = 1;
      next_valid[i] := queue[i].entry[n].valid;
      if next_valid[i] then
        next_mask[i] := queue[i].entry[n].mask;
      end;
    end;
    handover[i] := false;
    other_waiting[i] := false;
    own_ok_sent[i] := false;
    own_ok_idle[i] := false;
    if queue[i].owner then
      o := queue[i].owned_output;
      for j: queue_t do
        if j != i & vc_request(j) & allows(queue[j].entry[queue[j].front].mask, o) then
          other_waiting[i] := true;
        end;
      end;
      own_ok_sent[i] := credit[o] > 1 | (credit[o] = 1 & returned(code, o));
      own_ok_idle[i] := credit[o] > 0 | returned(code, o);
      if next_valid[i] & route_enable then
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
  end;

  -- READ PORT
  -- A picked body flit takes the port. Otherwise the refill arbiter picks
  -- one queue that needs a refill, leaving out a queue whose landed refill
  -- is dropped in this cycle.
  body_read := false;
  for i: queue_t do
    if grant[i] & queue[i].sending then
      body_read := true;
      s := queue[i].read_pointer;
      assert holds_flit(i, s) & !isundefined(queue[i].ram[s]) "body read of a slot that holds no flit";
      assert queue[i].ram[s] = 0 "body read of a head";
      assert !(written[i] & write_at[i] = s) "body read of a slot that is written in the cycle";
    end;
  end;

  found := false;
  for k: queue_t do
    q := (refill_priority + k) % QUEUES;
    issue[q] := !body_read & !found & need[q] & !drop[q];
    undefine read_word[q];
    if issue[q] then
      found := true;
      winner := q;
      s := queue[q].fetch;
      assert !isundefined(queue[q].ram[s]) "refill reads a slot before it is written";
      assert !(written[q] & write_at[q] = s) "refill reads a slot that is written in the cycle";
      read_word[q] := queue[q].ram[s];
    end;
  end;
  if found then
    refill_priority := (winner + 1) % QUEUES;
  end;

  -- DEADLOCK AND STARVATION
  -- A queue that can move must be granted within a bounded number of
  -- cycles.
  for i: queue_t do
    if must_progress(i) & !grant[i] then
      stall[i] := stall[i] + 1;
      assert stall[i] < STALL_LIMIT "a queue that can move waits: deadlock or starvation";
    else
      stall[i] := 0;
    end;
  end;

  -- OUTPUT CHANNELS
  for p: link_t do
    taken[p] := false;
  end;
  for i: queue_t do
    if grant[i] then
      o := queue[i].owned_output;
      assert credit[o] > 0 "flit sent without credit";
      taken[o] := true;
      downstream[o] := downstream[o] + 1;
      if queue[i].sending then
        assert out_left[o] > 0 & out_queue[o] = i "body flit on a channel that another packet holds";
        out_left[o] := out_left[o] - 1;
      else
        assert out_left[o] = 0 "head flit inside another packet on its channel";
        out_left[o] := queue[i].entry[queue[i].front].length - 1;
        out_queue[o] := i;
      end;
      if out_left[o] = 0 then
        undefine out_queue[o];
      end;
    end;
  end;
  for p: link_t do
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
  for i: queue_t do
    f := queue[i].front;

    -- grant: the head leaves from its entry and passes its slot, a body is
    -- read from the SRAM
    if grant[i] then
      s := queue[i].read_pointer;
      assert queue[i].occupancy > 0 "flit granted from an empty queue";
      if !queue[i].sending then
        assert queue[i].entry[f].valid "head granted without an entry";
        assert allows(queue[i].entry[f].mask, queue[i].owned_output) "head sent on a link outside its mask";
        assert queue[i].entry[f].slot = s & queue[i].ram[s] = queue[i].entry[f].length "head sent out of order or with another head's data";
        queue[i].body_left := queue[i].entry[f].length - 1;
        queue[i].sending := queue[i].entry[f].length > 1;
      else
        queue[i].body_left := queue[i].body_left - 1;
        if queue[i].body_left = 0 then
          queue[i].sending := false;
        end;
      end;
      if last_flit[i] then
        -- The link passes on to the next packet when it may use the link and
        -- no head of another queue waits for that link.
        if next_valid[i] & route_enable & allows(next_mask[i], queue[i].owned_output) then
          assert handover[i] | other_waiting[i] "tail releases a channel that its next packet could keep";
          assert !handover[i] | !other_waiting[i] "tail keeps a channel that a head of another queue waits for";
        end;
        queue[i].owner := handover[i];
        if !handover[i] then
          undefine queue[i].owned_output;
        end;
      end;
      undefine queue[i].ram[s];
      queue[i].read_pointer := (s + 1) % DEPTH;
      queue[i].occupancy := queue[i].occupancy - 1;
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

    -- head entries: the front frees at its grant, a load takes the load
    -- position
    if pop[i] then
      queue[i].entry[f].valid := false;
      undefine queue[i].entry[f].length;
      undefine queue[i].entry[f].mask;
      undefine queue[i].entry[f].slot;
      queue[i].front := (f + 1) % ENTRIES;
    end;
    if capture[i] | land[i] then
      if capture[i] then
        load_length := in_word;
        load_slot := write_at[i];
      else
        s := queue[i].landing.slot;
        assert s = queue[i].scan & !isundefined(queue[i].ram[s])
          & queue[i].landing.word = queue[i].ram[s] & !queue[i].landing.stale
          "a refill loads a word other than the oldest waiting head";
        load_length := queue[i].landing.word;
        load_slot := s;
      end;
      load_mask := mask_of(i, route[i]);
      assert !queue[i].entry[queue[i].load].valid "a load overwrites a waiting head";
      queue[i].entry[queue[i].load].valid := true;
      queue[i].entry[queue[i].load].length := load_length;
      queue[i].entry[queue[i].load].mask := load_mask;
      queue[i].entry[queue[i].load].slot := load_slot;
      queue[i].load := (queue[i].load + 1) % ENTRIES;
      queue[i].scan := (queue[i].scan + load_length) % DEPTH;
      queue[i].last_length := load_length;
    end;
    if land[i] then
      queue[i].heads_in_ram := queue[i].heads_in_ram - 1;
    end;
    if head_stored[i] then
      queue[i].heads_in_ram := queue[i].heads_in_ram + 1;
    end;

    -- refill pipeline: read, then the refill register. A drop cancels the
    -- read behind it, and with no refill in flight the fetch pointer
    -- follows the scan pointer.
    if drop[i] then
      undefine queue[i].reading;
      queue[i].reading.valid := false;
    end;
    queue[i].landing := queue[i].reading;
    undefine queue[i].reading;
    queue[i].reading.valid := issue[i];
    if issue[i] then
      s := queue[i].fetch;
      queue[i].reading.slot := s;
      queue[i].reading.word := read_word[i];
      queue[i].reading.stale := false;
      queue[i].fetch := (s + guess[i]) % DEPTH;
    end;
    if !queue[i].reading.valid & !queue[i].landing.valid then
      queue[i].fetch := queue[i].scan;
    end;

    -- SRAM write of the input register
    if written[i] then
      s := write_at[i];
      assert start_occupancy[i] < DEPTH & isundefined(queue[i].ram[s]) "flit written over an unsent flit";
      if in_word = 0 then
        assert start_occupancy[i] > 0 | queue[i].sending "body written without its head";
      end;
      queue[i].ram[s] := in_word;
      queue[i].occupancy := queue[i].occupancy + 1;
      if queue[i].reading.valid & queue[i].reading.slot = s then
        queue[i].reading.stale := true;
      end;
      if queue[i].landing.valid & queue[i].landing.slot = s then
        queue[i].landing.stale := true;
      end;
    end;
  end;

  -- RECEIVE PINS INTO THE INPUT REGISTER
  in_valid := arrival != 0;
  undefine in_queue;
  undefine in_word;
  if in_valid then
    q := (arrival - 1) / (LONG + 1);
    in_queue := q;
    in_word := (arrival - 1) % (LONG + 1);
    if in_word = 0 then
      queue[q].bodies_to_send := queue[q].bodies_to_send - 1;
    else
      queue[q].bodies_to_send := in_word - 1;
    end;
  end;
  if enable then
    route_enable := true;
  end;

  for i: queue_t do
    rotate(i);
  end;
end;

-- The sender has a credit when the queue and the input register leave a
-- slot, and keeps the flits of a packet together.
function arrival_allowed(a: arrival_t): boolean;
var
  q: queue_t;
  used: 0..DEPTH+1;
begin
  if a = 0 then
    return true;
  end;
  q := (a - 1) / (LONG + 1);
  used := queue[q].occupancy;
  if in_valid & in_queue = q then
    used := used + 1;
  end;
  if used >= DEPTH then
    return false;
  end;
  if (a - 1) % (LONG + 1) = 0 then
    return queue[q].bodies_to_send > 0;
  end;
  if q >= LONG_QUEUES & (a - 1) % (LONG + 1) > 1 then
    return false;
  end;
  return queue[q].bodies_to_send = 0;
end;

function returns_allowed(code: code_t): boolean;
begin
  for o: link_t do
    if returned(code, o) & downstream[o] = 0 then
      return false;
    end;
  end;
  return true;
end;

-- Heads of the other queues take either link. The route of the choosing
-- queue only matters in a cycle in which it loads an entry.
ruleset r: route_t; a: arrival_t; code: code_t; enable: boolean do
  rule "clock cycle"
    (!enable | !route_enable) & returns_allowed(code) & arrival_allowed(a)
    & (r = 0 | capture_loads(CHOOSING_QUEUE) | refill_loads(CHOOSING_QUEUE))
  ==>
  var
    route: routes_t;
  begin
    for q: queue_t do
      route[q] := 1;
    end;
    route[CHOOSING_QUEUE] := r;
    cycle(a, code, route, enable);
  end;
end;

-- PROPERTIES
invariant "an output channel has at most one owner"
  forall i: queue_t do
    forall j: queue_t do
      i = j | !queue[i].owner | !queue[j].owner
      | queue[i].owned_output != queue[j].owned_output
    end
  end;

invariant "registered eligibility equals the eligibility it stands for"
  forall i: queue_t do
    queue[i].eligible = ideal_eligible(i)
  end;

invariant "head entries hold the oldest waiting heads in order"
  forall i: queue_t do
    after_entries(i) != OUT_OF_ORDER
  end;

invariant "the load position follows the valid entries of the ring"
  forall i: queue_t do
    queue[i].load = (queue[i].front + valid_entries(i)) % ENTRIES
  end;

invariant "the scan pointer and the count of heads in the SRAM follow the entries"
  forall i: queue_t do
    scan_and_count_match(i)
  end;

invariant "refills in flight never outnumber the heads in the SRAM"
  forall i: queue_t do
    in_flight(i) <= queue[i].heads_in_ram
  end;

invariant "a queue sends only while it owns its channel"
  forall i: queue_t do
    !queue[i].sending | queue[i].owner
  end;

invariant "credits and downstream flits add up to the depth"
  forall o: link_t do
    credit[o] + downstream[o] = CREDITS
  end;
