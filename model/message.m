-- Packet window, resend and release of one stream, as messages

const
  BLOCKS: 3;          -- blocks the camera sends
  PAYLOADS: 2;        -- E, payload packets of a block
  WINDOW: 4;          -- W, window in running numbers
  NUMBERS: 16;        -- running numbers count modulo this
  RUN: 2;             -- longest resend run
  SLOTS: 2;           -- host buffer slots of the stream
  NET_DEPTH: 2;       -- packets in flight at once
  DESC_DEPTH: 1;      -- descriptor FIFO from partition to top
  RELEASE_DEPTH: 2;   -- release_valid pulses in flight
  LOSSY: 1;           -- 1: loss and timeouts; 0: fair network, no block timeout
  FIX_STALE_LEADER: 1; -- 1: a leader must name a block above the newest opened

type
  block_t: 0..BLOCKS - 1;
  camera_block_t: 0..BLOCKS;
  packet_t: 0..PAYLOADS + 1;
  number_t: 0..NUMBERS - 1;
  slot_t: 0..SLOTS - 1;
  credit_t: 0..SLOTS;
  count_t: 0..PAYLOADS + 1;
  net_count_t: 0..NET_DEPTH;
  bit_t: 0..WINDOW - 1;
  entry_t: enum { CURRENT, PREVIOUS };
  kind_t: enum { LEADER, PAYLOAD, TRAILER };

  partition_entry_t: record
    open: boolean;
    block: block_t;
    slot: slot_t;
  end;

  descriptor_t: record
    kind: kind_t;
    tag: entry_t;
    packet: packet_t;
    block: block_t;     -- not sent, used by the checks
    slot: slot_t;
  end;

  top_entry_t: record
    open: boolean;
    block: block_t;
    first: number_t;    -- running number of packet ID 1
    counted: count_t;
    timed_out: boolean;
    writing: boolean;   -- payload writes without B response
    slot: slot_t;
  end;

  owner_t: record
    block: block_t;
    packet: packet_t;
  end;

  request_t: record
    valid: boolean;
    block: block_t;
    first: packet_t;
    last: packet_t;
  end;

var
  -- camera and network
  camera_block: camera_block_t;
  camera_packet: packet_t;
  network: array [block_t] of array [packet_t] of net_count_t;
  in_flight: net_count_t;
  request: request_t;

  -- partition context
  partition: array [entry_t] of partition_entry_t;
  credit: credit_t;
  next_slot: slot_t;
  newest: block_t;
  opened_any: boolean;
  descriptors: array [0..DESC_DEPTH - 1] of descriptor_t;
  descriptor_count: 0..DESC_DEPTH;
  releases: array [0..RELEASE_DEPTH - 1] of block_t;
  release_count: 0..RELEASE_DEPTH;

  -- top
  top: array [entry_t] of top_entry_t;
  bitmap: array [bit_t] of boolean;
  base: number_t;
  next_number: number_t;
  highest: number_t;
  received_any: boolean;
  fresh: boolean;
  pointer: number_t;

  -- host and driver
  records: array [0..SLOTS - 1] of slot_t;
  record_count: 0..SLOTS;
  last_released: block_t;
  released_any: boolean;
  complete_blocks: 0..BLOCKS;
  consumed_blocks: 0..BLOCKS;

  -- checks only
  owner: array [bit_t] of owner_t;
  slot_owner: array [slot_t] of block_t;
  host_written: array [slot_t] of array [packet_t] of boolean;

-- Running numbers

function wrap(value: 0..4 * NUMBERS): number_t;
begin
  return value % NUMBERS;
end;

-- Signed distance from base, in -NUMBERS/2 .. NUMBERS/2 - 1
function distance(value: number_t): -NUMBERS..NUMBERS;
var d: 0..NUMBERS - 1;
begin
  d := (value + NUMBERS - base) % NUMBERS;
  if d >= NUMBERS / 2 then
    return d - NUMBERS;
  end;
  return d;
end;

function trailer_number(e: entry_t): number_t;
begin
  return wrap(top[e].first + PAYLOADS);
end;

-- Release order: the previous block, else the current one
function oldest(): entry_t;
begin
  if top[PREVIOUS].open then
    return PREVIOUS;
  end;
  return CURRENT;
end;

-- Network

procedure send(b: block_t; p: packet_t);
begin
  assert in_flight < NET_DEPTH "network overflow";
  network[b][p] := network[b][p] + 1;
  in_flight := in_flight + 1;
end;

-- Base moves past received numbers

procedure advance_base();
var steps: 0..WINDOW;
begin
  steps := 0;
  while bitmap[base % WINDOW] & steps < WINDOW do
    bitmap[base % WINDOW] := false;
    undefine owner[base % WINDOW];
    base := wrap(base + 1);
    steps := steps + 1;
  end;
end;

-- Pointer and highest number are kept canonical: a pointer at or
-- behind the base is the base, and a highest number behind the base
-- is forgotten, as neither changes the next scan.

procedure normalize();
begin
  if distance(pointer) < 0 then
    pointer := base;
  end;
  if received_any then
    if distance(highest) < 0 then
      received_any := false;
      undefine highest;
    end;
  end;
end;

-- Partition takes one packet from the network

procedure partition_receive(b: block_t; p: packet_t);
var tag: entry_t;
    found: boolean;
begin
  found := false;
  for e: entry_t do
    if partition[e].open & partition[e].block = b then
      tag := e;
      found := true;
    end;
  end;

  -- leader: open a block, or drop
  if p = 0 then
    if FIX_STALE_LEADER = 1 & opened_any & b <= newest then
      return;
    end;
    if found then
      return;
    end;
    if credit = 0 | partition[PREVIOUS].open then
      return;
    end;
    assert isundefined(slot_owner[next_slot]) "host slot given to a second block";
    slot_owner[next_slot] := b;
    if partition[CURRENT].open then
      partition[PREVIOUS] := partition[CURRENT];
    end;
    partition[CURRENT].open := true;
    partition[CURRENT].block := b;
    partition[CURRENT].slot := next_slot;
    next_slot := (next_slot + 1) % SLOTS;
    credit := credit - 1;
    newest := b;
    opened_any := true;
    tag := CURRENT;
  else
    if !found then
      return;
    end;
  end;

  -- descriptor to the top
  alias d: descriptors[descriptor_count] do
    if p = 0 then
      d.kind := LEADER;
    elsif p = PAYLOADS + 1 then
      d.kind := TRAILER;
    else
      d.kind := PAYLOAD;
    end;
    d.tag := tag;
    d.packet := p;
    d.block := b;
    d.slot := partition[tag].slot;
  end;
  descriptor_count := descriptor_count + 1;
end;

-- Top takes a leader descriptor

procedure top_leader(d: descriptor_t);
begin
  assert !top[PREVIOUS].open "leader reaches the top with two blocks open";
  for e: entry_t do
    assert !(top[e].open & top[e].block = d.block) "leader of an open block reaches the top";
  end;
  if top[CURRENT].open then
    top[PREVIOUS] := top[CURRENT];
  end;
  top[CURRENT].open := true;
  top[CURRENT].block := d.block;
  top[CURRENT].first := next_number;
  top[CURRENT].counted := 0;
  top[CURRENT].timed_out := false;
  top[CURRENT].writing := false;
  top[CURRENT].slot := d.slot;
  next_number := wrap(next_number + PAYLOADS + 1);
end;

-- Top takes a payload or trailer descriptor

procedure top_packet(d: descriptor_t);
var r: number_t;
    i: bit_t;
begin
  -- block not open
  if !top[d.tag].open then
    return;
  end;
  assert top[d.tag].block = d.block "descriptor tag names another block";
  assert top[d.tag].slot = d.slot "descriptor slot differs from the block's";

  -- window checks
  r := wrap(top[d.tag].first + d.packet + NUMBERS - 1);
  if distance(r) < 0 then
    return;
  end;
  if distance(r) >= WINDOW then
    return;
  end;
  i := r % WINDOW;
  if bitmap[i] then
    assert owner[i].block = d.block & owner[i].packet = d.packet "bit set by another packet";
    return;
  end;

  -- new: mark, count, write
  bitmap[i] := true;
  owner[i].block := d.block;
  owner[i].packet := d.packet;
  assert top[d.tag].counted <= PAYLOADS "block counted beyond E + 1";
  top[d.tag].counted := top[d.tag].counted + 1;
  if d.kind = PAYLOAD then
    assert slot_owner[d.slot] = d.block "write into a slot of another block";
    assert !host_written[d.slot][d.packet] "packet written twice";
    host_written[d.slot][d.packet] := true;
    top[d.tag].writing := true;
  end;
  if !received_any | distance(r) > distance(highest) then
    highest := r;
  end;
  received_any := true;
  fresh := true;
  advance_base();
  normalize();
end;

startstate
begin
  camera_block := 0;
  camera_packet := 0;
  for b: block_t do
    for p: packet_t do
      network[b][p] := 0;
    end;
  end;
  in_flight := 0;
  request.valid := false;
  undefine request.block;
  undefine request.first;
  undefine request.last;

  for e: entry_t do
    partition[e].open := false;
    undefine partition[e].block;
    undefine partition[e].slot;
    top[e].open := false;
    undefine top[e].block;
    undefine top[e].first;
    undefine top[e].counted;
    undefine top[e].timed_out;
    undefine top[e].writing;
    undefine top[e].slot;
  end;
  credit := SLOTS;
  next_slot := 0;
  undefine newest;
  opened_any := false;
  undefine descriptors;
  descriptor_count := 0;
  undefine releases;
  release_count := 0;

  for i: bit_t do
    bitmap[i] := false;
  end;
  undefine owner;
  base := 0;
  next_number := 0;
  undefine highest;
  received_any := false;
  fresh := false;
  pointer := 0;

  undefine records;
  record_count := 0;
  undefine last_released;
  released_any := false;
  complete_blocks := 0;
  consumed_blocks := 0;
  undefine slot_owner;
  for s: slot_t do
    for p: packet_t do
      host_written[s][p] := false;
    end;
  end;
end;

-- Camera sends its blocks in order

-- On the fair network a leader leaves only once the block before it is
-- open and the block two before it is released and its slot given back,
-- as when blocks are long against the release. A leader that overtakes
-- the leader of an earlier block loses that earlier block.

rule "camera sends"
  camera_block < BLOCKS & in_flight < NET_DEPTH
  & (LOSSY = 1 | camera_packet != 0 | camera_block = 0
     | camera_block <= consumed_blocks + 1 & release_count = 0
       & opened_any & newest + 1 >= camera_block)
==>
begin
  send(camera_block, camera_packet);
  if camera_packet = PAYLOADS + 1 then
    camera_packet := 0;
    camera_block := camera_block + 1;
  else
    camera_packet := camera_packet + 1;
  end;
end;

-- Camera answers a resend request with the packets it has sent. A lost
-- request is not modelled apart: losing every packet of the answer has
-- the same effect on the stream.

rule "camera resends"
  request.valid & in_flight + request.last - request.first < NET_DEPTH
==>
begin
  for p: packet_t do
    if p >= request.first & p <= request.last
       & (request.block < camera_block | request.block = camera_block & p < camera_packet) then
      send(request.block, p);
    end;
  end;
  request.valid := false;
  undefine request.block;
  undefine request.first;
  undefine request.last;
end;

-- Network: deliver in any order, lose, duplicate (deliver and keep)

ruleset b: block_t; p: packet_t do

  rule "deliver"
    network[b][p] > 0 & descriptor_count < DESC_DEPTH
  ==>
  begin
    network[b][p] := network[b][p] - 1;
    in_flight := in_flight - 1;
    partition_receive(b, p);
  end;

  rule "lose"
    LOSSY = 1 & network[b][p] > 0
  ==>
  begin
    network[b][p] := network[b][p] - 1;
    in_flight := in_flight - 1;
  end;

  rule "deliver a copy"
    network[b][p] > 0 & descriptor_count < DESC_DEPTH
  ==>
  begin
    partition_receive(b, p);
  end;

end;

-- Top takes the oldest descriptor

rule "top takes descriptor"
  descriptor_count > 0
==>
var d: descriptor_t;
begin
  d := descriptors[0];
  for i: 0..DESC_DEPTH - 1 do
    if i + 1 < descriptor_count then
      descriptors[i] := descriptors[i + 1];
    else
      undefine descriptors[i];
    end;
  end;
  descriptor_count := descriptor_count - 1;

  if d.kind = LEADER then
    top_leader(d);
  else
    top_packet(d);
  end;
end;

-- B responses of the payload writes

ruleset e: entry_t do

  rule "B responses"
    top[e].open & top[e].writing
  ==>
  begin
    top[e].writing := false;
  end;


end;

-- Only the oldest block's timeout is taken: a flag set early on the
-- current block changes nothing until that block becomes the oldest.

rule "block timeout"
  LOSSY = 1 & top[oldest()].open & top[oldest()].counted <= PAYLOADS & !top[oldest()].timed_out
==>
begin
  top[oldest()].timed_out := true;
end;

-- Release of the oldest open block, complete or timed out

rule "release"
  top[oldest()].open
  & (top[oldest()].counted = PAYLOADS + 1 | top[oldest()].timed_out)
  & !top[oldest()].writing
  & release_count < RELEASE_DEPTH
  & record_count < SLOTS
==>
var e: entry_t;
    t: number_t;
begin
  e := oldest();

  -- completion record
  if released_any then
    assert top[e].block > last_released "release out of block order";
  end;
  last_released := top[e].block;
  released_any := true;
  if top[e].counted = PAYLOADS + 1 then
    for p: 1..PAYLOADS do
      assert host_written[top[e].slot][p] "complete block misses a packet";
    end;
    if LOSSY = 0 then
      complete_blocks := complete_blocks + 1;
    end;
  end;
  records[record_count] := top[e].slot;
  record_count := record_count + 1;

  -- base past a timed-out block
  if top[e].counted <= PAYLOADS then
    t := wrap(trailer_number(e) + 1);
    while distance(t) > 0 do
      bitmap[base % WINDOW] := false;
      undefine owner[base % WINDOW];
      base := wrap(base + 1);
    end;
    advance_base();
    normalize();
  end;

  -- release_valid to the partition
  releases[release_count] := top[e].block;
  release_count := release_count + 1;
  top[e].open := false;
  undefine top[e].block;
  undefine top[e].first;
  undefine top[e].counted;
  undefine top[e].timed_out;
  undefine top[e].writing;
  undefine top[e].slot;
end;

-- Partition frees the oldest open entry of the context

rule "partition takes release"
  release_count > 0
==>
var e: entry_t;
begin
  if partition[PREVIOUS].open then
    e := PREVIOUS;
  elsif partition[CURRENT].open then
    e := CURRENT;
  else
    error "release with no open block";
  end;
  assert partition[e].block = releases[0] "release frees another block";
  partition[e].open := false;
  undefine partition[e].block;
  undefine partition[e].slot;
  for i: 0..RELEASE_DEPTH - 1 do
    if i + 1 < release_count then
      releases[i] := releases[i + 1];
    else
      undefine releases[i];
    end;
  end;
  release_count := release_count - 1;
end;

-- Driver reads a record and gives its slot back

rule "driver frees slot"
  record_count > 0
==>
var s: slot_t;
begin
  s := records[0];
  for i: 0..SLOTS - 1 do
    if i + 1 < record_count then
      records[i] := records[i + 1];
    else
      undefine records[i];
    end;
  end;
  record_count := record_count - 1;
  undefine slot_owner[s];
  for p: packet_t do
    host_written[s][p] := false;
  end;
  if credit < SLOTS then
    credit := credit + 1;
  end;
  if LOSSY = 0 then
    consumed_blocks := consumed_blocks + 1;
  end;
end;

-- Resend timeout: scan for the next missing run

rule "resend timeout"
  (top[CURRENT].open | top[PREVIOUS].open) & !request.valid
==>
var start: number_t;
    stop: -NUMBERS..NUMBERS;
    n: number_t;
    found: boolean;
    e: entry_t;
    owned: boolean;
    last: number_t;
    run: 0..RUN;
begin
  -- scan start
  if distance(pointer) < 0 then
    start := base;
  else
    start := pointer;
  end;

  -- scan end, as a distance from base
  if fresh then
    if received_any then
      stop := distance(highest) + 1;
    else
      stop := 0;
    end;
  else
    if top[CURRENT].open then
      stop := distance(trailer_number(CURRENT)) + 1;
    else
      stop := distance(trailer_number(PREVIOUS)) + 1;
    end;
    if stop > WINDOW then
      stop := WINDOW;
    end;
  end;
  fresh := false;

  -- first clear bit
  found := false;
  n := start;
  while !found & distance(n) >= 0 & distance(n) < stop do
    if bitmap[n % WINDOW] then
      n := wrap(n + 1);
    else
      found := true;
    end;
  end;

  if !found then
    pointer := base;
  else
    -- block that owns the number
    owned := false;
    for f: entry_t do
      if top[f].open & (n + NUMBERS - top[f].first) % NUMBERS <= PAYLOADS then
        e := f;
        owned := true;
      end;
    end;
    assert owned "resend scan finds a number of no open block";

    -- run of clear bits
    last := n;
    run := 1;
    while run < RUN & distance(wrap(last + 1)) < stop & last != trailer_number(e)
          & !bitmap[(last + 1) % WINDOW] do
      last := wrap(last + 1);
      run := run + 1;
    end;

    request.valid := true;
    request.block := top[e].block;
    request.first := (n + NUMBERS - top[e].first) % NUMBERS + 1;
    request.last := (last + NUMBERS - top[e].first) % NUMBERS + 1;
    pointer := wrap(last + 1);
  end;
end;

-- Checks

invariant "set bit belongs to a packet of an open block in the window"
  forall i: bit_t do
    bitmap[i] ->
      exists e: entry_t do
        top[e].open & top[e].block = owner[i].block
        & wrap(top[e].first + owner[i].packet + NUMBERS - 1) % WINDOW = i
        & distance(wrap(top[e].first + owner[i].packet + NUMBERS - 1)) >= 0
        & distance(wrap(top[e].first + owner[i].packet + NUMBERS - 1)) < WINDOW
      endexists
  end;

invariant "open blocks in the number range"
  forall e: entry_t do
    top[e].open -> distance(top[e].first) >= -(2 * PAYLOADS + 2)
  end;

liveness "stream can become idle"
  camera_block = BLOCKS
  & !top[CURRENT].open & !top[PREVIOUS].open
  & descriptor_count = 0 & release_count = 0 & record_count = 0
  & (LOSSY = 1 | complete_blocks = BLOCKS);
