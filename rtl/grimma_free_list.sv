// Wait-list node allocator. A 512-bit bitmap marks the nodes in use, and each bank keeps one free node
// ready for P3. The search for the next ready node takes two cycles (first free node of each group of
// eight, then the first group), so a bank refills at most every other cycle; a node that is freed into
// an empty bank is made ready at once.

module grimma_free_list (
    input  logic            clk,
    input  logic            rst,
    input  logic            scan_en,

    input  logic            allocate,
    input  logic [1:0]      allocate_bank,
    input  logic            release_node,
    input  logic [8:0]      release_index,

    output logic [3:0]      next_valid,
    output logic [3:0][6:0] next_index,
    output logic [3:0]      bank_free,
    output logic            nodes_in_use
);

    logic [3:0]      ready_valid;
    logic [3:0][6:0] ready_index;
    logic [9:0]      used_count;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic [127:0]     in_use;
        logic             gated_clk;
        logic             take;
        logic             give;
        logic [127:0]     candidate_bits;
        logic [15:0]      group_any;
        logic [15:0][2:0] group_first;
        logic [15:0]      group_any_q;
        logic [15:0][2:0] group_first_q;
        logic             search_valid;
        logic [6:0]       search_index;
        logic             loaded_last;
        logic             ready_empty_next;
        logic             load_freed;
        logic             load_search;

        assign take = allocate && allocate_bank == 2'(bank);
        assign give = release_node && release_index[8:7] == 2'(bank);

        // Bitmap, clocked only when this bank changes
        grimma_clock_gate u_bitmap_gate (
            .clk         (clk),
            .enable      (take || give || rst),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (rst) begin
                in_use <= '0;
            end else begin
                if (take) begin
                    in_use[ready_index[bank]] <= 1'b1;
                end
                if (give) begin
                    in_use[release_index[6:0]] <= 1'b0;
                end
            end
        end

        // Search stage one: first free node in each group of eight
        always_comb begin
            candidate_bits = ~in_use;
            if (ready_valid[bank]) begin
                candidate_bits[ready_index[bank]] = 1'b0;
            end
            for (int group = 0; group < 16; group++) begin
                group_any[group] = |candidate_bits[group*8 +: 8];
                group_first[group] = '0;
                for (int bit_index = 7; bit_index >= 0; bit_index--) begin
                    if (candidate_bits[group*8 + bit_index]) begin
                        group_first[group] = 3'(bit_index);
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            group_any_q <= group_any;
            group_first_q <= group_first;
        end

        // Search stage two: first group
        always_comb begin
            search_valid = 1'b0;
            search_index = '0;
            for (int group = 15; group >= 0; group--) begin
                if (group_any_q[group]) begin
                    search_valid = 1'b1;
                    search_index = {4'(group), group_first_q[group]};
                end
            end
        end

        // A bank with a free node, ready or found by the search, serves a replay soon without a trigger
        assign bank_free[bank] = ready_valid[bank] || (|group_any_q);

        // Ready node: a freed node first, then the search, which is stale for one cycle after a load
        assign ready_empty_next = !ready_valid[bank] || take;
        assign load_freed = ready_empty_next && give;
        assign load_search = ready_empty_next && !give && search_valid && !loaded_last;

        // Ready node as this cycle's take and give leave it, for the resource check in P2
        assign next_valid[bank] = load_freed || load_search || (ready_valid[bank] && !take);

        always_comb begin
            if (load_freed) begin
                next_index[bank] = release_index[6:0];
            end else if (load_search) begin
                next_index[bank] = search_index;
            end else begin
                next_index[bank] = ready_index[bank];
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                ready_valid[bank] <= 1'b0;
                loaded_last <= 1'b1;
            end else begin
                loaded_last <= load_freed || load_search;
                ready_valid[bank] <= next_valid[bank];
            end
        end

        always_ff @(posedge clk) begin
            if (load_freed || load_search) begin
                ready_index[bank] <= next_index[bank];
            end
        end
    end

    // Nodes in use, for the idle test
    always_ff @(posedge clk) begin
        if (rst) begin
            used_count <= '0;
        end else if (allocate && !release_node) begin
            used_count <= used_count + 10'd1;
        end else if (release_node && !allocate) begin
            used_count <= used_count - 10'd1;
        end
    end

    assign nodes_in_use = used_count != '0;

endmodule
