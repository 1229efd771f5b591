-- Grant and replay pipeline of the transmit scheduler, one rule for each core_clk edge, cut to two sublinks of two FIFO entries with no masking and no tx reset so that it finishes in under five minutes.

const
  TAGS: 8;
  WINDOW: 4;
  SUBLINKS: 2;
  DEPTH: 2;               -- FIFO entries for each sublink
  START_WAIT: 2;          -- first replay read three edges after the replay starts
  BOUND: 8;               -- NACK sampling edge to first replayed FIFO write
  WRITE_BACK_REPLAYS: 0;
  NACK_BLOCKS_GRANT: 1;
  TIMEOUT_BLOCKS_GRANT: 1;

type
  tag_t: 0..TAGS-1;
  id_t: 0..2*TAGS-1;      -- sequence number mod 2*TAGS, relative to the window base
  sublink_t: 0..SUBLINKS-1;
  edge_t: 0..BOUND+1;

  stage_t: record
    valid: boolean;
    fresh: boolean;
    first: boolean;       -- first read of the current replay
    id: id_t;
    sublink: sublink_t;
  end;

  reply_t: record
    valid: boolean;
    id: id_t;
  end;

  replay_t: enum { IDLE, PENDING, RUNNING };

var
  -- PIPELINE REGISTERS
  grant: stage_t;         -- cycle 1
  queue_out: stage_t;     -- cycle 2, VC queue data
  buffer_out: stage_t;    -- replay buffer data
  s2: stage_t;
  s3: stage_t;

  -- WINDOW AND REPLAY
  outstanding: 0..WINDOW;
  replay: replay_t;
  wait: 0..START_WAIT;
  pointer: id_t;
  buffer: array[tag_t] of id_t;

  -- EGRESS FIFOS
  reserved: array[sublink_t] of 0..DEPTH;
  filled: array[sublink_t] of 0..DEPTH;
  stripe: sublink_t;

  -- LATENCY CHECK
  timing: boolean;
  edge: edge_t;

-- HELPERS

function tag(id: id_t): tag_t;
begin
  return id % TAGS;
end;

function ahead(first: tag_t; last: tag_t): tag_t;
begin
  return (last + TAGS - first) % TAGS;
end;

function span(first: id_t; last: id_t): id_t;
begin
  return (last + 2*TAGS - first) % (2*TAGS);
end;

procedure empty_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure rebase_stage(var stage: stage_t; n: id_t);
begin
  if stage.valid then
    stage.id := span(n, stage.id);
  end;
end;

-- Every id is kept relative to the window base, so the replay buffer is
-- rotated with it and states that differ only by a shift of all tags
-- are one state.
procedure rebase(n: id_t);
var old: array[tag_t] of id_t;
begin
  old := buffer;
  for i: tag_t do
    if isundefined(old[(i + n) % TAGS]) then
      undefine buffer[i];
    else
      buffer[i] := span(n, old[(i + n) % TAGS]);
    end;
  end;
  rebase_stage(grant, n);
  rebase_stage(queue_out, n);
  rebase_stage(buffer_out, n);
  rebase_stage(s2, n);
  rebase_stage(s3, n);
  if replay != IDLE then
    pointer := span(n, pointer);
  end;
end;

function fresh_in_flight(): 0..4;
var count: 0..4;
begin
  count := 0;
  if grant.valid then count := count + 1; end;
  if queue_out.valid then count := count + 1; end;
  if s2.valid & s2.fresh then count := count + 1; end;
  if s3.valid & s3.fresh then count := count + 1; end;
  return count;
end;

function has_room(): boolean;
begin
  return exists k: sublink_t do reserved[k] < DEPTH end;
end;

function pick_sublink(): sublink_t;
var k: sublink_t;
begin
  for i: sublink_t do
    k := (stripe + i) % SUBLINKS;
    if reserved[k] < DEPTH then
      return k;
    end;
  end;
  error "no sublink has room";
end;

-- RESET

startstate
begin
  empty_stage(grant);
  empty_stage(queue_out);
  empty_stage(buffer_out);
  empty_stage(s2);
  empty_stage(s3);
  outstanding := 0;
  replay := IDLE;
  undefine wait;
  undefine pointer;
  undefine buffer;
  for k: sublink_t do
    reserved[k] := 0;
    filled[k] := 0;
  end;
  stripe := 0;
  timing := false;
  undefine edge;
end;

-- CLOCK EDGE
-- The ACK, NACK and timer expiry registered at the previous edge are
-- chosen here, because the inputs are free and nothing else reads the
-- registers. ack_in is 0 for none, 1 for the tag behind the window and
-- 2 on for an offset into the flits already written to a FIFO. nack_in
-- is 0 for none, 1 on for an offset into the window and WINDOW+1 for
-- the next tag. drain has one bit for each sublink whose read side
-- frees a slot.

ruleset ack_in: 0..WINDOW+1; nack_in: 0..WINDOW+1; expired: boolean;
        offered: boolean; drain: 0..(1 << SUBLINKS)-1 do
rule "core_clk edge"
  (ack_in < 2 | ack_in - 2 < outstanding - fresh_in_flight()) &
  (nack_in = 0 | nack_in = WINDOW+1 | nack_in - 1 < outstanding) &
  (!expired | outstanding > 0) &
  (forall k: sublink_t do ((drain >> k) & 1) = 0 | filled[k] > 0 end)
==>
var ack: reply_t;
var nack: reply_t;
var freed: 0..WINDOW;
var offset: tag_t;
var start: boolean;
var start_at: id_t;
var read: boolean;
var write: boolean;
var granted: boolean;
var chosen: sublink_t;
var read_stage: stage_t;
var ended: boolean;
begin
  -- REGISTERED INPUTS
  undefine ack;
  ack.valid := ack_in > 0;
  if ack_in = 1 then
    ack.id := 2*TAGS - 1;
  elsif ack_in > 1 then
    ack.id := ack_in - 2;
  end;
  undefine nack;
  nack.valid := nack_in > 0;
  if nack_in = WINDOW+1 then
    nack.id := outstanding;
  elsif nack_in > 0 then
    nack.id := nack_in - 1;
  end;

  -- ACK
  freed := 0;
  if ack.valid then
    offset := ahead(0, tag(ack.id));
    if offset < outstanding then
      assert ack.id = offset "stale ACK frees flits";
      freed := offset + 1;
    end;
  end;

  -- NACK OR TIMEOUT, CHECKED AFTER THE ACK
  start := false;
  undefine start_at;
  if expired & outstanding > freed then
    start := true;
    start_at := freed;
  elsif nack.valid then
    offset := ahead(tag(freed), tag(nack.id));
    if offset < outstanding - freed then
      start := true;
      start_at := nack.id;
    end;
  end;

  -- SINGLE PORT
  read := replay = RUNNING | (replay = PENDING & wait = 0);
  if read & !has_room() then
    -- The latency bound assumes a sublink with room at the first read.
    if replay = PENDING then
      timing := false;
    end;
    read := false;
  end;
  write := s2.valid & (s2.fresh | WRITE_BACK_REPLAYS = 1);
  assert !(read & write) "replay buffer read and written in one cycle";

  -- GRANT
  granted := offered & replay = IDLE & outstanding < WINDOW & has_room() &
             !(nack.valid & NACK_BLOCKS_GRANT = 1) &
             !(expired & TIMEOUT_BLOCKS_GRANT = 1);
  assert !(granted & read) "grant and replay read in one cycle";

  -- FIFO WRITE FROM S3
  if timing then
    edge := edge + 1;
  end;
  if s3.valid then
    assert filled[s3.sublink] < DEPTH "FIFO written while full";
    filled[s3.sublink] := filled[s3.sublink] + 1;
  end;
  if timing then
    if s3.valid & s3.first then
      assert edge <= BOUND "NACK to replayed FIFO write over bound";
      timing := false;
    else
      assert edge < BOUND "NACK to replayed FIFO write over bound";
    end;
  end;
  for k: sublink_t do
    if ((drain >> k) & 1) = 1 then
      filled[k] := filled[k] - 1;
      reserved[k] := reserved[k] - 1;
    end;
  end;

  -- REPLAY BUFFER
  empty_stage(read_stage);
  if read then
    assert !isundefined(buffer[tag(pointer)]) "replay read of an empty slot";
    assert buffer[tag(pointer)] = pointer "replayed data differs from stored";
    read_stage.valid := true;
    read_stage.fresh := false;
    read_stage.first := replay = PENDING;
    read_stage.id := buffer[tag(pointer)];
  end;
  if write then
    buffer[tag(s2.id)] := s2.id;
  end;

  -- RESERVATION
  if read | granted then
    chosen := pick_sublink();
    reserved[chosen] := reserved[chosen] + 1;
    stripe := (chosen + 1) % SUBLINKS;
    if read then
      read_stage.sublink := chosen;
    end;
  end;

  -- PIPELINE
  s3 := s2;
  assert !(queue_out.valid & buffer_out.valid) "S2 wanted by fresh and replayed flit";
  if queue_out.valid then
    s2 := queue_out;
  else
    s2 := buffer_out;
  end;
  queue_out := grant;
  buffer_out := read_stage;
  empty_stage(grant);
  if granted then
    grant.valid := true;
    grant.fresh := true;
    grant.first := false;
    grant.id := outstanding;
    grant.sublink := chosen;
  end;

  -- WINDOW AND REPLAY POINTER
  ended := false;
  if read then
    pointer := pointer + 1;
    replay := RUNNING;
    undefine wait;
  elsif replay = PENDING & wait > 0 then
    wait := wait - 1;
  end;
  if replay != IDLE & pointer < freed then
    pointer := freed;
  end;
  if replay != IDLE & pointer = outstanding then
    ended := true;
  end;
  outstanding := outstanding - freed;
  if granted then
    outstanding := outstanding + 1;
  end;
  if ended then
    replay := IDLE;
    undefine wait;
    undefine pointer;
    timing := false;
  end;

  -- REPLAY START
  if start then
    replay := PENDING;
    wait := START_WAIT;
    pointer := start_at;
    buffer_out.first := false;
    s2.first := false;
    s3.first := false;
    timing := true;
    edge := 2;
  end;
  if !timing then
    undefine edge;
  end;

  rebase(freed);
end;
end;

-- CHECKS

invariant "reservations within FIFO depth"
  forall k: sublink_t do filled[k] <= reserved[k] & reserved[k] <= DEPTH end;

invariant "replay pointer outside window"
  replay != IDLE -> pointer < outstanding;

liveness "window drains"
  outstanding = 0 & replay = IDLE;
