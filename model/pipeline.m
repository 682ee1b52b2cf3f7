-- Grimma-OP lock pipeline, one rule per core clock cycle

const
  HOSTS: 3;
  LINES: 2;
  WAYS: 2;
  NODES: 2;
  TRACKERS: 1;
  REQUESTS: 3;
  REPLAYS: 2;
  WAKES: 2;
  GRANT_SLOTS: 5;
  SNOOPS_IN_FLIGHT: 2;
  LATENCY_LIMIT: 7;

type
  host_t: 0..HOSTS - 1;
  line_t: 0..LINES - 1;
  way_t: 0..WAYS - 1;
  node_t: 0..NODES - 1;
  tracker_t: 0..TRACKERS - 1;
  opcode_t: enum { WRITE, LOCK };
  kind_t: enum { REQUEST, RELEASE, RESPONSE, WAKE };
  offer_t: enum { NOTHING, OFFER_REQUEST, OFFER_RELEASE, OFFER_RESPONSE };
  host_state_t: enum { IDLE, ASKING, HOLDING, RELEASING };
  host_set_t: array [host_t] of boolean;

  -- All lines map to one set, so a line number stands for its tag.
  operation_t: record
    kind: kind_t;
    line: line_t;
    host: host_t;
    opcode: opcode_t;
    sharers: host_set_t;
    tracker: tracker_t;
  end;

  slot_t: record
    full: boolean;
    operation: operation_t;
  end;

  entry_t: record
    valid: boolean;
    line: line_t;
    held: boolean;
    holder: host_t;
    listed: boolean;
    head: node_t;
    tail: node_t;
    pending: host_set_t;
  end;

  node_entry_t: record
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

  ways_t: array [way_t] of entry_t;

  p4_t: record
    entry_written: boolean;
    way: way_t;
    entry: entry_t;
    node_written: boolean;
    node: node_t;
    node_data: node_entry_t;
    next_written: boolean;
    next_node: node_t;
    next: node_t;
    grant: boolean;
  end;
  trackers_t: array [tracker_t] of tracker_entry_t;
  free_map_t: array [node_t] of boolean;

var
  -- tables
  lock_table: ways_t;
  nodes: array [node_t] of node_entry_t;
  free_nodes: free_map_t;
  trackers: trackers_t;

  -- P0 skid buffers
  request_slot: slot_t;
  release_slot: slot_t;
  response_slot: slot_t;

  -- P2 to P4, with P1 the arbiter's choice in the current cycle
  p2: record
    full: boolean;
    operation: operation_t;
    read: ways_t;
    from_queue: boolean;
    behind: boolean;
    triggered: boolean;
  end;
  p3: record
    full: boolean;
    operation: operation_t;
    hit: boolean;
    way: way_t;
    entry: entry_t;
    node_address: node_t;
    node_read: node_entry_t;
  end;
  p4: p4_t;

  -- internal queues
  replay_count: 0..REPLAYS;
  replays: array [0..REPLAYS - 1] of operation_t;
  armed: array [0..REPLAYS - 1] of boolean;
  wake_count: 0..WAKES;
  wakes: array [0..WAKES - 1] of line_t;
  grants_queued: 0..GRANT_SLOTS;

  -- crossbar and hosts
  snoops: array [host_t] of array [line_t] of 0..SNOOPS_IN_FLIGHT;
  host_state: array [host_t] of array [line_t] of host_state_t;
  budget: 0..REQUESTS;

  -- reference state for the checks
  order_count: array [line_t] of 0..REQUESTS;
  order: array [line_t] of array [0..REQUESTS - 1] of host_t;
  asked: array [host_t] of array [line_t] of opcode_t;
  owed: array [host_t] of array [line_t] of host_set_t;
  owner: array [line_t] of record
    held: boolean;
    host: host_t;
  end;
  latency_open: boolean;
  latency: 0..LATENCY_LIMIT + 1;


-- helpers

function no_host(): host_set_t;
var set: host_set_t;
begin
  for h: host_t do
    set[h] := false;
  end;
  return set;
end;

function none_pending(entry: entry_t): boolean;
begin
  return forall h: host_t do !entry.pending[h] end;
end;

function empty_entry(): entry_t;
var entry: entry_t;
begin
  undefine entry;
  entry.valid := false;
  return entry;
end;

function queue_free(): 0..REPLAYS;
begin
  return REPLAYS - replay_count;
end;

-- A request from the port is the youngest and goes to the back. A retried request is older than every
-- request still in the queue, so it goes back to the front, after a retried request of this cycle.
procedure push_replay(operation: operation_t; front: 0..REPLAYS; ready: boolean);
begin
  assert replay_count < REPLAYS "replay queue overflow";
  for i := REPLAYS - 1 to 1 by -1 do
    if i > front & i <= replay_count then
      replays[i] := replays[i - 1];
      armed[i] := armed[i - 1];
    end;
  end;
  if front < replay_count then
    replays[front] := operation;
    armed[front] := ready;
  else
    replays[replay_count] := operation;
    armed[replay_count] := ready;
  end;
  replay_count := replay_count + 1;
end;

procedure push_wake(line: line_t);
begin
  assert wake_count < WAKES "wake queue overflow";
  wakes[wake_count] := line;
  wake_count := wake_count + 1;
end;

procedure pop_replay();
begin
  for i := 0 to REPLAYS - 1 do
    if i + 1 < replay_count then
      replays[i] := replays[i + 1];
      armed[i] := armed[i + 1];
    else
      undefine replays[i];
      armed[i] := false;
    end;
  end;
  replay_count := replay_count - 1;
end;

procedure pop_wake();
begin
  for i := 0 to WAKES - 1 do
    if i + 1 < wake_count then
      wakes[i] := wakes[i + 1];
    else
      undefine wakes[i];
    end;
  end;
  wake_count := wake_count - 1;
end;

procedure free_tracker(t: tracker_t);
begin
  undefine trackers[t];
  trackers[t].used := false;
  trackers[t].to_send := no_host();
  trackers[t].again := no_host();
  trackers[t].after_release := no_host();
end;

function in_flight(): 0..3;
var count: 0..3;
begin
  count := 0;
  if p2.full then count := count + 1; end;
  if p3.full then count := count + 1; end;
  if p4.grant then count := count + 1; end;
  return count;
end;

function requests_in_p2(): 0..1;
begin
  if p2.full & p2.operation.kind = REQUEST then
    return 1;
  end;
  return 0;
end;


-- The arbiter takes the request port in this cycle, so its skid buffer can take another.
function request_port_drains(port: 0..2): boolean;
begin
  return request_slot.full & port = 0
         & grants_queued + in_flight() + 1 <= GRANT_SLOTS
         & wake_count = 0 & !(replay_count > 0 & armed[0])
         & queue_free() >= requests_in_p2() + 1;
end;


-- grant checks: ownership, order and data

procedure check_grant(host: host_t; line: line_t; opcode: opcode_t);
begin
  assert host_state[host][line] = ASKING "grant to a host that is not waiting";
  assert !owner[line].held "grant while the line is held";
  assert order_count[line] > 0 & order[line][0] = host "grant out of order";
  assert asked[host][line] = opcode "grant with the wrong opcode";
  assert forall c: host_t do !owed[host][line][c] end "grant before every sharer answered";

  for i := 0 to REQUESTS - 1 do
    if i + 1 < order_count[line] then
      order[line][i] := order[line][i + 1];
    else
      undefine order[line][i];
    end;
  end;
  order_count[line] := order_count[line] - 1;
  undefine asked[host][line];

  if opcode = LOCK then
    host_state[host][line] := HOLDING;
    owner[line].held := true;
    owner[line].host := host;
  else
    host_state[host][line] := IDLE;
  end;
end;


-- P3: the new entry, table writes, grant, tracker and wake

procedure stage_p3(landed: p4_t; var new_entry: entry_t; var write_entry: boolean);
var
  operation: operation_t;
  entry: entry_t;
  node: node_entry_t;
  snoop: host_set_t;
  any_snoop: boolean;
  holder_named: boolean;
  allocated: boolean;
  new_node: node_t;
  tracker_found: boolean;
  grant: boolean;
begin
  operation := p3.operation;
  entry := p3.entry;
  write_entry := false;
  grant := false;

  -- node data, with the node write that landed at the read edge
  undefine node;
  if !isundefined(p3.node_address) then
    node := p3.node_read;
    if landed.node_written & landed.node = p3.node_address then
      node := landed.node_data;
    end;
    if landed.next_written & landed.next_node = p3.node_address then
      node.next := landed.next;
    end;
  end;

  switch operation.kind
  case REQUEST:
    any_snoop := false;
    holder_named := p3.hit & entry.held & operation.sharers[entry.holder]
                    & entry.holder != operation.host & !entry.pending[entry.holder];
    for c: host_t do
      snoop[c] := operation.sharers[c] & c != operation.host
                  & !(p3.hit & entry.held & entry.holder = c);
      if snoop[c] then
        any_snoop := true;
      end;
    end;

    if !p3.hit & !any_snoop then
      -- granted at once
      check_grant(operation.host, operation.line, operation.opcode);
      grant := true;
      if operation.opcode = LOCK then
        entry.valid := true;
        entry.line := operation.line;
        entry.held := true;
        entry.holder := operation.host;
        entry.listed := false;
        entry.pending := no_host();
        write_entry := true;
      end;
    else
      -- append, with the new node in another bank than the old tail
      allocated := false;
      undefine new_node;
      for n: node_t do
        if free_nodes[n] & !allocated & !(p3.hit & entry.listed & entry.tail = n) then
          allocated := true;
          new_node := n;
        end;
      end;
      assert allocated "node allocated from an empty pool";
      free_nodes[new_node] := false;
      nodes[new_node].host := operation.host;
      nodes[new_node].opcode := operation.opcode;
      undefine nodes[new_node].next;
      p4.node_written := true;
      p4.node := new_node;
      p4.node_data := nodes[new_node];

      if !p3.hit then
        entry.valid := true;
        entry.line := operation.line;
        entry.held := false;
        entry.listed := false;
        entry.pending := no_host();
      end;
      if entry.listed then
        nodes[entry.tail].next := new_node;
        p4.next_written := true;
        p4.next_node := entry.tail;
        p4.next := new_node;
      else
        entry.listed := true;
        entry.head := new_node;
      end;
      entry.tail := new_node;

      -- snoops through the line's tracker entry
      tracker_found := exists t: tracker_t do trackers[t].used & trackers[t].line = operation.line end;
      if !tracker_found & (holder_named | exists c: host_t do snoop[c] & !entry.pending[c] end) then
        for t: tracker_t do
          if !trackers[t].used & !tracker_found then
            trackers[t].used := true;
            trackers[t].line := operation.line;
            tracker_found := true;
          end;
        end;
        assert tracker_found "tracker entry allocated from an empty pool";
      end;
      for t: tracker_t do
        if trackers[t].used & trackers[t].line = operation.line then
          for c: host_t do
            if snoop[c] then
              if !entry.pending[c] then
                entry.pending[c] := true;
                trackers[t].to_send[c] := true;
              elsif !trackers[t].to_send[c] & !trackers[t].after_release[c] then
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
      write_entry := true;
    end;

  case RELEASE:
    assert p3.hit & entry.held & entry.holder = operation.host "release from a host that does not hold the line";
    assert host_state[operation.host][operation.line] = RELEASING "release the host did not send";
    host_state[operation.host][operation.line] := IDLE;
    owner[operation.line].held := false;
    undefine owner[operation.line].host;
    entry.held := false;
    undefine entry.holder;
    for t: tracker_t do
      if trackers[t].used & trackers[t].line = operation.line & trackers[t].after_release[operation.host] then
        trackers[t].after_release[operation.host] := false;
        trackers[t].to_send[operation.host] := true;
      end;
    end;
    write_entry := true;

  case RESPONSE:
    assert trackers[operation.tracker].used & trackers[operation.tracker].line = operation.line
           & p3.hit & entry.pending[operation.host]
           & !trackers[operation.tracker].to_send[operation.host]
           & !trackers[operation.tracker].after_release[operation.host]
      "response that matches no pending host";
    for r: host_t do
      owed[r][operation.line][operation.host] := false;
    end;
    if trackers[operation.tracker].again[operation.host] then
      trackers[operation.tracker].again[operation.host] := false;
      trackers[operation.tracker].to_send[operation.host] := true;
    else
      entry.pending[operation.host] := false;
    end;
    if none_pending(entry) then
      free_tracker(operation.tracker);
    end;
    write_entry := true;

  case WAKE:
    if p3.hit then
      write_entry := true;
    end;
  end;

  -- grant of the head waiter
  if operation.kind != REQUEST & p3.hit then
    if !entry.held & entry.listed & none_pending(entry) then
      assert !isundefined(p3.node_address) & p3.node_address = entry.head "head node was not read";
      check_grant(node.host, operation.line, node.opcode);
      grant := true;
      free_nodes[entry.head] := true;
      undefine nodes[entry.head];
      if node.opcode = LOCK then
        entry.held := true;
        entry.holder := node.host;
      end;
      if entry.head = entry.tail then
        entry.listed := false;
        undefine entry.head;
        undefine entry.tail;
      else
        entry.head := node.next;
      end;
      if !entry.held & entry.listed & none_pending(entry) then
        push_wake(operation.line);
      end;
    end;
  end;

  -- free an empty entry
  if write_entry & !entry.held & !entry.listed & none_pending(entry) then
    entry := empty_entry();
  end;

  new_entry := entry;
  if write_entry then
    lock_table[p3.way] := entry;
    p4.entry_written := true;
    p4.way := p3.way;
    p4.entry := entry;
  end;
  p4.grant := grant;
end;


startstate
begin
  for w: way_t do
    lock_table[w] := empty_entry();
  end;
  undefine nodes;
  for n: node_t do
    free_nodes[n] := true;
  end;
  for t: tracker_t do
    free_tracker(t);
  end;

  undefine request_slot;
  request_slot.full := false;
  undefine release_slot;
  release_slot.full := false;
  undefine response_slot;
  response_slot.full := false;
  undefine p2;
  p2.full := false;
  undefine p3;
  p3.full := false;
  undefine p4;
  p4.entry_written := false;
  p4.node_written := false;
  p4.next_written := false;
  p4.grant := false;

  replay_count := 0;
  undefine replays;
  for i := 0 to REPLAYS - 1 do
    armed[i] := false;
  end;
  wake_count := 0;
  undefine wakes;
  grants_queued := 0;

  for h: host_t do
    for l: line_t do
      snoops[h][l] := 0;
      host_state[h][l] := IDLE;
      owed[h][l] := no_host();
    end;
  end;
  undefine asked;
  budget := REQUESTS;
  for l: line_t do
    order_count[l] := 0;
    owner[l].held := false;
    undefine owner[l].host;
  end;
  undefine order;
  latency_open := false;
  latency := 0;
end;


-- one core clock cycle

ruleset port: 0..2; ready: boolean; offer: offer_t; h: host_t; l: line_t; opcode: opcode_t; widen: boolean do
  rule "clock"
    -- the crossbar offers at most one new transfer per cycle
    (offer = NOTHING -> (h = 0 & l = 0 & opcode = WRITE & !widen))
    & (offer = OFFER_REQUEST -> (budget > 0 & host_state[h][l] = IDLE
                                 & (!request_slot.full | request_port_drains(port))))
    & (offer = OFFER_RELEASE -> (host_state[h][l] = HOLDING & !release_slot.full & opcode = WRITE & !widen))
    & (offer = OFFER_RESPONSE -> (snoops[h][l] > 0 & !response_slot.full & opcode = WRITE & !widen))
    & (ready -> grants_queued > 0)
    & (port = 0 | (port = 1 & release_slot.full) | (port = 2 & response_slot.full))
  ==>
  var
    idle: boolean;
    issue: boolean;
    issued: operation_t;
    from_port: 0..3;
    credit: boolean;
    held_set: boolean;
    from_queue: boolean;
    front: 0..REPLAYS;
    new_entry: entry_t;
    write_entry: boolean;
    p3_full: boolean;
    p3_way: way_t;
    view: ways_t;
    hit: boolean;
    hit_way: way_t;
    free_way: boolean;
    alloc_way: way_t;
    snoop_needed: boolean;
    holder_named: boolean;
    node_free: boolean;
    tracker_ok: boolean;
    replay: boolean;
    next_p2_read: ways_t;
    node_address: node_t;
    node_read: node_entry_t;
    landed: p4_t;
    trigger: boolean;
    diverted: boolean;
    sent: boolean;
  begin
    -- latency of an uncontended request, in cycles after the one that accepted it
    if latency_open then
      latency := latency + 1;
      if grants_queued > 0 then
        latency_open := false;
      else
        assert latency < LATENCY_LIMIT "uncontended request too slow";
      end;
    end;

    idle := !p2.full & !p3.full & !p4.grant & grants_queued = 0
            & replay_count = 0 & wake_count = 0
            & !request_slot.full & !release_slot.full & !response_slot.full
            & (forall w: way_t do !lock_table[w].valid end);

    -- P1: arbitration, wake first, then replay, then the ports
    credit := grants_queued + in_flight() + 1 <= GRANT_SLOTS;
    -- a request issued while replays of its set wait follows them into the queue
    held_set := replay_count > 0;
    issue := false;
    from_port := 3;
    undefine issued;
    if credit then
      if wake_count > 0 then
        issue := true;
        issued.kind := WAKE;
        issued.line := wakes[0];
      elsif replay_count > 0 & armed[0] then
        issue := true;
        issued := replays[0];
      elsif port = 0 & request_slot.full & queue_free() >= requests_in_p2() + 1 then
        issue := true;
        issued := request_slot.operation;
        from_port := 0;
      elsif port = 1 & release_slot.full then
        issue := true;
        issued := release_slot.operation;
        from_port := 1;
      elsif port = 2 & response_slot.full then
        issue := true;
        issued := response_slot.operation;
        from_port := 2;
      end;
    end;

    -- the chosen operation leaves its queue or port
    if issue then
      if issued.kind = WAKE then
        pop_wake();
      elsif from_port = 3 then
        pop_replay();
      elsif from_port = 0 then
        request_slot.full := false;
        undefine request_slot.operation;
      elsif from_port = 1 then
        release_slot.full := false;
        undefine release_slot.operation;
      else
        response_slot.full := false;
        undefine response_slot.operation;
      end;
    end;


    -- grant output and P4
    if ready then
      grants_queued := grants_queued - 1;
    end;
    if p4.grant then
      assert grants_queued < GRANT_SLOTS "grant queue overflow";
      grants_queued := grants_queued + 1;
    end;
    landed := p4;
    p4.entry_written := false;
    p4.node_written := false;
    p4.next_written := false;
    p4.grant := false;
    undefine p4.way;
    undefine p4.entry;
    undefine p4.node;
    undefine p4.node_data;
    undefine p4.next_node;
    undefine p4.next;

    -- lock-table and node reads sampled at this edge see the old contents
    next_p2_read := lock_table;
    undefine node_address;
    undefine node_read;

    -- P3
    p3_full := p3.full;
    undefine p3_way;
    write_entry := false;
    trigger := false;
    if p3.full then
      if !isundefined(p3.way) then
        p3_way := p3.way;
      end;
      stage_p3(landed, new_entry, write_entry);
      trigger := p3.operation.kind != REQUEST;
    end;

    -- P2: entry view with forwarding from P3 and from the write that landed at the read edge
    replay := false;
    diverted := false;
    if p2.full then
      view := p2.read;
      if landed.entry_written then
        view[landed.way] := landed.entry;
      end;
      if p3_full & write_entry then
        view[p3_way] := new_entry;
      end;
      alias operation: p2.operation do
      hit := false;
      undefine hit_way;
      free_way := false;
      undefine alloc_way;
      for w: way_t do
        if view[w].valid & view[w].line = operation.line then
          hit := true;
          hit_way := w;
        end;
        if !view[w].valid & !free_way then
          free_way := true;
          alloc_way := w;
        end;
      end;

      if operation.kind = REQUEST & p2.behind then
        replay := true;
      elsif operation.kind = REQUEST then
        -- resource checks
        snoop_needed := false;
        holder_named := hit & view[hit_way].held & operation.sharers[view[hit_way].holder]
                        & view[hit_way].holder != operation.host & !view[hit_way].pending[view[hit_way].holder];
        for c: host_t do
          if operation.sharers[c] & c != operation.host
             & !(hit & view[hit_way].held & view[hit_way].holder = c)
             & !(hit & view[hit_way].pending[c]) then
            snoop_needed := true;
          end;
        end;
        -- free nodes and tracker entries as P3 leaves them in this cycle
        node_free := exists n: node_t do
                       free_nodes[n] & !(hit & view[hit_way].listed & view[hit_way].tail = n)
                     end;
        tracker_ok := (exists t: tracker_t do trackers[t].used & trackers[t].line = operation.line end)
                      | (exists t: tracker_t do !trackers[t].used end);
        if !hit & !snoop_needed & !(exists c: host_t do operation.sharers[c] & c != operation.host end) then
          replay := operation.opcode = LOCK & !free_way;
        else
          replay := (!hit & !free_way) | !node_free | ((snoop_needed | holder_named) & !tracker_ok);
        end;
      end;

      if replay then
        -- the request and a younger request to the set in P1 go to the replay queue, in age order. A
        -- request that was forced behind an older one, or that a release, response or wake leaving P3
        -- may have helped, is retried without waiting for the next one.
        from_queue := issue & issued.kind = REQUEST & from_port = 3;
        front := 0;
        if !p2.from_queue then
          front := REPLAYS;
        end;
        push_replay(operation, front, p2.behind | p2.triggered | trigger);
        if issue & issued.kind = REQUEST & (from_port = 0 | p2.from_queue) then
          if from_queue then
            front := 1;
          else
            front := REPLAYS;
          end;
          push_replay(issued, front, true);
          diverted := true;
        end;
        p3.full := false;
        undefine p3.operation;
        undefine p3.hit;
        undefine p3.way;
        undefine p3.entry;
        undefine p3.node_address;
        undefine p3.node_read;
      else
        p3.full := true;
        p3.operation := operation;
        p3.hit := hit;
        if hit then
          p3.way := hit_way;
          p3.entry := view[hit_way];
          if operation.kind != REQUEST & view[hit_way].listed then
            node_address := view[hit_way].head;
          end;
        else
          if free_way then
            p3.way := alloc_way;
          else
            undefine p3.way;
          end;
          p3.entry := empty_entry();
        end;
        if isundefined(node_address) then
          undefine p3.node_address;
        else
          p3.node_address := node_address;
          node_read := nodes[node_address];
        end;
      end;
      end;
    else
      p3.full := false;
      undefine p3.operation;
      undefine p3.hit;
      undefine p3.way;
      undefine p3.entry;
      undefine p3.node_address;
    end;
    p3.node_read := node_read;

    -- the node read sampled at the edge of a node write is not relied upon
    if !isundefined(p3.node_address) then
      if p4.node_written & p4.node = p3.node_address then
        undefine p3.node_read;
      end;
      if p4.next_written & p4.next_node = p3.node_address then
        undefine p3.node_read.next;
      end;
    end;

    -- P1 to P2: the lock-table read sampled at the edge of a write is not relied upon
    if issue & !diverted then
      p2.full := true;
      p2.operation := issued;
      p2.read := next_p2_read;
      p2.from_queue := issued.kind = REQUEST & from_port = 3;
      p2.behind := issued.kind = REQUEST & from_port = 0 & held_set;
      p2.triggered := trigger;
      if p4.entry_written then
        undefine p2.read[p4.way];
      end;
    else
      p2.full := false;
      undefine p2.operation;
      undefine p2.read;
      undefine p2.from_queue;
      undefine p2.behind;
      undefine p2.triggered;
    end;
    -- replays retry after every release, response or wake leaves P3
    if trigger then
      for i := 0 to REPLAYS - 1 do
        if i < replay_count then
          armed[i] := true;
        end;
      end;
    end;

    -- snoops leave one per cycle
    sent := false;
    for t: tracker_t do
      for c: host_t do
        if trackers[t].used & trackers[t].to_send[c] & !sent then
          sent := true;
          trackers[t].to_send[c] := false;
          assert snoops[c][trackers[t].line] < SNOOPS_IN_FLIGHT "snoop channel overflow";
          snoops[c][trackers[t].line] := snoops[c][trackers[t].line] + 1;
        end;
      end;
    end;

    -- P0: the crossbar's transfer
    switch offer
    case OFFER_REQUEST:
      budget := budget - 1;
      host_state[h][l] := ASKING;
      request_slot.full := true;
      request_slot.operation.kind := REQUEST;
      request_slot.operation.line := l;
      request_slot.operation.host := h;
      request_slot.operation.opcode := opcode;
      for c: host_t do
        request_slot.operation.sharers[c] := widen & c != h;
        owed[h][l][c] := widen & c != h;
      end;
      asked[h][l] := opcode;
      order[l][order_count[l]] := h;
      order_count[l] := order_count[l] + 1;
      if idle & !widen then
        latency_open := true;
        latency := 0;
      end;
    case OFFER_RELEASE:
      host_state[h][l] := RELEASING;
      release_slot.full := true;
      release_slot.operation.kind := RELEASE;
      release_slot.operation.line := l;
      release_slot.operation.host := h;
    case OFFER_RESPONSE:
      snoops[h][l] := snoops[h][l] - 1;
      response_slot.full := true;
      response_slot.operation.kind := RESPONSE;
      response_slot.operation.line := l;
      response_slot.operation.host := h;
      response_slot.operation.tracker := 0;
    else
    end;
  end;
end;


-- properties

function nodes_in_lists(): 0..NODES;
var count: 0..NODES;
begin
  count := 0;
  for n: node_t do
    if !free_nodes[n] then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "a set holds each line at most once"
  forall w: way_t do forall v: way_t do
    (w != v & lock_table[w].valid & lock_table[v].valid) -> lock_table[w].line != lock_table[v].line
  end end;

invariant "pending hosts have a tracker entry"
  forall w: way_t do
    (lock_table[w].valid & !none_pending(lock_table[w])) ->
      exists t: tracker_t do trackers[t].used & trackers[t].line = lock_table[w].line end
  end;

invariant "the holder in the table is the owner"
  forall w: way_t do
    (lock_table[w].valid & lock_table[w].held) ->
      (owner[lock_table[w].line].held & owner[lock_table[w].line].host = lock_table[w].holder)
  end;

-- With every event source quiet, nothing may be left waiting: a replay that never
-- retries, a waiter that is never woken or a leaked node, entry or tracker entry.
invariant "no deadlock"
  (!p2.full & !p3.full & !p4.grant & wake_count = 0 & !(replay_count > 0 & armed[0])
   & !release_slot.full & !response_slot.full
   & (forall t: tracker_t do !trackers[t].used end)
   & (forall x: line_t do !owner[x].held end))
  ->
  (replay_count = 0 & nodes_in_lists() = 0
   & (forall w: way_t do !lock_table[w].valid end)
   & (forall x: line_t do order_count[x] = 0 | request_slot.full end));
