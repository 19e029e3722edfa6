-- SIZES
const
  TAGS: 2;
  DEPTH: 2;
  SOURCES: 2;
  PACKETS: 2;          -- packets per source
  MAX_LENGTH: 2;
  LINK_SLOTS: 4;       -- TAGS * DEPTH, the most flits a sender can have outstanding
  RESETS: 1;

  -- Stages between the reset pin and the core reset. Both ends must match.
  SENDER_DELAY: 4;
  RECEIVER_DELAY: 4;
  MAX_DELAY: 4;

type
  tag_t: 0..TAGS-1;
  source_t: 0..SOURCES-1;
  sequence_t: 0..PACKETS-1;
  index_t: 0..MAX_LENGTH-1;
  length_t: 1..MAX_LENGTH;
  count_t: 0..DEPTH;
  stage_t: 1..MAX_DELAY;
  router_t: enum { SENDER, RECEIVER };

  -- The head carries the packet length. Source, sequence and index are
  -- bookkeeping of the checker, never read by the receiver. A flit or credit
  -- sent between two clock edges of a reset sequence is fresh: it sits in the
  -- output register of its sender and is sampled by the other end only at
  -- the next edge.
  flit_t: record
    tag: tag_t;
    source: source_t;
    sequence: sequence_t;
    index: index_t;
    length: length_t;
    fresh: boolean;         -- still in the sender's output register
  end;

  source_state_t: record
    waiting: 0..PACKETS;    -- packets not yet started
    active: boolean;
    tag: tag_t;             -- owned channel
    sequence: sequence_t;
    length: length_t;
    sent: 0..MAX_LENGTH;
  end;

var
  -- SENDER
  source: array [source_t] of source_state_t;
  owner: array [tag_t] of source_t;
  credit: array [tag_t] of count_t;

  -- LINK
  link: array [0..LINK_SLOTS-1] of flit_t;
  link_count: 0..LINK_SLOTS;
  credit_wire: array [tag_t] of count_t;
  credit_fresh: array [tag_t] of count_t;

  -- RECEIVER
  queue: array [tag_t] of array [0..DEPTH-1] of flit_t;
  queue_count: array [tag_t] of count_t;
  body_left: array [tag_t] of 0..MAX_LENGTH-1;

  -- RESET
  pin: boolean;
  stage: array [router_t] of array [stage_t] of boolean;
  resets_left: 0..RESETS;

  -- CHECKER
  packet_tag: array [source_t] of array [sequence_t] of tag_t;
  packet_length: array [source_t] of array [sequence_t] of length_t;
  delivered: array [source_t] of array [sequence_t] of 0..MAX_LENGTH;
  lost: array [source_t] of array [sequence_t] of boolean;

-- RESET HELPERS
function delay(router: router_t): 0..MAX_DELAY;
begin
  if router = SENDER then
    return SENDER_DELAY;
  end;
  return RECEIVER_DELAY;
end;

function in_reset(router: router_t): boolean;
begin
  if delay(router) = 0 then
    return !pin;
  end;
  return !stage[router][delay(router)];
end;

function reset_active(): boolean;
begin
  if !pin then
    return true;
  end;
  for router: router_t do
    for position: stage_t do
      if !stage[router][position] then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A packet that a reset cuts short is lost, and every flit of it that the
-- other end still sees is an error.
procedure lose_unfinished();
begin
  for s: source_t do
    for q: sequence_t do
      if !isundefined(packet_tag[s][q]) & delivered[s][q] < packet_length[s][q] then
        lost[s][q] := true;
      end;
    end;
  end;
end;

procedure keep_link(drop_fresh: boolean);
var
  kept: 0..LINK_SLOTS;
begin
  kept := 0;
  for position: 0..LINK_SLOTS-1 do
    if position < link_count then
      if link[position].fresh != drop_fresh then
        link[kept] := link[position];
        kept := kept + 1;
      end;
    end;
  end;
  for position: 0..LINK_SLOTS-1 do
    if position >= kept then
      undefine link[position];
    end;
  end;
  link_count := kept;
end;

-- The sender's reset clears its output register (fresh flits) and the
-- credits it samples at this edge.
procedure reset_sender();
begin
  for t: tag_t do
    credit[t] := DEPTH;
    undefine owner[t];
    credit_wire[t] := 0;
  end;
  keep_link(true);
  for s: source_t do
    if source[s].active then
      source[s].active := false;
      undefine source[s].tag;
      undefine source[s].sequence;
      undefine source[s].length;
      source[s].sent := 0;
    end;
  end;
  lose_unfinished();
end;

-- The receiver's reset clears its input register and queues (every flit
-- that is not fresh) and the credits in its own output register.
procedure reset_receiver();
begin
  for t: tag_t do
    queue_count[t] := 0;
    undefine queue[t];
    body_left[t] := 0;
    credit_fresh[t] := 0;
  end;
  keep_link(false);
  lose_unfinished();
end;

-- CHECKER HELPERS
function link_flits(t: tag_t): 0..LINK_SLOTS;
var
  count: 0..LINK_SLOTS;
begin
  count := 0;
  for position: 0..LINK_SLOTS-1 do
    if position < link_count then
      if link[position].tag = t then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function drained(): boolean;
begin
  if reset_active() | link_count != 0 then
    return false;
  end;
  for s: source_t do
    if source[s].active | source[s].waiting != 0 then
      return false;
    end;
  end;
  for t: tag_t do
    if queue_count[t] != 0 | credit_wire[t] != 0 | credit_fresh[t] != 0 then
      return false;
    end;
  end;
  return true;
end;

-- START
startstate
begin
  for s: source_t do
    source[s].waiting := PACKETS;
    source[s].active := false;
    undefine source[s].tag;
    undefine source[s].sequence;
    undefine source[s].length;
    source[s].sent := 0;
    for q: sequence_t do
      undefine packet_tag[s][q];
      undefine packet_length[s][q];
      delivered[s][q] := 0;
      lost[s][q] := false;
    end;
  end;
  for t: tag_t do
    undefine owner[t];
    credit[t] := DEPTH;
    credit_wire[t] := 0;
    credit_fresh[t] := 0;
    queue_count[t] := 0;
    undefine queue[t];
    body_left[t] := 0;
  end;
  link_count := 0;
  undefine link;
  pin := true;
  for router: router_t do
    for position: stage_t do
      stage[router][position] := true;
    end;
  end;
  resets_left := RESETS;
end;

-- SENDER
-- A packet at the front of its source takes any free channel.
ruleset s: source_t; t: tag_t; l: length_t do
  rule "allocate channel"
    !in_reset(SENDER) & !source[s].active & source[s].waiting > 0 & isundefined(owner[t])
  ==>
  var
    q: sequence_t;
  begin
    q := PACKETS - source[s].waiting;
    owner[t] := s;
    source[s].active := true;
    source[s].tag := t;
    source[s].sequence := q;
    source[s].length := l;
    source[s].sent := 0;
    source[s].waiting := source[s].waiting - 1;
    packet_tag[s][q] := t;
    packet_length[s][q] := l;
  end;
end;

ruleset s: source_t do
  rule "send flit"
    !in_reset(SENDER) & source[s].active & credit[source[s].tag] > 0
  ==>
  var
    t: tag_t;
  begin
    t := source[s].tag;
    assert link_count < LINK_SLOTS "link holds more flits than the credits allow";
    link[link_count].tag := t;
    link[link_count].source := s;
    link[link_count].sequence := source[s].sequence;
    link[link_count].index := source[s].sent;
    link[link_count].length := source[s].length;
    link[link_count].fresh := reset_active();
    link_count := link_count + 1;
    credit[t] := credit[t] - 1;
    source[s].sent := source[s].sent + 1;

    -- the tail releases the channel
    if source[s].sent = source[s].length then
      undefine owner[t];
      source[s].active := false;
      undefine source[s].tag;
      undefine source[s].sequence;
      undefine source[s].length;
      source[s].sent := 0;
    end;
  end;
end;

ruleset t: tag_t do
  rule "take credit"
    !in_reset(SENDER) & credit_wire[t] > 0
  ==>
  begin
    assert credit[t] < DEPTH "credit returned beyond the queue depth";
    credit[t] := credit[t] + 1;
    credit_wire[t] := credit_wire[t] - 1;
  end;
end;

-- RECEIVER
-- Framing comes from the head's length alone, as in the input unit.
rule "receive flit"
  !in_reset(RECEIVER) & link_count > 0 & !link[0].fresh
==>
var
  f: flit_t;
begin
  f := link[0];
  undefine f.fresh;
  for position: 0..LINK_SLOTS-2 do
    link[position] := link[position + 1];
  end;
  undefine link[LINK_SLOTS-1];
  link_count := link_count - 1;

  assert queue_count[f.tag] < DEPTH "flit arrived without credit";
  assert !lost[f.source][f.sequence] "flit of a packet lost to reset arrived after it";
  if body_left[f.tag] = 0 then
    assert f.index = 0 "body flit taken as a head";
    body_left[f.tag] := f.length - 1;
  else
    assert f.index != 0 "head flit taken as a body";
    body_left[f.tag] := body_left[f.tag] - 1;
  end;
  queue[f.tag][queue_count[f.tag]] := f;
  queue_count[f.tag] := queue_count[f.tag] + 1;
end;

-- The flit leaves the queue for the next hop, and its slot is credited back.
ruleset t: tag_t do
  rule "forward flit"
    !in_reset(RECEIVER) & queue_count[t] > 0
  ==>
  var
    f: flit_t;
  begin
    f := queue[t][0];
    for position: 0..DEPTH-2 do
      queue[t][position] := queue[t][position + 1];
    end;
    undefine queue[t][DEPTH-1];
    queue_count[t] := queue_count[t] - 1;

    assert !lost[f.source][f.sequence] "flit of a packet lost to reset delivered";
    assert delivered[f.source][f.sequence] = f.index "flit lost, duplicated or out of order";
    if f.index = 0 then
      for q: sequence_t do
        if q < f.sequence & !lost[f.source][q] then
          if packet_tag[f.source][q] = t then
            assert delivered[f.source][q] = packet_length[f.source][q] "packets of one source overtake on one channel";
          end;
        end;
      end;
    end;
    delivered[f.source][f.sequence] := delivered[f.source][f.sequence] + 1;

    assert credit_wire[t] + credit_fresh[t] < DEPTH "more credits in flight than slots";
    if reset_active() then
      credit_fresh[t] := credit_fresh[t] + 1;
    else
      credit_wire[t] := credit_wire[t] + 1;
    end;
  end;
end;

-- RESET
-- The pin is sampled by every router at the same edge, and each core is
-- reset at every edge at which the last of its delay stages is low. Work
-- between two edges is any interleaving of the rules above.
rule "assert reset pin"
  pin & resets_left > 0
==>
begin
  pin := false;
  resets_left := resets_left - 1;
end;

-- A pulse lasts at least one clock edge.
rule "release reset pin"
  !pin & !stage[SENDER][1]
==>
begin
  pin := true;
end;

rule "clock edge in reset"
  reset_active()
==>
begin
  if in_reset(SENDER) then
    reset_sender();
  end;
  if in_reset(RECEIVER) then
    reset_receiver();
  end;
  for position: 0..LINK_SLOTS-1 do
    if position < link_count then
      link[position].fresh := false;
    end;
  end;
  for t: tag_t do
    credit_wire[t] := credit_wire[t] + credit_fresh[t];
    credit_fresh[t] := 0;
  end;
  for router: router_t do
    for position := MAX_DELAY to 2 by -1 do
      stage[router][position] := stage[router][position - 1];
    end;
    stage[router][1] := pin;
  end;
end;

-- Giving up the remaining resets lets the deadlock check see every state
-- that a pending reset would otherwise always leave.
rule "no more resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

rule "drained"
  drained()
==>
begin
end;

-- PROPERTIES
invariant "a channel has at most one owner"
  forall s: source_t do
    forall r: source_t do
      (s = r | !source[s].active | !source[r].active | source[s].tag != source[r].tag)
    end
  end;

invariant "the owner table matches the sources"
  forall t: tag_t do
    isundefined(owner[t]) | (source[owner[t]].active & source[owner[t]].tag = t)
  end;

invariant "credits, flits and queue slots add up to the depth"
  forall t: tag_t do
    credit[t] + link_flits(t) + queue_count[t] + credit_wire[t] + credit_fresh[t] = DEPTH
  end;

invariant "a drained link delivered every packet that no reset cut short"
  drained() ->
    forall s: source_t do
      forall q: sequence_t do
        lost[s][q] | (!isundefined(packet_length[s][q]) & delivered[s][q] = packet_length[s][q])
      end
    end;

liveness "the link always drains"
  drained();
