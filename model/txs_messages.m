-- Replay protocol between the transmit scheduler, four sublinks and the receive layer.

const
  TAGS: 8;
  WINDOW: 5;              -- grants stop at this many outstanding flits
  REORDER: 2;             -- receive reorder window, in tags
  OVERTAKE: 1;            -- most later flits that can pass one flit
  SUBLINKS: 4;
  RETURN_DEPTH: 2;

type
  tag_t: 0..TAGS-1;
  id_t: 0..2*TAGS-1;      -- sequence number mod 2*TAGS, checks only
  sublink_t: 0..SUBLINKS-1;
  slot_t: 1..REORDER-1;

  flit_t: record
    id: id_t;
    passed: 0..OVERTAKE;  -- later flits that left ahead of this one
  end;

  reply_kind_t: enum { ACK, NACK };
  reply_t: record
    kind: reply_kind_t;
    id: id_t;
  end;

var
  -- SENDER
  outstanding: 0..WINDOW;
  replaying: boolean;
  replay_next: id_t;

  -- LINK
  flits: array[sublink_t] of flit_t;
  flit_count: 0..SUBLINKS;
  replies: array[0..RETURN_DEPTH-1] of reply_t;
  reply_count: 0..RETURN_DEPTH;

  -- RECEIVER
  expect: id_t;
  held: array[slot_t] of id_t;
  ack_due: boolean;
  nack_due: boolean;

-- TAG ARITHMETIC
-- The sender and the receiver decide on tags only. The wider id is a
-- ghost that the checks compare against. Every id is kept relative to
-- the window base, so the base is always 0 and states that differ only
-- by a shift of all tags are one state.

function tag(id: id_t): tag_t;
begin
  return id % TAGS;
end;

function ahead(first: tag_t; last: tag_t): tag_t;
begin
  return (last + TAGS - first) % TAGS;
end;

function step(id: id_t; n: 0..2*TAGS): id_t;
begin
  return (id + n) % (2*TAGS);
end;

function span(first: id_t; last: id_t): id_t;
begin
  return (last + 2*TAGS - first) % (2*TAGS);
end;

-- LINK
-- The link keeps its flits in the order they were sent. A sublink holds
-- one flit at a time, so which sublink carries a flit does not change
-- what can overtake it, and only the passing bound orders them.

procedure send(id: id_t);
begin
  assert flit_count < SUBLINKS "send without room";
  flits[flit_count].id := id;
  flits[flit_count].passed := 0;
  flit_count := flit_count + 1;
end;

function may_leave(k: sublink_t): boolean;
begin
  return forall j: sublink_t do
    j >= k | flits[j].passed < OVERTAKE
  end;
end;

procedure leave(k: sublink_t; passing: boolean);
begin
  for j: sublink_t do
    if j < k & passing then
      flits[j].passed := flits[j].passed + 1;
    elsif j >= k & j + 1 < flit_count then
      flits[j] := flits[j + 1];
    end;
  end;
  flit_count := flit_count - 1;
  undefine flits[flit_count];
end;

procedure push_reply(kind: reply_kind_t; id: id_t);
begin
  replies[reply_count].kind := kind;
  replies[reply_count].id := id;
  reply_count := reply_count + 1;
end;

procedure drop_reply(i: 0..RETURN_DEPTH-1);
begin
  for j := i to RETURN_DEPTH-2 do
    if j + 1 < reply_count then
      replies[j] := replies[j + 1];
    end;
  end;
  reply_count := reply_count - 1;
  undefine replies[reply_count];
end;

-- RECEIVER

procedure shift_held();
begin
  for i: slot_t do
    if i = REORDER-1 then
      -- last slot, cleared below
    elsif isundefined(held[i + 1]) then
      undefine held[i];
    else
      held[i] := held[i + 1];
    end;
  end;
  undefine held[REORDER-1];
end;

procedure receive(id: id_t);
var d: tag_t;
begin
  d := ahead(tag(expect), tag(id));
  if d = 0 then
    assert id = expect "old flit taken as new";
    expect := step(expect, 1);
    shift_held();
    while !isundefined(held[1]) do
      assert held[1] = expect "held flit out of order";
      expect := step(expect, 1);
      shift_held();
    end;
    ack_due := true;
  elsif d < REORDER then
    -- A second copy of a held flit is dropped.
    if isundefined(held[d]) then
      assert id = step(expect, d) "old flit taken as new";
      held[d] := id;
    end;
    nack_due := true;
  else
    -- Either an old copy or a new flit past the reorder window.
    ack_due := true;
    nack_due := true;
  end;
end;

-- SENDER

procedure start_replay(id: id_t);
begin
  replaying := true;
  replay_next := id;
end;

procedure stop_replay();
begin
  replaying := false;
  undefine replay_next;
end;

procedure rebase(n: id_t);
begin
  for k: sublink_t do
    if k < flit_count then
      flits[k].id := span(n, flits[k].id);
    end;
  end;
  for i := 0 to RETURN_DEPTH-1 do
    if i < reply_count then
      replies[i].id := span(n, replies[i].id);
    end;
  end;
  expect := span(n, expect);
  for i: slot_t do
    if !isundefined(held[i]) then
      held[i] := span(n, held[i]);
    end;
  end;
end;

procedure take_ack(id: id_t);
var offset: tag_t;
begin
  offset := ahead(0, tag(id));
  if offset < outstanding then
    assert id = offset "stale ACK frees flits";
    assert expect > offset "flit freed before delivery";
    outstanding := outstanding - offset - 1;
    if replaying then
      if replay_next <= offset then
        replay_next := offset + 1;
      end;
      if replay_next = offset + 1 + outstanding then
        stop_replay();
      else
        replay_next := replay_next - offset - 1;
      end;
    end;
    rebase(offset + 1);
  elsif tag(id) = TAGS-1 then
    -- Stale acknowledgment of the tag just behind the window.
  else
    error "unexpected ACK";
  end;
end;

procedure take_nack(id: id_t);
var offset: tag_t;
begin
  offset := ahead(0, tag(id));
  if offset < outstanding then
    assert id = offset "stale NACK restarts replay";
    start_replay(offset);
  elsif offset = outstanding then
    -- The receiver waits for the next fresh flit.
  else
    error "unexpected NACK";
  end;
end;

-- RULES

startstate
begin
  outstanding := 0;
  stop_replay();
  undefine flits;
  flit_count := 0;
  undefine replies;
  reply_count := 0;
  expect := 0;
  undefine held;
  ack_due := false;
  nack_due := false;
end;

rule "grant fresh flit"
  !replaying & outstanding < WINDOW & flit_count < SUBLINKS
==>
begin
  send(outstanding);
  outstanding := outstanding + 1;
end;

rule "replay read"
  replaying & flit_count < SUBLINKS
==>
begin
  send(replay_next);
  replay_next := replay_next + 1;
  if replay_next = outstanding then
    stop_replay();
  end;
end;

rule "timeout"
  outstanding > 0
==>
begin
  start_replay(0);
end;

rule "take reply"
  reply_count > 0
==>
var r: reply_t;
begin
  r := replies[0];
  drop_reply(0);
  switch r.kind
    case ACK: take_ack(r.id);
    case NACK: take_nack(r.id);
  end;
end;

ruleset i: 0..RETURN_DEPTH-1 do
  rule "lose reply"
    i < reply_count
  ==>
  begin
    drop_reply(i);
  end;
end;

ruleset k: sublink_t do
  rule "deliver flit"
    k < flit_count & may_leave(k)
  ==>
  var id: id_t;
  begin
    id := flits[k].id;
    leave(k, true);
    receive(id);
  end;

  rule "deliver corrupted flit"
    k < flit_count & may_leave(k)
  ==>
  begin
    leave(k, true);
    nack_due := true;
  end;

  rule "lose flit"
    k < flit_count
  ==>
  begin
    leave(k, false);
  end;
end;

rule "send ACK"
  ack_due & reply_count < RETURN_DEPTH
==>
begin
  push_reply(ACK, step(expect, 2*TAGS-1));
  ack_due := false;
end;

rule "send NACK"
  nack_due & reply_count < RETURN_DEPTH
==>
begin
  push_reply(NACK, expect);
  nack_due := false;
end;

-- CHECKS

invariant "receiver ahead of sender"
  expect <= outstanding;

invariant "replay pointer outside window"
  replaying -> replay_next < outstanding;
