// Reference model of one slice: lines, holders, wait lists, snoops, tracker entries and grants
`timescale 1ns / 1ps
package grimma_ref_pkg;

  localparam bit [3:0] OP_WRITE = 4'h1;
  localparam bit [3:0] OP_LOCK = 4'h2;

  typedef struct {
    int unsigned id;
    bit [40:0] line;
    bit [2:0] host;
    bit [3:0] op;
    bit [15:0] txid;
    bit [7:0] sharers;
    longint accept_cycle;
  } request_t;

  class line_state;
    bit [40:0] line;
    int holder;
    request_t waiters[$];
    bit [7:0] pending;
    bit [7:0] queued;
    bit [7:0] second;
    bit [7:0] held;
    bit has_tracker;
    int track;

    // snoop order: when the line joined the send order, and when each host's snoop was queued
    bit sending;
    longint send_since;
    longint queued_at[8];

    function new(bit [40:0] address);
      line = address;
      holder = -1;
      pending = 0;
      queued = 0;
      second = 0;
      held = 0;
      has_tracker = 0;
      track = -1;
      sending = 0;
      send_since = 0;
    endfunction

    // Queues snoops, and puts the line at the back of the send order if it had nothing to send
    function void queue_snoops(bit [7:0] hosts, longint now);
      hosts &= ~queued;
      if (hosts == 0) return;
      if (!sending) begin
        sending = 1;
        send_since = now;
      end
      for (int host = 0; host < 8; host++)
        if (hosts[host]) queued_at[host] = now;
      queued |= hosts;
    endfunction
  endclass

  class grimma_ref;
    int depth;
    line_state lines[bit [37:0]];
    int set_count[128];
    int nodes_used;
    int tracker_used;
    bit [37:0] track_owner[int];
    request_t replay_queue[$];
    request_t expected_grants[bit [37:0]][$];
    int grants_outstanding;

    // core cycle of the operation being served, for the snoop order
    longint now;

    // event counts predicted from the served operations
    int replays;
    int protocol_errors;
    int parity_errors;
    string last_error;

    function new(int tracker_depth);
      depth = tracker_depth;
      clear();
    endfunction

    function void clear();
      lines.delete();
      foreach (set_count[i]) set_count[i] = 0;
      nodes_used = 0;
      tracker_used = 0;
      track_owner.delete();
      replay_queue.delete();
      expected_grants.delete();
      grants_outstanding = 0;
    endfunction

    function bit [37:0] key_of(bit [40:0] line);
      return line[40:3];
    endfunction

    function bit set_has_replay(bit [6:0] set);
      foreach (replay_queue[i])
        if (replay_queue[i].line[9:3] == set) return 1;
      return 0;
    endfunction

    function bit idle();
      return lines.size() == 0 && replay_queue.size() == 0 && grants_outstanding == 0;
    endfunction

    function bit outstanding(bit [40:0] line);
      bit [37:0] key;
      key = key_of(line);
      if (expected_grants.exists(key) && expected_grants[key].size() != 0) return 1;
      if (lines.exists(key) && lines[key].queued != 0) return 1;
      foreach (replay_queue[i])
        if (key_of(replay_queue[i].line) == key) return 1;
      return 0;
    endfunction

    function int queued_snoops();
      int count;
      count = 0;
      foreach (lines[key])
        count += $countones(lines[key].queued);
      return count;
    endfunction

    function void emit_grant(request_t request);
      bit [37:0] key;
      key = key_of(request.line);
      expected_grants[key].push_back(request);
      grants_outstanding++;
    endfunction

    function void release_tracker(line_state state);
      if (!state.has_tracker) return;
      if (state.pending != 0 || state.queued != 0) return;
      state.has_tracker = 0;
      tracker_used--;
      if (state.track >= 0) track_owner.delete(state.track);
      state.track = -1;
    endfunction

    function void free_if_empty(line_state state);
      bit [37:0] key;
      key = key_of(state.line);
      release_tracker(state);
      if (state.holder < 0 && state.waiters.size() == 0 && state.pending == 0) begin
        set_count[state.line[9:3]]--;
        lines.delete(key);
      end
    endfunction

    // Grants the head waiter and then, as wakes do, every waiter behind it that is grantable
    function void grant_waiters(line_state state);
      request_t head;
      while (state.holder < 0 && state.pending == 0 && state.waiters.size() != 0) begin
        head = state.waiters.pop_front();
        nodes_used--;
        emit_grant(head);
        if (head.op == OP_LOCK) state.holder = head.host;
      end
      free_if_empty(state);
    endfunction

    // Returns 0 when a resource is missing, and then changes nothing
    function bit serve_request(request_t request);
      bit [37:0] key;
      bit [6:0] set;
      bit found;
      line_state state;
      bit [7:0] to_snoop;
      bit [7:0] new_snoops;
      bit [7:0] to_hold;
      bit need_tracker;

      key = key_of(request.line);
      set = request.line[9:3];
      found = lines.exists(key);
      to_snoop = request.sharers & ~(8'h01 << request.host);
      to_hold = 0;
      if (found) begin
        state = lines[key];
        // a holder named as a sharer may have read the line again after sending its release
        if (state.holder >= 0) begin
          to_hold = to_snoop & (8'h01 << state.holder) & ~state.pending;
          to_snoop &= ~(8'h01 << state.holder);
        end
      end

      if (!found && to_snoop == 0) begin
        if (request.op == OP_LOCK) begin
          if (set_count[set] >= 4) return 0;
          state = new(request.line);
          state.holder = request.host;
          lines[key] = state;
          set_count[set]++;
        end
        emit_grant(request);
        return 1;
      end

      new_snoops = to_snoop;
      if (found) new_snoops &= ~state.pending;
      need_tracker = (new_snoops | to_hold) != 0 && (!found || !state.has_tracker);
      if (!found && set_count[set] >= 4) return 0;
      if (nodes_used >= 512) return 0;
      if (need_tracker && tracker_used >= depth) return 0;

      if (!found) begin
        state = new(request.line);
        lines[key] = state;
        set_count[set]++;
      end
      nodes_used++;
      state.waiters.push_back(request);
      for (int host = 0; host < 8; host++)
        if (to_snoop[host] && state.pending[host] && !state.queued[host]) state.second[host] = 1;
      state.pending |= new_snoops | to_hold;
      state.held |= to_hold;
      state.queue_snoops(new_snoops, now);
      if (need_tracker) begin
        state.has_tracker = 1;
        state.track = -1;
        tracker_used++;
      end
      grant_waiters(state);
      return 1;
    endfunction

    function void retry_replays();
      request_t keep[$];
      bit [127:0] blocked;
      bit [6:0] set;
      blocked = 0;
      foreach (replay_queue[i]) begin
        set = replay_queue[i].line[9:3];
        if (blocked[set] || !serve_request(replay_queue[i])) begin
          keep.push_back(replay_queue[i]);
          blocked[set] = 1;
        end
      end
      replay_queue = keep;
    endfunction

    // A well-formed request as the pipeline serves it
    function void request(request_t request);
      if (set_has_replay(request.line[9:3])) begin
        replay_queue.push_back(request);
        return;
      end
      if (!serve_request(request)) begin
        replay_queue.push_back(request);
        replays++;
      end
    endfunction

    function void release_line(bit [40:0] line, bit [2:0] host);
      bit [37:0] key;
      key = key_of(line);
      if (!lines.exists(key) || lines[key].holder != int'(host)) begin
        protocol_errors++;
      end else begin
        lines[key].holder = -1;
        if (lines[key].held[host]) begin
          lines[key].held[host] = 0;
          lines[key].queue_snoops(8'h01 << host, now);
        end
        grant_waiters(lines[key]);
      end
      retry_replays();
    endfunction

    function void response(int entry, bit [2:0] host, bit [6:0] set, bit [14:0] tag_low);
      line_state state;
      if (!track_owner.exists(entry)) begin
        protocol_errors++;
        retry_replays();
        return;
      end
      state = lines[track_owner[entry]];
      // the snoop must have left: not queued, and not held for a holder
      if (state.line[9:3] != set || state.line[24:10] != tag_low || !state.pending[host] || state.queued[host]
          || state.held[host]) begin
        protocol_errors++;
        retry_replays();
        return;
      end
      if (state.second[host]) begin
        state.second[host] = 0;
        state.queue_snoops(8'h01 << host, now);
      end else begin
        state.pending[host] = 0;
      end
      grant_waiters(state);
      retry_replays();
    endfunction

    // Returns an empty string when the snoop was expected
    function string observe_snoop(bit [37:0] key, bit [2:0] host, int entry);
      line_state state;
      if (!lines.exists(key)) return $sformatf("snoop to host %0d for line %h, which has no entry", host, key);
      state = lines[key];
      if (!state.queued[host]) return $sformatf("snoop to host %0d for line %h not expected", host, key);
      if (entry >= depth) return $sformatf("snoop names tracker entry %0d of %0d", entry, depth);
      if (state.track < 0) begin
        if (track_owner.exists(entry))
          return $sformatf("tracker entry %0d given to line %h while line %h holds it", entry, key,
                           track_owner[entry]);
        state.track = entry;
        track_owner[entry] = key;
      end else if (state.track != entry) begin
        return $sformatf("snoop for line %h names entry %0d, the line holds %0d", key, entry, state.track);
      end
      state.queued[host] = 0;
      if (state.queued == 0) state.sending = 0;
      return "";
    endfunction

    // Lines are served in the order in which they joined the send order, each lowest host first. The model
    // serves an operation at its port transfer and the pipeline a few cycles later, so two snoops are
    // held to an order only when their queueing lies order_margin cycles apart or in one operation.
    function string order_problem(bit [37:0] key, bit [2:0] host, int order_margin);
      line_state state;
      line_state other;
      if (!lines.exists(key) || !lines[key].queued[host]) return "";
      state = lines[key];
      for (int lower = 0; lower < int'(host); lower++)
        if (state.queued[lower] && (state.queued_at[lower] == state.queued_at[host]
                                    || state.queued_at[lower] + order_margin <= state.queued_at[host]))
          return $sformatf("snoop to host %0d for line %h sent before host %0d, queued at cycle %0d", host, key,
                           lower, state.queued_at[lower]);
      foreach (lines[other_key]) begin
        if (other_key == key) continue;
        other = lines[other_key];
        for (int waiting = 0; waiting < 8; waiting++)
          if (other.queued[waiting] && other.queued_at[waiting] + order_margin <= state.send_since)
            return $sformatf("snoop to host %0d for line %h, which had snoops from cycle %0d, sent before host %0d for line %h, queued at cycle %0d",
                             host, key, state.send_since, waiting, other_key, other.queued_at[waiting]);
      end
      return "";
    endfunction

    // Returns an empty string when the grant is the next one expected on its line
    function string observe_grant(bit [40:0] line, bit [2:0] host, bit [3:0] op, bit [15:0] txid,
                                  output request_t matched);
      bit [37:0] key;
      request_t head;
      key = key_of(line);
      if (!expected_grants.exists(key) || expected_grants[key].size() == 0)
        return $sformatf("grant of line %h to host %0d not expected", line, host);
      head = expected_grants[key][0];
      if (head.host != host || head.op != op || head.txid != txid || head.line[40:3] != line[40:3])
        return $sformatf("grant of line %h host %0d op %0h txid %h, expected host %0d op %0h txid %h",
                         line, host, op, txid, head.host, head.op, head.txid);
      matched = head;
      void'(expected_grants[key].pop_front());
      if (expected_grants[key].size() == 0) expected_grants.delete(key);
      grants_outstanding--;
      return "";
    endfunction

    function int entry_of(bit [40:0] line);
      bit [37:0] key;
      key = key_of(line);
      if (!lines.exists(key)) return -1;
      return lines[key].track;
    endfunction

    function int holder_of(bit [40:0] line);
      bit [37:0] key;
      key = key_of(line);
      if (!lines.exists(key)) return -1;
      return lines[key].holder;
    endfunction

    function string describe();
      string text;
      text = $sformatf("lines %0d nodes %0d trackers %0d replays waiting %0d grants outstanding %0d",
                              lines.size(), nodes_used, tracker_used, replay_queue.size(), grants_outstanding);
      foreach (expected_grants[key])
        if (expected_grants[key].size() != 0)
          text = {text, $sformatf("\n  line %h: %0d grants expected, first host %0d txid %h", key,
                  expected_grants[key].size(), expected_grants[key][0].host, expected_grants[key][0].txid)};
      foreach (lines[key])
        if (lines[key].queued != 0)
          text = {text, $sformatf("\n  line %h: snoops expected to hosts %b", key, lines[key].queued)};
      return text;
    endfunction
  endclass

endpackage
