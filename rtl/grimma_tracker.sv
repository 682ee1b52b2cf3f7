// Back-invalidate tracker. Each entry follows one line that has acknowledgements outstanding: its set,
// way and tag, the hosts still to be snooped and the hosts marked for a second snoop. P3 allocates
// entries from a ready index that is refreshed every cycle, and finds a line's entry by set and way.
// An entry is freed by the response that clears the line's last pending host.

module grimma_tracker #(
    parameter int DEPTH = 32
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,

    // new entry
    input  logic                   allocate,
    input  logic [6:0]             allocate_set,
    input  logic [1:0]             allocate_way,
    input  logic [30:0]            allocate_tag,
    input  logic [7:0]             allocate_snoops,

    // more snoops for a line that has an entry
    input  logic                   extend,
    input  logic [6:0]             extend_set,
    input  logic [1:0]             extend_way,
    input  logic [7:0]             extend_snoops,
    input  logic [7:0]             extend_repeat,
    input  logic [1:0]             waiting_valid,   // snoops in the output stage, not yet taken at the port
    input  logic [1:0][5:0]        waiting_entry,
    input  logic [1:0][2:0]        waiting_host,

    // acknowledgement
    input  logic                   answer,
    input  logic [5:0]             answer_index,
    input  logic [2:0]             answer_host,
    input  logic                   answer_resnoop,
    input  logic                   answer_free,

    // snoop scheduler
    input  logic [DEPTH-1:0]       sent_entry,
    input  logic [7:0]             sent_host,
    output logic [DEPTH-1:0][7:0]  to_send,
    output logic [DEPTH-1:0][6:0]  line_set,
    output logic [DEPTH-1:0][30:0] line_tag,
    output logic                   added,
    output logic [5:0]             added_index,

    // lookups for responses: the line in P1, the snoop state in P2
    input  logic [5:0]             lookup_index,
    output logic                   lookup_valid,
    output logic [6:0]             lookup_set,
    output logic [1:0]             lookup_way,
    output logic [14:0]            lookup_tag,
    input  logic [DEPTH-1:0]       state_select,
    output logic [7:0]             state_to_send,
    output logic [7:0]             state_second,

    output logic [5:0]             ready_index,
    output logic                   next_valid,
    output logic                   any_valid
);

    logic [DEPTH-1:0]      valid;
    logic [DEPTH-1:0][7:0] unsent;

    // Hosts whose snoop sits in the output stage, per entry
    always_comb begin
        for (int t = 0; t < DEPTH; t++) begin
            unsent[t] = '0;
            for (int w = 0; w < 2; w++) begin
                if (waiting_valid[w] && waiting_entry[w] == 6'(t)) begin
                    unsent[t][waiting_host[w]] = 1'b1;
                end
            end
        end
    end
    logic                  ready_valid;
    logic [DEPTH-1:0][1:0] line_way;
    logic [DEPTH-1:0][7:0] second;
    logic [DEPTH-1:0]      allocate_onehot;
    logic [DEPTH-1:0]      extend_match;
    logic [DEPTH-1:0]      answer_onehot;
    logic [DEPTH-1:0]      ready_onehot;
    logic [DEPTH-1:0]      free_now;
    logic [DEPTH-1:0]      freed;
    logic [DEPTH-1:0]      candidates;
    logic                  candidate_valid;
    logic [5:0]            candidate_index;
    logic [5:0]            extend_index;
    logic [7:0]            answer_host_bit;

    assign answer_host_bit = 8'(1) << answer_host;

    // Decodes
    always_comb begin
        for (int t = 0; t < DEPTH; t++) begin
            ready_onehot[t] = ready_valid && ready_index == 6'(t);
            allocate_onehot[t] = allocate && ready_onehot[t];
            answer_onehot[t] = answer && answer_index == 6'(t);
            freed[t] = answer_onehot[t] && answer_free;
            extend_match[t] = extend && valid[t] && line_set[t] == extend_set && line_way[t] == extend_way;
        end
    end

    always_comb begin
        extend_index = '0;
        for (int t = 0; t < DEPTH; t++) begin
            if (extend_match[t]) begin
                extend_index = extend_index | 6'(t);
            end
        end
    end

    // Entry state
    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
            to_send <= '0;
            second <= '0;
        end else begin
            for (int t = 0; t < DEPTH; t++) begin
                if (allocate_onehot[t]) begin
                    valid[t] <= 1'b1;
                    to_send[t] <= allocate_snoops;
                    second[t] <= '0;
                end else begin
                    to_send[t] <= (to_send[t] & ~(sent_entry[t] ? sent_host : 8'h00))
                                | (extend_match[t] ? extend_snoops : 8'h00)
                                | (answer_onehot[t] && answer_resnoop ? answer_host_bit : 8'h00);
                    // a host whose snoop is still to go, or waits at the port, needs no second one
                    if (extend_match[t]) begin
                        second[t] <= second[t] | (extend_repeat & ~to_send[t] & ~unsent[t]);
                    end else if (answer_onehot[t] && answer_resnoop) begin
                        second[t] <= second[t] & ~answer_host_bit;
                    end
                    if (answer_onehot[t] && answer_free) begin
                        valid[t] <= 1'b0;
                    end
                end
            end
        end
    end

    // Line of each entry, written only at allocation
    for (genvar t = 0; t < DEPTH; t++) begin : g_line
        logic gated_clk;

        grimma_clock_gate u_line_gate (
            .clk         (clk),
            .enable      (allocate_onehot[t]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        logic [6:0]  set_q;
        logic [1:0]  way_q;
        logic [30:0] tag_q;

        always_ff @(posedge gated_clk) begin
            set_q <= allocate_set;
            way_q <= allocate_way;
            tag_q <= allocate_tag;
        end

        assign line_set[t] = set_q;
        assign line_way[t] = way_q;
        assign line_tag[t] = tag_q;
    end

    // Scheduler notice: which entry got snoops this cycle
    assign added = (allocate && allocate_snoops != '0) || (|extend_match && extend_snoops != '0)
                 || (answer && answer_resnoop);
    assign added_index = allocate ? ready_index : (answer && answer_resnoop) ? answer_index : extend_index;

    // Ready free entry, refreshed every cycle with this cycle's allocation and free
    assign free_now = ~valid;
    assign candidates = (free_now | freed) & ~allocate_onehot;

    always_comb begin
        candidate_valid = 1'b0;
        candidate_index = '0;
        for (int t = DEPTH - 1; t >= 0; t--) begin
            if (candidates[t]) begin
                candidate_valid = 1'b1;
                candidate_index = 6'(t);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_valid <= 1'b0;
            ready_index <= '0;
        end else begin
            ready_valid <= candidate_valid;
            ready_index <= candidate_index;
        end
    end

    // The resource check in P2 sees the tracker as P3 leaves it
    assign next_valid = candidate_valid;
    assign any_valid = |valid;

    // Lookups for responses
    always_comb begin
        lookup_valid = 1'b0;
        lookup_set = '0;
        lookup_way = '0;
        lookup_tag = '0;
        for (int t = 0; t < DEPTH; t++) begin
            if (lookup_index == 6'(t)) begin
                lookup_valid = valid[t];
                lookup_set = line_set[t];
                lookup_way = line_way[t];
                lookup_tag = line_tag[t][14:0];
            end
        end
    end

    always_comb begin
        state_to_send = '0;
        state_second = '0;
        for (int t = 0; t < DEPTH; t++) begin
            if (state_select[t]) begin
                state_to_send = state_to_send | to_send[t];
                state_second = state_second | second[t];
            end
        end
    end

endmodule
