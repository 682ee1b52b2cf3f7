// Replay queue. Requests that found no way, node or tracker entry wait here, in port order per set,
// and are retried after a release, response or wake has left P3. A retried request keeps its slot
// until P2 decides it again, so a second miss leaves it in place with its age, and an age matrix
// keeps requests to one set in order without moving any entry.

module grimma_replay_queue
    import grimma_pkg::*;
#(
    parameter int DEPTH = 4
) (
    input  logic       clk,
    input  logic       rst,
    input  logic       trigger,

    input  logic       push,
    input  request_t   push_request,
    input  logic       retire,
    input  logic       retry_miss,
    input  logic       rearm,
    input  logic [1:0] decided_slot,

    output logic       issue_valid,
    output operation_t issue_operation,
    input  logic       issue_pop,

    output logic [DEPTH-1:0][DEPTH-1:0] age_older,
    input  logic [6:0] port_set,
    output logic       port_set_waiting,
    output logic [2:0] free_slots,
    output logic       occupied
);

    logic [DEPTH-1:0]            valid;
    logic [DEPTH-1:0]            in_flight;
    logic [DEPTH-1:0]            armed;
    logic [DEPTH-1:0][DEPTH-1:0] older;
    request_t                    slot_request [DEPTH];

    logic [DEPTH-1:0]            waiting;
    logic [DEPTH-1:0]            blocked;
    logic [DEPTH-1:0]            issuable;
    logic [DEPTH-1:0]            chosen;
    logic [1:0]                  chosen_index;
    logic [DEPTH-1:0]            free;
    logic [1:0]                  push_index;
    logic [DEPTH-1:0]            port_match;

    assign waiting = valid & ~in_flight;

    // An entry waits behind every older entry of its set that is not already in the pipeline
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            blocked[i] = 1'b0;
            for (int j = 0; j < DEPTH; j++) begin
                if (older[i][j] && waiting[j] && slot_request[j].set == slot_request[i].set) begin
                    blocked[i] = 1'b1;
                end
            end
        end
    end

    assign issuable = waiting & armed & ~blocked;

    // Oldest issuable entry
    always_comb begin
        chosen = '0;
        chosen_index = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (issuable[i] && (older[i] & issuable) == '0) begin
                chosen[i] = 1'b1;
                chosen_index = 2'(i);
            end
        end
    end

    assign issue_valid = |issuable;

    always_comb begin
        issue_operation = '0;
        issue_operation.kind = KIND_REQUEST;
        issue_operation.set = slot_request[chosen_index].set;
        issue_operation.tag = slot_request[chosen_index].tag;
        issue_operation.slice = slot_request[chosen_index].slice;
        issue_operation.host = slot_request[chosen_index].host;
        issue_operation.opcode = slot_request[chosen_index].opcode;
        issue_operation.transaction = slot_request[chosen_index].transaction;
        issue_operation.sharers = slot_request[chosen_index].sharers;
        issue_operation.from_replay = 1'b1;
        issue_operation.replay_slot = chosen_index;
    end

    // Free slot for a new replay
    assign free = ~valid;

    always_comb begin
        push_index = '0;
        for (int i = DEPTH - 1; i >= 0; i--) begin
            if (free[i]) begin
                push_index = 2'(i);
            end
        end
    end

    always_comb begin
        free_slots = '0;
        for (int i = 0; i < DEPTH; i++) begin
            free_slots = free_slots + {2'b00, free[i]};
        end
    end

    // Port hold check
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            port_match[i] = valid[i] && slot_request[i].set == port_set;
        end
    end

    assign port_set_waiting = |port_match;
    assign age_older = older;
    assign occupied = |valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
            in_flight <= '0;
            armed <= '0;
            older <= '0;
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                if (issue_pop && chosen[i]) begin
                    in_flight[i] <= 1'b1;
                    armed[i] <= trigger;
                end else if (trigger && valid[i]) begin
                    armed[i] <= 1'b1;
                end
                if ((retire || retry_miss) && decided_slot == 2'(i)) begin
                    in_flight[i] <= 1'b0;
                end
                if (retry_miss && rearm && decided_slot == 2'(i)) begin
                    armed[i] <= 1'b1;
                end
                if (retire && decided_slot == 2'(i)) begin
                    valid[i] <= 1'b0;
                end
            end
            if (push) begin
                valid[push_index] <= 1'b1;
                in_flight[push_index] <= 1'b0;
                armed[push_index] <= rearm;
                for (int j = 0; j < DEPTH; j++) begin
                    older[push_index][j] <= valid[j];
                    older[j][push_index] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            slot_request[push_index] <= push_request;
        end
    end


endmodule
