-- Grimma-OP line-lock protocol at the level of messages

const
  HOSTS: 3;
  LINES: 2;
  WAYS: 1;
  NODES: 2;
  TRACKERS: 1;
  REQUESTS: 3;
  REPLAYS: 2;
  WAKES: 2;
  SNOOPS_IN_FLIGHT: 2;

type
  host_t: scalarset(HOSTS);
  line_t: scalarset(LINES);
  node_t: scalarset(NODES);
  tracker_t: scalarset(TRACKERS);
  opcode_t: enum { WRITE, LOCK };
  host_state_t: enum { IDLE, ASKING, WAITING, HOLDING, RELEASING };
  flight_t: 0..SNOOPS_IN_FLIGHT;
  host_set_t: array [host_t] of boolean;

  request_t: record
    host: host_t;
    line: line_t;
    opcode: opcode_t;
    sharers: host_set_t;
  end;

  -- All lines share one set, so the set holds at most WAYS entries.
  entry_t: record
    valid: boolean;
    held: boolean;
    holder: host_t;
    waiters: 0..NODES;
    head: node_t;
    tail: node_t;
    pending: host_set_t;
  end;

  node_entry_t: record
    used: boolean;
    host: host_t;
    opcode: opcode_t;
    next: node_t;
  end;

  tracker_entry_t: record
    used: boolean;
    line: line_t;
    to_send: host_set_t;
    again: host_set_t;
    after_release: host_set_t;
  end;

var
  -- slice
  entries: array [line_t] of entry_t;
  nodes: array [node_t] of node_entry_t;
  trackers: array [tracker_t] of tracker_entry_t;
  replay_count: 0..REPLAYS;
  replays: array [0..REPLAYS - 1] of request_t;
  retry: boolean;
  wake_count: 0..WAKES;
  wakes: array [0..WAKES - 1] of line_t;

  -- crossbar
  request_port: array [host_t] of record
    full: boolean;
    request: request_t;
  end;
  release_port: array [host_t] of record
    full: boolean;
    line: line_t;
  end;
  snoops: array [host_t] of array [line_t] of array [tracker_t] of flight_t;
  responses: array [host_t] of array [line_t] of array [tracker_t] of flight_t;

  -- hosts
  copies: array [host_t] of array [line_t] of boolean;
  host_state: array [host_t] of array [line_t] of host_state_t;
  budget: 0..REQUESTS;

  -- reference state for the checks
  order_count: array [line_t] of 0..REQUESTS;
  order: array [line_t] of array [0..REQUESTS - 1] of host_t;
  stale: array [host_t] of array [line_t] of host_set_t;


-- helpers

function nothing_pending(line: line_t): boolean;
begin
  return forall h: host_t do !entries[line].pending[h] end;
end;

function line_tracker_used(line: line_t): boolean;
begin
  return exists t: tracker_t do trackers[t].used & trackers[t].line = line end;
end;

function free_tracker_exists(): boolean;
begin
  return exists t: tracker_t do !trackers[t].used end;
end;

function free_node_exists(): boolean;
begin
  return exists n: node_t do !nodes[n].used end;
end;

function entries_used(): 0..LINES;
var used: 0..LINES;
begin
  used := 0;
  for l: line_t do
    if entries[l].valid then
      used := used + 1;
    end;
  end;
  return used;
end;

function free_way_exists(): boolean;
begin
  return entries_used() < WAYS;
end;

function nodes_used(): 0..NODES;
var used: 0..NODES;
begin
  used := 0;
  for n: node_t do
    if nodes[n].used then
      used := used + 1;
    end;
  end;
  return used;
end;

function waiters_total(): 0..LINES * NODES;
var total: 0..LINES * NODES;
begin
  total := 0;
  for l: line_t do
    total := total + entries[l].waiters;
  end;
  return total;
end;

procedure free_entry(line: line_t);
begin
  undefine entries[line];
  entries[line].valid := false;
  entries[line].held := false;
  entries[line].waiters := 0;
  for h: host_t do
    entries[line].pending[h] := false;
  end;
end;

procedure free_node(node: node_t);
begin
  undefine nodes[node];
  nodes[node].used := false;
end;

procedure free_tracker(tracker: tracker_t);
begin
  undefine trackers[tracker];
  trackers[tracker].used := false;
  for h: host_t do
    trackers[tracker].to_send[h] := false;
    trackers[tracker].again[h] := false;
    trackers[tracker].after_release[h] := false;
  end;
end;

procedure free_tracker_of(line: line_t);
begin
  for t: tracker_t do
    if trackers[t].used & trackers[t].line = line then
      free_tracker(t);
    end;
  end;
end;

procedure push_wake(line: line_t);
begin
  assert wake_count < WAKES "wake queue overflow";
  wakes[wake_count] := line;
  wake_count := wake_count + 1;
end;


-- grant checks: ownership, order and data

procedure deliver_grant(host: host_t; line: line_t; opcode: opcode_t);
begin
  assert host_state[host][line] = WAITING "grant to a host that is not waiting";
  assert forall h: host_t do host_state[h][line] != HOLDING end "grant while the line is held";
  assert order_count[line] > 0 & order[line][0] = host "grant out of order";
  assert forall c: host_t do !stale[host][line][c] end "grant while a sharer keeps its copy";

  for i := 0 to REQUESTS - 1 do
    if i + 1 < order_count[line] then
      order[line][i] := order[line][i + 1];
    else
      undefine order[line][i];
    end;
  end;
  order_count[line] := order_count[line] - 1;
  for c: host_t do
    stale[host][line][c] := false;
  end;

  if opcode = LOCK then
    host_state[host][line] := HOLDING;
    copies[host][line] := true;
  else
    host_state[host][line] := IDLE;
  end;
end;

-- One operation grants at most the head waiter.
procedure grant_head(line: line_t);
var head: node_t;
begin
  head := entries[line].head;
  deliver_grant(nodes[head].host, line, nodes[head].opcode);

  entries[line].waiters := entries[line].waiters - 1;
  if nodes[head].opcode = LOCK then
    entries[line].held := true;
    entries[line].holder := nodes[head].host;
  end;
  if entries[line].waiters = 0 then
    undefine entries[line].head;
    undefine entries[line].tail;
  else
    entries[line].head := nodes[head].next;
  end;
  free_node(head);

  if !entries[line].held & entries[line].waiters > 0 & nothing_pending(line) then
    push_wake(line);
  end;
end;

procedure settle(line: line_t);
begin
  if !entries[line].held & entries[line].waiters = 0 & nothing_pending(line) then
    free_entry(line);
  end;
end;


-- request

function process_request(request: request_t): boolean;
var
  snoop: host_set_t;
  any_snoop: boolean;
  new_snoop: boolean;
  holder_named: boolean;
  node: node_t;
begin
  alias line: request.line; entry: entries[request.line] do

  -- hosts to snoop
  any_snoop := false;
  new_snoop := false;
  holder_named := entry.valid & entry.held & request.sharers[entry.holder]
                  & entry.holder != request.host & !entry.pending[entry.holder];
  if holder_named then
    new_snoop := true;
  end;
  for c: host_t do
    snoop[c] := request.sharers[c] & c != request.host
                & !(entry.valid & entry.held & entry.holder = c);
    if snoop[c] then
      any_snoop := true;
      if !entry.pending[c] then
        new_snoop := true;
      end;
    end;
  end;

  -- granted at once
  if !entry.valid & !any_snoop then
    if request.opcode = LOCK & !free_way_exists() then
      return false;
    end;
    deliver_grant(request.host, line, request.opcode);
    if request.opcode = LOCK then
      entry.valid := true;
      entry.held := true;
      entry.holder := request.host;
    end;
    return true;
  end;

  -- resources
  if !entry.valid & !free_way_exists() then
    return false;
  end;
  if !free_node_exists() then
    return false;
  end;
  if new_snoop & !line_tracker_used(line) & !free_tracker_exists() then
    return false;
  end;

  -- append
  undefine node;
  for n: node_t do
    if !nodes[n].used then
      node := n;
    end;
  end;
  nodes[node].used := true;
  nodes[node].host := request.host;
  nodes[node].opcode := request.opcode;
  undefine nodes[node].next;
  entry.valid := true;
  if entry.waiters = 0 then
    entry.head := node;
  else
    nodes[entry.tail].next := node;
  end;
  entry.tail := node;
  entry.waiters := entry.waiters + 1;

  -- snoops through the line's tracker entry
  if new_snoop & !line_tracker_used(line) then
    for t: tracker_t do
      if !trackers[t].used & !line_tracker_used(line) then
        trackers[t].used := true;
        trackers[t].line := line;
      end;
    end;
  end;
  for t: tracker_t do
    if trackers[t].used & trackers[t].line = line then
      for c: host_t do
        if snoop[c] then
          if !entry.pending[c] then
            entry.pending[c] := true;
            trackers[t].to_send[c] := true;
          elsif !trackers[t].to_send[c] then
            trackers[t].again[c] := true;
          end;
        end;
      end;
      if holder_named then
        entry.pending[entry.holder] := true;
        trackers[t].after_release[entry.holder] := true;
      end;
    end;
  end;
  return true;

  end;
end;


function drained(): boolean;
begin
  return budget = 0 & replay_count = 0 & wake_count = 0
         & (forall h: host_t do
              !request_port[h].full & !release_port[h].full
              & forall l: line_t do host_state[h][l] = IDLE end
            end)
         & (forall l: line_t do !entries[l].valid end)
         & (forall n: node_t do !nodes[n].used end)
         & (forall t: tracker_t do !trackers[t].used end);
end;


-- hosts

ruleset h: host_t; l: line_t; opcode: opcode_t; widen: boolean do
  rule "host sends a request"
    budget > 0 & host_state[h][l] = IDLE & !request_port[h].full
  ==>
  begin
    budget := budget - 1;
    host_state[h][l] := ASKING;
    request_port[h].full := true;
    request_port[h].request.host := h;
    request_port[h].request.line := l;
    request_port[h].request.opcode := opcode;
    for c: host_t do
      request_port[h].request.sharers[c] := c != h & (copies[c][l] | widen);
      stale[h][l][c] := c != h & copies[c][l];
    end;
  end;
end;

ruleset h: host_t; l: line_t do
  rule "host reads the line"
    !copies[h][l] & host_state[h][l] != HOLDING
  ==>
  begin
    copies[h][l] := true;
  end;

  rule "host sends a release"
    host_state[h][l] = HOLDING & !release_port[h].full
  ==>
  begin
    host_state[h][l] := RELEASING;
    copies[h][l] := false;
    for r: host_t do
      stale[r][l][h] := false;
    end;
    release_port[h].full := true;
    release_port[h].line := l;
  end;
end;

ruleset h: host_t; l: line_t; t: tracker_t do
  rule "host answers a snoop"
    snoops[h][l][t] > 0
  ==>
  begin
    assert host_state[h][l] != HOLDING "snoop to the lock holder";
    snoops[h][l][t] := snoops[h][l][t] - 1;
    copies[h][l] := false;
    for r: host_t do
      stale[r][l][h] := false;
    end;
    assert responses[h][l][t] < SNOOPS_IN_FLIGHT "response channel overflow";
    responses[h][l][t] := responses[h][l][t] + 1;
  end;
end;


-- slice operations

ruleset h: host_t do
  rule "request"
    request_port[h].full & replay_count < REPLAYS
  ==>
  var request: request_t;
  begin
    request := request_port[h].request;
    request_port[h].full := false;
    undefine request_port[h].request;
    host_state[h][request.line] := WAITING;
    order[request.line][order_count[request.line]] := h;
    order_count[request.line] := order_count[request.line] + 1;
    -- a request to a set with replays waiting follows them into the queue
    if replay_count > 0 then
      replays[replay_count] := request;
      replay_count := replay_count + 1;
    elsif !process_request(request) then
      replays[replay_count] := request;
      replay_count := replay_count + 1;
    end;
  end;

  rule "release"
    release_port[h].full
  ==>
  var line: line_t;
  begin
    line := release_port[h].line;
    release_port[h].full := false;
    undefine release_port[h].line;
    assert host_state[h][line] = RELEASING "release from a host that does not hold the line";
    assert entries[line].valid & entries[line].held & entries[line].holder = h
      "release does not match the holder";
    host_state[h][line] := IDLE;
    entries[line].held := false;
    undefine entries[line].holder;
    for t: tracker_t do
      if trackers[t].used & trackers[t].line = line & trackers[t].after_release[h] then
        trackers[t].after_release[h] := false;
        trackers[t].to_send[h] := true;
      end;
    end;
    if entries[line].waiters > 0 & nothing_pending(line) then
      grant_head(line);
    end;
    settle(line);
    retry := true;
  end;
end;

ruleset h: host_t; l: line_t; t: tracker_t do
  rule "back-invalidate response"
    responses[h][l][t] > 0
  ==>
  begin
    responses[h][l][t] := responses[h][l][t] - 1;
    assert trackers[t].used & trackers[t].line = l & entries[l].valid
           & entries[l].pending[h] & !trackers[t].to_send[h] & !trackers[t].after_release[h]
      "response that matches no pending host";
    if trackers[t].again[h] then
      trackers[t].again[h] := false;
      trackers[t].to_send[h] := true;
    else
      entries[l].pending[h] := false;
    end;
    if nothing_pending(l) then
      free_tracker(t);
      if !entries[l].held & entries[l].waiters > 0 then
        grant_head(l);
      end;
    end;
    settle(l);
    retry := true;
  end;
end;

ruleset t: tracker_t; h: host_t do
  rule "snoop"
    trackers[t].used & trackers[t].to_send[h]
  ==>
  begin
    trackers[t].to_send[h] := false;
    assert snoops[h][trackers[t].line][t] < SNOOPS_IN_FLIGHT "snoop channel overflow";
    snoops[h][trackers[t].line][t] := snoops[h][trackers[t].line][t] + 1;
  end;
end;

rule "wake"
  wake_count > 0
==>
var line: line_t;
begin
  line := wakes[0];
  for i := 0 to WAKES - 1 do
    if i + 1 < wake_count then
      wakes[i] := wakes[i + 1];
    else
      undefine wakes[i];
    end;
  end;
  wake_count := wake_count - 1;
  if entries[line].valid & !entries[line].held & entries[line].waiters > 0 & nothing_pending(line) then
    grant_head(line);
  end;
  settle(line);
  retry := true;
end;

rule "replay"
  retry & replay_count > 0 & wake_count = 0
==>
var request: request_t;
begin
  request := replays[0];
  if process_request(request) then
    for i := 0 to REPLAYS - 1 do
      if i + 1 < replay_count then
        replays[i] := replays[i + 1];
      else
        undefine replays[i];
      end;
    end;
    replay_count := replay_count - 1;
  else
    retry := false;
  end;
end;


startstate
begin
  for l: line_t do
    free_entry(l);
    order_count[l] := 0;
    undefine order[l];
  end;
  for n: node_t do
    free_node(n);
  end;
  for t: tracker_t do
    free_tracker(t);
  end;
  replay_count := 0;
  undefine replays;
  retry := false;
  wake_count := 0;
  undefine wakes;

  for h: host_t do
    request_port[h].full := false;
    undefine request_port[h].request;
    release_port[h].full := false;
    undefine release_port[h].line;
    for l: line_t do
      copies[h][l] := false;
      host_state[h][l] := IDLE;
      for c: host_t do
        stale[h][l][c] := false;
      end;
      for t: tracker_t do
        snoops[h][l][t] := 0;
        responses[h][l][t] := 0;
      end;
    end;
  end;
  budget := REQUESTS;
end;


-- properties

invariant "one entry per waiter list"
  forall l: line_t do
    entries[l].valid | (entries[l].waiters = 0 & !entries[l].held & nothing_pending(l))
  end;

invariant "set holds at most its ways"
  entries_used() <= WAYS;

invariant "pending hosts have a tracker entry"
  forall l: line_t do
    !nothing_pending(l) -> line_tracker_used(l)
  end;

invariant "every node in use is a waiter"
  nodes_used() = waiters_total();

invariant "every accepted request is waiting"
  forall l: line_t do
    forall h: host_t do
      host_state[h][l] = WAITING ->
        exists i: 0..REQUESTS - 1 do i < order_count[l] & order[l][i] = h end
    end
  end;


-- Every rule spends request budget or moves a message on, so each run ends.
-- The checker reports a deadlock at any end other than this one.
rule "drained"
  drained()
==>
begin
end;
