-- Port move

const
  DEPTH: 3;

type
  lane_t: 0..2;
  port_t: enum { SINGLE_0, SINGLE_1, PAIR_0, SINGLE_2 };
  time_t: 0..1;
  delay_t: 0..1;
  symbol_t: 0..3;
  depth_t: 0..DEPTH;
  index_t: 0..DEPTH - 1;

  down_kind: enum { DROP_VALID, RELOCK, DESKEW, VALID };
  down_message: record
    kind: down_kind;
    port: port_t;
    delay: delay_t;
  end;
  down_channel: record
    count: depth_t;
    slot: array [index_t] of down_message;
  end;

  up_kind: enum { HUNTING, LOCKED, APPLIED };
  up_message: record
    kind: up_kind;
    time: time_t;
  end;
  up_channel: record
    count: depth_t;
    slot: array [index_t] of up_message;
  end;

  lock_t: enum { HUNT, LOCK };
  lane_record: record
    lock: lock_t;
    port: port_t;
    time: time_t;
    delay: delay_t;
    draining: boolean;
    valid: boolean;
  end;

  move_t: enum { UP, RELOCKING, LOCKED_WAIT, SETTLING, READY };
  manager_record: record
    state: move_t;
    port: port_t;
    time: time_t;
    acks_due: depth_t;
  end;

var
  split: boolean;
  manager: array [lane_t] of manager_record;
  lanes: array [lane_t] of lane_record;
  down: array [lane_t] of down_channel;
  up: array [lane_t] of up_channel;
  stream_word: symbol_t;
  stream_last: symbol_t;
  moves_owed: array [lane_t] of depth_t;

-- Map and ports

function port_of(split_map: boolean; l: lane_t): port_t;
begin
  if l = 2 then
    return SINGLE_2;
  end;
  if !split_map then
    return PAIR_0;
  end;
  if l = 0 then
    return SINGLE_0;
  end;
  return SINGLE_1;
end;

function member(p: port_t; l: lane_t): boolean;
begin
  switch p
  case SINGLE_0:
    return l = 0;
  case SINGLE_1:
    return l = 1;
  case PAIR_0:
    return l = 0 | l = 1;
  else
    return l = 2;
  end;
end;

-- Channels

procedure send_down(l: lane_t; kind: down_kind; p: port_t; d: delay_t);
begin
  assert down[l].count < DEPTH "port manager to lane channel overflow";
  down[l].slot[down[l].count].kind := kind;
  if kind = RELOCK then
    down[l].slot[down[l].count].port := p;
  end;
  if kind = DESKEW then
    down[l].slot[down[l].count].delay := d;
  end;
  down[l].count := down[l].count + 1;
end;

procedure pop_down(l: lane_t);
begin
  for i: index_t do
    if i + 1 < down[l].count then
      down[l].slot[i] := down[l].slot[i + 1];
    end;
  end;
  down[l].count := down[l].count - 1;
  undefine down[l].slot[down[l].count];
end;

procedure send_up(l: lane_t; kind: up_kind; t: time_t);
begin
  assert up[l].count < DEPTH "lane to port manager channel overflow";
  up[l].slot[up[l].count].kind := kind;
  if kind = LOCKED then
    up[l].slot[up[l].count].time := t;
  end;
  up[l].count := up[l].count + 1;
end;

procedure pop_up(l: lane_t);
begin
  for i: index_t do
    if i + 1 < up[l].count then
      up[l].slot[i] := up[l].slot[i + 1];
    end;
  end;
  up[l].count := up[l].count - 1;
  undefine up[l].slot[up[l].count];
end;

function drop_pending(l: lane_t): boolean;
begin
  for i: index_t do
    if i < down[l].count & down[l].slot[i].kind = DROP_VALID then
      return true;
    end;
  end;
  return false;
end;

-- Alignment of a port as seen at its lanes

function latest_time(p: port_t): time_t;
var
  latest: time_t;
begin
  latest := 0;
  for m: lane_t do
    if member(p, m) & lanes[m].time > latest then
      latest := lanes[m].time;
    end;
  end;
  return latest;
end;

function port_aligned(p: port_t): boolean;
begin
  for m: lane_t do
    if member(p, m) then
      if lanes[m].lock != LOCK | lanes[m].port != p | lanes[m].draining | isundefined(lanes[m].delay) then
        return false;
      end;
    end;
  end;
  for m: lane_t do
    if member(p, m) & lanes[m].delay != latest_time(p) - lanes[m].time then
      return false;
    end;
  end;
  return true;
end;

-- Start with 2x100G on lanes 0-1 and 100G on lane 2, all delivering

startstate "all ports up"
begin
  split := true;
  for l: lane_t do
    manager[l].state := UP;
    manager[l].port := port_of(true, l);
    undefine manager[l].time;
    manager[l].acks_due := 0;
    lanes[l].lock := LOCK;
    lanes[l].port := port_of(true, l);
    lanes[l].time := 0;
    lanes[l].delay := 0;
    lanes[l].draining := false;
    lanes[l].valid := true;
    down[l].count := 0;
    undefine down[l].slot;
    up[l].count := 0;
    undefine up[l].slot;
    moves_owed[l] := 0;
  end;
  lanes[2].time := 1;
  stream_word := 0;
  stream_last := 0;
end;

-- Write MAP from AXI

ruleset value: boolean do
  rule "write MAP"
    forall l: lane_t do
      port_of(value, l) = manager[l].port | (down[l].count + 2 <= DEPTH & manager[l].acks_due < DEPTH)
    end
  ==>
  begin
    -- Count the moves that the write asks for
    for l: lane_t do
      if port_of(value, l) != port_of(split, l) then
        moves_owed[l] := moves_owed[l] + 1;
      end;
    end;

    split := value;

    -- Start a move on every lane whose port changes
    for l: lane_t do
      if port_of(value, l) != manager[l].port then
        if manager[l].state = UP then
          send_down(l, DROP_VALID, SINGLE_0, 0);
        end;
        send_down(l, RELOCK, port_of(value, l), 0);
        manager[l].acks_due := manager[l].acks_due + 1;
        manager[l].state := RELOCKING;
        manager[l].port := port_of(value, l);
        undefine manager[l].time;
      end;
    end;
  end;
end;

-- Port manager receives a lane report

ruleset l: lane_t do
  rule "manager receives"
    up[l].count > 0
  ==>
  var
    message: up_message;
  begin
    message := up[l].slot[0];
    pop_up(l);

    -- Drop reports sent before the latest relock request took effect
    switch message.kind
    case HUNTING:
      if manager[l].acks_due = 0 then
        error "hunting report without a relock request";
      end;
      manager[l].acks_due := manager[l].acks_due - 1;
    case LOCKED:
      if manager[l].acks_due = 0 then
        if manager[l].state != RELOCKING then
          error "locked report in a state that does not expect it";
        end;
        manager[l].state := LOCKED_WAIT;
        manager[l].time := message.time;
      end;
    case APPLIED:
      if manager[l].acks_due = 0 then
        if manager[l].state != SETTLING then
          error "applied report in a state that does not expect it";
        end;
        manager[l].state := READY;
      end;
    end;
  end;
end;

-- Port manager deskews a port once all its lanes are locked

ruleset p: port_t do
  rule "manager sends deskew"
    exists m: lane_t do member(p, m) end &
    forall m: lane_t do
      !member(p, m) | (manager[m].port = p & manager[m].state = LOCKED_WAIT & down[m].count < DEPTH)
    end
  ==>
  var
    latest: time_t;
  begin
    latest := 0;
    for m: lane_t do
      if member(p, m) & manager[m].time > latest then
        latest := manager[m].time;
      end;
    end;

    for m: lane_t do
      if member(p, m) then
        send_down(m, DESKEW, SINGLE_0, latest - manager[m].time);
        manager[m].state := SETTLING;
        undefine manager[m].time;
      end;
    end;
  end;

  -- Raise valid once every lane of the port has settled
  rule "manager raises valid"
    exists m: lane_t do member(p, m) end &
    forall m: lane_t do
      !member(p, m) | (manager[m].port = p & manager[m].state = READY & down[m].count < DEPTH)
    end
  ==>
  begin
    for m: lane_t do
      if member(p, m) then
        send_down(m, VALID, SINGLE_0, 0);
        manager[m].state := UP;
      end;
    end;
  end;
end;

-- Lane receives a message from the port manager

ruleset l: lane_t do
  rule "lane receives"
    down[l].count > 0 & (down[l].slot[0].kind != RELOCK | up[l].count < DEPTH)
  ==>
  var
    message: down_message;
  begin
    message := down[l].slot[0];
    pop_down(l);

    switch message.kind
    case DROP_VALID:
      if !lanes[l].valid then
        error "drop valid on a lane that is not valid";
      end;
      lanes[l].valid := false;
    case RELOCK:
      if lanes[l].valid then
        error "relock request on a valid lane";
      end;
      lanes[l].lock := HUNT;
      assert moves_owed[l] > 0 "lane restarted by a write that does not move it";
      moves_owed[l] := moves_owed[l] - 1;
      lanes[l].port := message.port;
      lanes[l].draining := false;
      undefine lanes[l].time;
      undefine lanes[l].delay;
      send_up(l, HUNTING, 0);
    case DESKEW:
      if lanes[l].lock != LOCK | lanes[l].valid then
        error "deskew settings on a lane that is not locked or still valid";
      end;
      lanes[l].delay := message.delay;
      lanes[l].draining := true;
    case VALID:
      if lanes[l].lock != LOCK | lanes[l].draining | lanes[l].valid then
        error "valid on a lane that is not locked and settled";
      end;
      lanes[l].valid := true;
    end;
  end;

  -- Lock a hunting lane at some marker time
  ruleset t: time_t do
    rule "lane locks"
      lanes[l].lock = HUNT & up[l].count < DEPTH
    ==>
    begin
      lanes[l].lock := LOCK;
      lanes[l].time := t;
      send_up(l, LOCKED, t);
    end;
  end;

  -- Drain the pipeline after new settings
  rule "lane settles"
    lanes[l].draining & up[l].count < DEPTH
  ==>
  begin
    lanes[l].draining := false;
    send_up(l, APPLIED, 0);
  end;
end;

-- Deliver one word of the untouched port per ck_half cycle

rule "ck_half"
  true
==>
var
  symbol: symbol_t;
begin
  stream_word := (stream_word + 1) % 4;
  symbol := (stream_word + 4 - lanes[2].delay) % 4;
  if lanes[2].valid then
    assert symbol = (stream_last + 1) % 4 "untouched port lost or repeated a symbol";
  end;
  stream_last := symbol;
end;

-- Properties

invariant "untouched port stays valid"
  lanes[2].valid;

invariant "untouched settings never change"
  lanes[2].delay = 0 & lanes[2].port = SINGLE_2 & lanes[2].lock = LOCK;

invariant "valid only on an aligned port"
  forall l: lane_t do
    (lanes[l].valid & !drop_pending(l)) -> (lanes[l].port = port_of(split, l) & port_aligned(lanes[l].port))
  end;

liveness "every move completes"
  forall l: lane_t do
    manager[l].state = UP & lanes[l].valid & down[l].count = 0 & up[l].count = 0 & moves_owed[l] = 0
  end;
