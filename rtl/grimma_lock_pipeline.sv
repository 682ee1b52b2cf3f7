// Lock pipeline P1 to P3. P1 reads the four ways of the operation's set, P2 picks the line's entry from
// the macros or from the two younger writes (P3 now, and the write that landed as the read was taken),
// decides the operation and reads the head node when it grants a waiter, and P3 writes the entry and
// the nodes, updates the tracker and the free list, and hands a grant to P4. Only the head, holder,
// pending and list fields of the P3 update take the late path into P2; tags and way selects come from
// registers. The init sweep clears all 128 sets after a reset and after BIST.

module grimma_lock_pipeline
    import grimma_pkg::*;
#(
    parameter int TRACKER_DEPTH = 32
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                reinit,
    input  logic [2:0]          slice_id,

    // P1
    input  logic                issue,
    input  operation_t          issue_operation,

    // lock table
    output logic [27:0]         table_raddr,
    output logic [3:0]          table_ren,
    input  logic [255:0]        table_rdata,
    output logic [27:0]         table_waddr,
    output logic [3:0]          table_wen,
    output logic [255:0]        table_wdata,
    output logic [255:0]        table_wmask,

    // wait list
    output logic [27:0]         node_raddr,
    output logic [3:0]          node_ren,
    input  logic [255:0]        node_rdata,
    output logic [27:0]         node_waddr,
    output logic [3:0]          node_wen,
    output logic [255:0]        node_wdata,
    output logic [255:0]        node_wmask,

    // free list
    input  logic [3:0]          node_next_valid,
    input  logic [3:0][6:0]     node_next_index,
    input  logic [3:0]          node_bank_free,
    output logic                node_allocate,
    output logic [1:0]          node_allocate_bank,
    output logic                node_release,
    output logic [8:0]          node_release_index,

    // tracker
    output logic [5:0]          tracker_lookup_index,
    input  logic                tracker_lookup_valid,
    input  logic [6:0]          tracker_lookup_set,
    input  logic [1:0]          tracker_lookup_way,
    input  logic [14:0]         tracker_lookup_tag,
    output logic [TRACKER_DEPTH-1:0] tracker_state_select,
    input  logic [7:0]          tracker_state_to_send,
    input  logic [7:0]          tracker_state_second,
    input  logic [5:0]          tracker_ready_index,
    input  logic                tracker_next_valid,
    output logic                tracker_allocate,
    output logic [6:0]          tracker_set,
    output logic [1:0]          tracker_way,
    output logic [30:0]         tracker_tag,
    output logic [7:0]          tracker_snoops,
    output logic                tracker_extend,
    output logic [7:0]          tracker_repeat,
    output logic                tracker_answer,
    output logic [5:0]          tracker_answer_index,
    output logic [2:0]          tracker_answer_host,
    output logic                tracker_answer_resnoop,
    output logic                tracker_answer_free,

    // snoops in the output stage, not yet taken
    input  logic [1:0]          snoop_waiting_valid,
    input  logic [1:0][5:0]     snoop_waiting_entry,
    input  logic [1:0][2:0]     snoop_waiting_host,

    // replay queue
    output logic                replay_push,
    output request_t            replay_request,
    output logic                replay_retire,
    output logic                replay_retry_miss,
    output logic                replay_rearm,
    input  logic [3:0][3:0]     replay_older,
    output logic [1:0]          replay_slot,
    output logic                replay_trigger,

    // wakes
    output logic                wake_push,
    output logic [6:0]          wake_set,
    output logic [30:0]         wake_tag,

    // grants
    output logic                grant,
    output logic [126:0]        grant_data,
    output logic                operation_done,

    // error injection and events
    input  logic                inject_entry_parity,
    input  logic                inject_node_parity,
    output logic [1:0]          protocol_errors,
    output logic [1:0]          parity_errors,

    // status
    output logic                sweeping,
    output logic [1:0]          port_requests,
    output logic                p2_busy,
    output logic                p3_busy,
    output logic                entries_in_use
);

    localparam logic [5:0] TRACKER_LAST = 6'(TRACKER_DEPTH - 1);

    // ------------------------------------------------------------------
    // Init sweep
    logic       sweep_active;
    logic [6:0] sweep_set;

    always_ff @(posedge clk) begin
        if (rst || reinit) begin
            sweep_active <= 1'b1;
            sweep_set <= '0;
        end else if (sweep_active) begin
            sweep_set <= sweep_set + 7'd1;
            if (sweep_set == 7'd127) begin
                sweep_active <= 1'b0;
            end
        end
    end

    assign sweeping = sweep_active;

    // ------------------------------------------------------------------
    // Stage registers
    logic          p2_valid;
    operation_t    p2_op;
    logic          p2_forced;
    logic [3:0]    p2_read_way;
    logic          p2_same_set_p3;
    logic          p2_same_set_last;
    logic          p2_response_line_ok;
    logic [6:0]    p2_response_set;
    logic [1:0]    p2_response_way;
    logic [TRACKER_DEPTH-1:0] p2_response_select;

    logic          p3_valid;
    // P3 keeps the whole operation for simplicity; synthesis drops the error flags it no longer needs
    /* verilator lint_off UNUSEDSIGNAL */
    operation_t    p3_op;
    /* verilator lint_on UNUSEDSIGNAL */
    logic          p3_hit;
    logic [1:0]    p3_way;
    entry_t        p3_entry;
    logic          p3_grant_now;
    logic          p3_append;
    logic          p3_release_ok;
    logic          p3_release_held;
    logic          p3_response_ok;
    logic          p3_resnoop;
    logic          p3_free_tracker;
    logic          p3_grant_head;
    logic          p3_new_tracker;
    logic [7:0]    p3_new_snoops;
    logic [7:0]    p3_hold;
    logic [7:0]    p3_repeat;
    logic [1:0]    p3_node_bank;
    logic [6:0]    p3_node_index;
    logic          p3_node_from_write;
    logic          p3_protocol_error;
    logic          p3_entry_parity_error;
    logic          p3_replay;
    logic          p3_replay_done;
    logic          p3_rearm;
    logic          p3_port_request;

    // P3 results used by P2 in the same cycle
    logic          p3_write;
    entry_t        p3_new_entry;
    logic          new_in_use;
    logic          p3_creates_list;
    logic          p3_links_tail;
    logic          p3_single_node;

    // Write that landed at the last edge
    logic          last_valid;
    logic [1:0]    last_way;
    entry_t        last_entry;
    logic          last_in_use;

    // Whole-node write that landed at the last edge, and a postponed next-pointer write
    node_t         node_write_data;
    logic          defer_valid;
    logic [8:0]    defer_index;
    logic [8:0]    defer_next;
    logic          defer_parity;

    // ------------------------------------------------------------------
    // P1: read the set
    logic [3:0] p3_table_write_way;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            p3_table_write_way[w] = p3_write && p3_way == 2'(w);
        end
    end

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            table_raddr[w*7 +: 7] = issue_operation.set;
            // the write lands at this edge, so P2 takes it from the last-write register instead
            table_ren[w] = issue && !(p3_table_write_way[w] && p3_op.set == issue_operation.set);
        end
    end

    // ------------------------------------------------------------------
    // P2: entry view of each way
    entry_t     way_view [4];
    logic [3:0] select_p3;
    logic [3:0] select_last;
    logic [3:0] tag_match;
    logic [3:0] in_use;
    logic [3:0] read_parity_error;
    logic       same_tag_p3;
    logic       same_tag_last;
    logic       same_set_p3;
    logic       same_set_last;

    // Set compares were made in P1 against the operations that are now in P3 and in the last write
    assign same_set_p3 = p2_same_set_p3;
    assign same_set_last = p2_same_set_last;
    assign same_tag_p3 = p3_new_entry.tag == p2_op.tag;
    assign same_tag_last = last_entry.tag == p2_op.tag;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            entry_t macro_entry;
            macro_entry = table_rdata[w*64 +: 64];
            select_p3[w] = p3_table_write_way[w] && same_set_p3;
            select_last[w] = last_valid && same_set_last && last_way == 2'(w);
            if (select_p3[w]) begin
                way_view[w] = p3_new_entry;
                tag_match[w] = same_tag_p3;
                in_use[w] = new_in_use;
            end else if (select_last[w]) begin
                way_view[w] = last_entry;
                tag_match[w] = same_tag_last;
                in_use[w] = last_in_use;
            end else begin
                way_view[w] = macro_entry;
                tag_match[w] = macro_entry.tag == p2_op.tag;
                in_use[w] = macro_entry.holder_valid || macro_entry.list_valid || macro_entry.pending != '0;
            end
            read_parity_error[w] = p2_read_way[w] && (^table_rdata[w*64 +: 64]);
        end
    end

    // ------------------------------------------------------------------
    // P2: find the line
    logic       p2_is_request;
    logic       p2_is_release;
    logic       p2_is_response;
    logic       p2_is_wake;
    logic       p2_port_error;
    logic       response_line_ok;
    logic [3:0] hit;
    logic       hit_any;
    logic [1:0] hit_way;
    entry_t     line_entry;
    logic       free_way_valid;
    logic [1:0] free_way;

    assign p2_is_request = p2_valid && p2_op.kind == KIND_REQUEST;
    assign p2_is_release = p2_valid && p2_op.kind == KIND_RELEASE;
    assign p2_is_response = p2_valid && p2_op.kind == KIND_RESPONSE;
    assign p2_is_wake = p2_valid && p2_op.kind == KIND_WAKE;
    assign p2_port_error = p2_op.protocol_error || p2_op.parity_error;

    // The response's line is looked up in P1. An entry allocated at that edge was free when the response
    // was issued, so the response is wrong either way.
    assign tracker_lookup_index = issue_operation.entry_index;
    assign response_line_ok = p2_response_line_ok;
    assign tracker_state_select = p2_response_select;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            if (p2_op.kind == KIND_RESPONSE) begin
                hit[w] = response_line_ok && p2_response_way == 2'(w) && in_use[w]
                      && way_view[w].tag[14:0] == p2_op.tag[14:0];
            end else begin
                hit[w] = tag_match[w] && in_use[w];
            end
        end
    end

    assign hit_any = |hit;

    always_comb begin
        line_entry = '0;
        hit_way = '0;
        for (int w = 0; w < 4; w++) begin
            if (hit[w]) begin
                line_entry = line_entry | way_view[w];
                hit_way = hit_way | 2'(w);
            end
        end
    end

    always_comb begin
        free_way_valid = 1'b0;
        free_way = '0;
        for (int w = 3; w >= 0; w--) begin
            if (!in_use[w]) begin
                free_way_valid = 1'b1;
                free_way = 2'(w);
            end
        end
    end

    // ------------------------------------------------------------------
    // P2: request
    logic [7:0] host_bit;
    logic [7:0] holder_bit;
    logic [7:0] snoop_hosts;
    logic [7:0] line_pending;
    logic [7:0] new_snoops;
    logic [7:0] hold_hosts;
    logic [7:0] repeat_hosts;
    logic       grant_now;
    logic       need_way;
    logic       need_tracker;
    logic       tracker_ok;
    logic       links_tail;
    logic [3:0] bank_ok;
    logic       node_ok;
    logic [1:0] node_bank;
    logic       request_replay;
    logic       request_go;

    assign host_bit = 8'(1) << p2_op.host;
    assign holder_bit = (hit_any && line_entry.holder_valid) ? (8'(1) << line_entry.holder) : 8'h00;
    assign snoop_hosts = p2_op.sharers & ~host_bit & ~holder_bit;
    assign line_pending = hit_any ? line_entry.pending : 8'h00;
    assign new_snoops = snoop_hosts & ~line_pending;
    assign repeat_hosts = snoop_hosts & line_pending;

    // A holder that the request names is marked pending at once and needs the line's tracker entry, but its
    // snoop is queued only by its own release. A holder that is already pending is held already.
    assign hold_hosts = p2_op.sharers & holder_bit & ~host_bit & ~line_pending;

    assign grant_now = !hit_any && snoop_hosts == '0;
    assign need_way = !hit_any && (!grant_now || p2_op.opcode == OPCODE_LOCK);
    assign need_tracker = !grant_now && (new_snoops | hold_hosts) != '0 && line_pending == '0;
    assign tracker_ok = tracker_next_valid;
    assign links_tail = hit_any && line_entry.list_valid;

    // New node: a bank whose ready node, as P3 leaves it, is not in the bank of the tail link
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_ok[b] = node_next_valid[b] && !(links_tail && line_entry.tail[8:7] == 2'(b));
        end
    end

    assign node_ok = |bank_ok;

    always_comb begin
        node_bank = '0;
        for (int b = 3; b >= 0; b--) begin
            if (bank_ok[b]) begin
                node_bank = 2'(b);
            end
        end
    end

    assign request_replay = p2_is_request && !p2_port_error
                         && (p2_forced || (need_way && !free_way_valid) || (!grant_now && !node_ok)
                             || (need_tracker && !tracker_ok));
    assign request_go = p2_is_request && !p2_port_error && !request_replay;

    // A request that misses only on a refill in progress, or behind an older replay of its set, is
    // retried without waiting for a release, response or wake, which may never come
    logic [3:0] bank_possible;
    logic       shortage;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_possible[b] = node_bank_free[b] && !(links_tail && line_entry.tail[8:7] == 2'(b));
        end
    end

    assign shortage = (need_way && !free_way_valid) || (need_tracker && !tracker_ok)
                   || (!grant_now && !(|bank_possible));

    // ------------------------------------------------------------------
    // P2: release, response and wake
    logic       release_ok;
    logic       release_held;
    logic       same_tracker_p3;
    logic [7:0] to_send_view;
    logic [7:0] second_view;
    logic [7:0] waiting_hosts;
    logic       snoop_unsent;
    logic       response_ok;
    logic       resnoop;
    logic [7:0] pending_after;
    logic       wake_ok;
    logic       grant_head;
    logic       from_p3;
    logic       node_read_blocked;

    assign release_ok = p2_is_release && !p2_port_error && hit_any
                     && line_entry.holder_valid && line_entry.holder == p2_op.host;
    assign release_held = release_ok && (line_entry.pending & host_bit) != '0;

    // Tracker bits that the P3 operation sets for the same entry in this cycle
    assign same_tracker_p3 = (tracker_allocate && tracker_ready_index == p2_op.entry_index)
                          || (tracker_extend && p2_response_set == p3_op.set && p2_response_way == p3_way)
                          || (tracker_answer && tracker_answer_index == p2_op.entry_index);

    always_comb begin
        to_send_view = tracker_state_to_send;
        second_view = tracker_state_second;
        if (same_tracker_p3) begin
            to_send_view = to_send_view | tracker_snoops;
            second_view = second_view | (tracker_repeat & ~tracker_state_to_send & ~waiting_hosts);
            if (tracker_answer && tracker_answer_resnoop) begin
                to_send_view = to_send_view | (8'(1) << tracker_answer_host);
                second_view = second_view & ~(8'(1) << tracker_answer_host);
            end
        end
    end

    // Hosts of the response's entry whose snoop sits in the output stage
    always_comb begin
        waiting_hosts = '0;
        for (int s = 0; s < 2; s++) begin
            if (snoop_waiting_valid[s] && snoop_waiting_entry[s] == p2_op.entry_index) begin
                waiting_hosts[snoop_waiting_host[s]] = 1'b1;
            end
        end
    end

    // A response counts only for a snoop that has left the slice: not one still to send, one in the output
    // stage, or the snoop of a holder, which is held until its release
    always_comb begin
        snoop_unsent = 1'b0;
        for (int s = 0; s < 2; s++) begin
            if (snoop_waiting_valid[s] && snoop_waiting_entry[s] == p2_op.entry_index
                && snoop_waiting_host[s] == p2_op.host) begin
                snoop_unsent = 1'b1;
            end
        end
    end

    assign response_ok = p2_is_response && !p2_op.parity_error && hit_any
                      && (line_entry.pending & host_bit) != '0
                      && (holder_bit & host_bit) == '0
                      && (to_send_view & host_bit) == '0
                      && !snoop_unsent;
    assign resnoop = (second_view & host_bit) != '0;
    assign pending_after = line_entry.pending & ~host_bit;

    assign wake_ok = p2_is_wake && hit_any;

    assign grant_head = line_entry.list_valid
                     && ((release_ok && line_entry.pending == '0)
                         || (response_ok && !resnoop && pending_after == '0 && !line_entry.holder_valid)
                         || (wake_ok && line_entry.pending == '0 && !line_entry.holder_valid));

    // The head node written whole at this edge is taken from the node-write register instead
    assign from_p3 = |(hit & select_p3);
    assign node_read_blocked = from_p3 && p3_creates_list;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            node_raddr[b*7 +: 7] = line_entry.head[6:0];
            node_ren[b] = grant_head && !node_read_blocked && line_entry.head[8:7] == 2'(b);
        end
    end

    // ------------------------------------------------------------------
    // P3: replay queue. The decision is taken in P2 and acted on one cycle later, off the late path.
    assign replay_push = p3_replay && !p3_op.from_replay;
    assign replay_retry_miss = p3_replay && p3_op.from_replay;
    assign replay_retire = p3_replay_done;
    assign replay_rearm = p3_rearm;
    assign replay_slot = p3_op.replay_slot;
    assign replay_request.set = p3_op.set;
    assign replay_request.tag = p3_op.tag;
    assign replay_request.slice = p3_op.slice;
    assign replay_request.host = p3_op.host;
    assign replay_request.opcode = p3_op.opcode;
    assign replay_request.transaction = p3_op.transaction;
    assign replay_request.sharers = p3_op.sharers;

    assign port_requests = 2'(p2_is_request && !p2_op.from_replay) + 2'(p3_valid && p3_port_request);
    assign p2_busy = p2_valid;
    assign p3_busy = p3_valid;

    // ------------------------------------------------------------------
    // P1 to P2. A retried request can be issued again while a younger one of its set is still in flight,
    // so age decides which of them is forced to follow the other.
    logic younger_than_p2;
    logic younger_than_p3;

    assign younger_than_p2 = !issue_operation.from_replay
                          || (p2_op.from_replay && replay_older[issue_operation.replay_slot][p2_op.replay_slot]);
    assign younger_than_p3 = !issue_operation.from_replay
                          || (p3_op.from_replay && replay_older[issue_operation.replay_slot][p3_op.replay_slot]);

    always_ff @(posedge clk) begin
        if (rst) begin
            p2_valid <= 1'b0;
            p2_forced <= 1'b0;
            p2_read_way <= '0;
        end else begin
            p2_valid <= issue;
            // younger requests to a set that is being replayed follow it into the replay queue
            p2_forced <= issue && issue_operation.kind == KIND_REQUEST
                      && ((request_replay && issue_operation.set == p2_op.set && younger_than_p2)
                          || (p3_replay && issue_operation.set == p3_op.set && younger_than_p3));
            p2_read_way <= table_ren;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            p2_op <= issue_operation;
            p2_same_set_p3 <= issue_operation.set == p2_op.set;
            p2_same_set_last <= issue_operation.set == p3_op.set;
            p2_response_line_ok <= tracker_lookup_valid && issue_operation.entry_index <= TRACKER_LAST
                                && tracker_lookup_set == issue_operation.set
                                && tracker_lookup_tag == issue_operation.tag[14:0];
            p2_response_set <= tracker_lookup_set;
            p2_response_way <= tracker_lookup_way;
            for (int t = 0; t < TRACKER_DEPTH; t++) begin
                p2_response_select[t] <= issue_operation.entry_index == 6'(t);
            end
        end
    end

    // ------------------------------------------------------------------
    // P2 to P3
    always_ff @(posedge clk) begin
        if (rst) begin
            p3_valid <= 1'b0;
            p3_grant_now <= 1'b0;
            p3_append <= 1'b0;
            p3_release_ok <= 1'b0;
            p3_release_held <= 1'b0;
            p3_response_ok <= 1'b0;
            p3_grant_head <= 1'b0;
            p3_new_tracker <= 1'b0;
            p3_protocol_error <= 1'b0;
            p3_entry_parity_error <= 1'b0;
            p3_replay <= 1'b0;
            p3_replay_done <= 1'b0;
            p3_rearm <= 1'b0;
            p3_port_request <= 1'b0;
        end else begin
            // A release, response or wake leaving P3 now may free what the replay lacks
            p3_rearm <= p2_forced || !shortage || replay_trigger;
            p3_replay <= request_replay;
            p3_replay_done <= request_go && p2_op.from_replay;
            p3_port_request <= p2_is_request && !p2_op.from_replay;
            p3_valid <= p2_valid;
            p3_grant_now <= request_go && grant_now;
            p3_append <= request_go && !grant_now;
            p3_release_ok <= release_ok;
            p3_release_held <= release_held;
            p3_response_ok <= response_ok;
            p3_grant_head <= grant_head;
            p3_new_tracker <= request_go && need_tracker;
            p3_protocol_error <= (p2_valid && p2_op.protocol_error && !p2_op.parity_error)
                              || (p2_is_release && !p2_port_error && !release_ok)
                              || (p2_is_response && !p2_op.parity_error && !response_ok);
            p3_entry_parity_error <= p2_valid && (|read_parity_error);
        end
    end

    always_ff @(posedge clk) begin
        if (p2_valid) begin
            p3_op <= p2_op;
            p3_hit <= hit_any;
            p3_way <= hit_any ? hit_way : free_way;
            p3_entry <= line_entry;
            p3_resnoop <= resnoop;
            p3_free_tracker <= !resnoop && pending_after == '0;
            p3_new_snoops <= new_snoops;
            p3_hold <= hold_hosts;
            p3_repeat <= repeat_hosts;
            p3_node_bank <= node_bank;
            p3_node_index <= node_next_index[node_bank];
            p3_node_from_write <= node_read_blocked;
        end
    end

    // ------------------------------------------------------------------
    // P3: node data
    node_t node_read;
    node_t node_data;
    logic  node_parity_error;

    always_comb begin
        node_read = node_rdata[p3_entry.head[8:7]*64 +: 64];
        node_data = node_read;
        if (p3_node_from_write) begin
            node_data = node_write_data;
        end else if (defer_valid && defer_index == p3_entry.head) begin
            node_data.next = defer_next;
            node_data.parity = defer_parity;
        end
    end

    assign node_parity_error = p3_grant_head && (^node_data);

    // ------------------------------------------------------------------
    // P3: new entry
    logic [8:0] new_node_index;
    node_t      new_node;
    logic       new_body_parity;
    logic       inject_entry_pending;
    logic       inject_node_pending;
    logic [7:0] p3_host_bit;

    assign new_node_index = {p3_node_bank, p3_node_index};
    assign p3_host_bit = 8'(1) << p3_op.host;

    always_comb begin
        new_node = '0;
        new_node.host = p3_op.host;
        new_node.tag = p3_op.tag;
        new_node.opcode = p3_op.opcode;
        new_node.transaction = p3_op.transaction;
        new_body_parity = ^{new_node.transaction, new_node.opcode, new_node.tag, new_node.host};
        new_node.parity = new_body_parity ^ inject_node_pending;
    end

    assign p3_creates_list = p3_append && !(p3_hit && p3_entry.list_valid);
    assign p3_links_tail = p3_append && p3_hit && p3_entry.list_valid;
    assign p3_single_node = p3_entry.head == p3_entry.tail;

    always_comb begin
        p3_new_entry = p3_hit ? p3_entry : '0;
        if (!p3_hit) begin
            p3_new_entry.tag = p3_op.tag;
        end

        if (p3_grant_now) begin
            p3_new_entry.holder_valid = 1'b1;
            p3_new_entry.holder = p3_op.host;
        end

        if (p3_append) begin
            p3_new_entry.pending = p3_new_entry.pending | p3_new_snoops | p3_hold;
            p3_new_entry.tail = new_node_index;
            p3_new_entry.tail_parity = new_body_parity;
            if (!p3_links_tail) begin
                p3_new_entry.head = new_node_index;
                p3_new_entry.list_valid = 1'b1;
            end
        end

        if (p3_release_ok) begin
            p3_new_entry.holder_valid = 1'b0;
        end

        if (p3_response_ok && !p3_resnoop) begin
            p3_new_entry.pending = p3_new_entry.pending & ~p3_host_bit;
        end

        // pop the head waiter
        if (p3_grant_head) begin
            p3_new_entry.head = node_data.next;
            p3_new_entry.list_valid = !p3_single_node;
            if (node_data.opcode == OPCODE_LOCK) begin
                p3_new_entry.holder_valid = 1'b1;
                p3_new_entry.holder = node_data.host;
            end
        end

        p3_new_entry.parity = (^p3_new_entry[62:0]) ^ inject_entry_pending;
    end

    assign p3_write = (p3_grant_now && p3_op.opcode == OPCODE_LOCK) || p3_append || p3_release_ok
                   || p3_response_ok || p3_grant_head;
    assign new_in_use = p3_new_entry.holder_valid || p3_new_entry.list_valid || p3_new_entry.pending != '0;

    // ------------------------------------------------------------------
    // P3: lock-table write
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            if (sweep_active) begin
                table_waddr[w*7 +: 7] = sweep_set;
                table_wen[w] = !rst;
                table_wdata[w*64 +: 64] = '0;
            end else begin
                table_waddr[w*7 +: 7] = p3_op.set;
                table_wen[w] = p3_table_write_way[w];
                table_wdata[w*64 +: 64] = p3_new_entry;
            end
        end
    end

    assign table_wmask = '1;

    // ------------------------------------------------------------------
    // P3: wait-list writes. The old tail's next pointer is postponed by one edge when P2 reads that node
    // now; P2 is then a release, response or wake, which writes no node in its own P3.
    logic       defer_now;
    logic [8:0] link_next;
    logic       link_parity;

    assign defer_now = p3_links_tail && p3_single_node && grant_head && from_p3;
    assign link_next = new_node_index;
    assign link_parity = p3_entry.tail_parity ^ (^new_node_index);

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            node_waddr[b*7 +: 7] = '0;
            node_wen[b] = 1'b0;
            node_wdata[b*64 +: 64] = '0;
            node_wmask[b*64 +: 64] = '0;
            if (defer_valid && defer_index[8:7] == 2'(b)) begin
                node_waddr[b*7 +: 7] = defer_index[6:0];
                node_wen[b] = 1'b1;
                node_wdata[b*64 +: 64] = {defer_parity, 54'd0, defer_next};
                node_wmask[b*64 +: 64] = {1'b1, 54'd0, 9'h1ff};
            end else if (p3_append && p3_node_bank == 2'(b)) begin
                node_waddr[b*7 +: 7] = p3_node_index;
                node_wen[b] = 1'b1;
                node_wdata[b*64 +: 64] = new_node;
                node_wmask[b*64 +: 64] = '1;
            end else if (p3_links_tail && p3_entry.tail[8:7] == 2'(b)) begin
                node_waddr[b*7 +: 7] = p3_entry.tail[6:0];
                node_wen[b] = !defer_now;
                node_wdata[b*64 +: 64] = {link_parity, 54'd0, link_next};
                node_wmask[b*64 +: 64] = {1'b1, 54'd0, 9'h1ff};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            defer_valid <= 1'b0;
        end else begin
            defer_valid <= defer_now;
        end
    end

    always_ff @(posedge clk) begin
        if (defer_now) begin
            defer_index <= p3_entry.tail;
            defer_next <= link_next;
            defer_parity <= link_parity;
        end
        if (p3_append) begin
            node_write_data <= new_node;
        end
    end

    // Last lock-table write, for the operation that read at that edge
    always_ff @(posedge clk) begin
        if (rst || sweep_active) begin
            last_valid <= 1'b0;
        end else begin
            last_valid <= p3_write;
        end
    end

    always_ff @(posedge clk) begin
        if (p3_write) begin
            last_way <= p3_way;
            last_entry <= p3_new_entry;
            last_in_use <= new_in_use;
        end
    end

    // Parity injection waits for the next write in traffic
    always_ff @(posedge clk) begin
        if (rst) begin
            inject_entry_pending <= 1'b0;
            inject_node_pending <= 1'b0;
        end else begin
            if (inject_entry_parity) begin
                inject_entry_pending <= 1'b1;
            end else if (p3_write && !sweep_active) begin
                inject_entry_pending <= 1'b0;
            end
            if (inject_node_parity) begin
                inject_node_pending <= 1'b1;
            end else if (p3_append) begin
                inject_node_pending <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // P3: tracker, free list, wakes
    assign tracker_allocate = p3_append && p3_new_tracker;
    assign tracker_set = p3_op.set;
    assign tracker_way = p3_way;
    assign tracker_tag = p3_op.tag;
    // A release by a held holder queues its snoop, and the holder stays pending until it answers
    assign tracker_snoops = p3_append ? p3_new_snoops : p3_release_held ? p3_host_bit : 8'h00;
    assign tracker_extend = (p3_append && !p3_new_tracker && p3_entry.pending != '0 && p3_hit) || p3_release_held;
    assign tracker_repeat = p3_append ? p3_repeat : 8'h00;
    assign tracker_answer = p3_response_ok;
    assign tracker_answer_index = p3_op.entry_index;
    assign tracker_answer_host = p3_op.host;
    assign tracker_answer_resnoop = p3_resnoop;
    assign tracker_answer_free = p3_free_tracker;

    assign node_allocate = p3_append;
    assign node_allocate_bank = p3_node_bank;
    assign node_release = p3_grant_head;
    assign node_release_index = p3_entry.head;

    assign wake_push = p3_grant_head && node_data.opcode != OPCODE_LOCK && !p3_single_node
                    && p3_new_entry.pending == '0;
    assign wake_set = p3_op.set;
    assign wake_tag = p3_new_entry.tag;

    assign replay_trigger = p3_valid && (p3_op.kind == KIND_RELEASE || p3_op.kind == KIND_RESPONSE
                                         || p3_op.kind == KIND_WAKE);

    // ------------------------------------------------------------------
    // P3: grant
    logic [31:0] grant_sequence;
    logic [15:0] cycle_low;
    logic [14:0] cycle_high;
    logic [30:0] cycle_count;
    logic [40:0] grant_line;
    logic [2:0]  grant_host;
    logic [3:0]  grant_opcode;
    logic [15:0] grant_transaction;

    assign grant = p3_grant_now || p3_grant_head;

    always_comb begin
        if (p3_grant_head) begin
            grant_line = {node_data.tag, p3_op.set, slice_id};
            grant_host = node_data.host;
            grant_opcode = node_data.opcode;
            grant_transaction = node_data.transaction;
        end else begin
            grant_line = {p3_op.tag, p3_op.set, p3_op.slice};
            grant_host = p3_op.host;
            grant_opcode = p3_op.opcode;
            grant_transaction = p3_op.transaction;
        end
    end

    assign grant_data = {cycle_count, grant_sequence, grant_transaction, grant_opcode, grant_host, grant_line};
    assign operation_done = p3_valid && !grant;

    // The cycle count runs in two halves, to keep its carry chain short
    always_ff @(posedge clk) begin
        if (rst) begin
            grant_sequence <= '0;
            cycle_low <= '0;
            cycle_high <= '0;
        end else begin
            cycle_low <= cycle_low + 16'd1;
            if (&cycle_low) begin
                cycle_high <= cycle_high + 15'd1;
            end
            if (grant) begin
                grant_sequence <= grant_sequence + 32'd1;
            end
        end
    end

    assign cycle_count = {cycle_high, cycle_low};

    // ------------------------------------------------------------------
    // Events and the count of entries in use
    logic [9:0] entry_count;

    assign protocol_errors = {1'b0, p3_protocol_error};
    assign parity_errors = 2'(p3_valid && p3_op.parity_error) + 2'(p3_entry_parity_error) + 2'(node_parity_error);

    always_ff @(posedge clk) begin
        if (rst || reinit) begin
            entry_count <= '0;
        end else if (p3_write && !p3_hit && new_in_use) begin
            entry_count <= entry_count + 10'd1;
        end else if (p3_write && p3_hit && !new_in_use) begin
            entry_count <= entry_count - 10'd1;
        end
    end

    assign entries_in_use = entry_count != '0;

endmodule
