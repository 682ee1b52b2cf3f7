// March C- controller for the ten macros, started from the TAP or AHB-Lite by request and acknowledge.
// A start first quiesces the core and runs only if the slice is idle, otherwise it is refused. Every element
// reads an address and writes it one cycle later, while the next read goes to the next address, so the two
// ports never meet on one address. One idle cycle separates the elements for the same reason.

module grimma_bist (
    input  logic         clk,
    input  logic         rst,

    // start sources, levels in their own domains
    input  logic         tap_start_req,
    output logic         tap_start_ack,
    output logic         tap_start_refused,
    input  logic         ahb_start_req,
    output logic         ahb_start_ack,
    output logic         ahb_start_refused,
    // The fields keep the BIST_CTRL layout, whose start bit and gaps are not read here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [24:0]  tap_start_fields,
    input  logic [24:0]  ahb_start_fields,
    /* verilator lint_on UNUSEDSIGNAL */

    // core hand-off
    output logic         quiesce_req,
    input  logic         quiesce_done,
    input  logic         slice_idle,
    input  logic         sweeping,
    output logic         reinit,

    // macro side
    output logic         bist_select,
    output logic [6:0]   mem_raddr,
    output logic         mem_ren,
    output logic         mem_expect,
    output logic [6:0]   mem_waddr,
    output logic         mem_wen,
    output logic         mem_background,
    output logic [9:0]   mem_flip,
    output logic [63:0]  mem_flip_word,
    input  logic [9:0]   mem_fail,

    // results, stable while done is 1
    output logic         busy,
    output logic         done,
    output logic         pass,
    output logic [9:0]   fail,
    output logic [69:0]  fail_addr
);

    typedef enum logic [1:0] {
        IDLE,
        QUIESCE,
        RUN,
        FINISH
    } bist_state_t;

    bist_state_t state;
    logic        serving_ahb;
    logic        tap_req_sync;
    logic        ahb_req_sync;
    logic        tap_pending;
    logic        ahb_pending;

    logic        decide;
    logic        decide_tap;
    logic        decide_ahb;
    logic        busy_tap;
    logic        busy_ahb;
    logic        accept_tap;
    logic        accept_ahb;

    logic        inject;
    logic [3:0]  inject_macro;
    logic [6:0]  inject_address;
    logic [5:0]  inject_bit;
    logic        inject_hit;

    logic [2:0]  element;
    logic [7:0]  index;
    logic [1:0]  drain;
    logic        issue;
    logic        element_down;
    logic        element_reads;
    logic        element_writes;
    logic        read_value;
    logic        write_value;
    logic [6:0]  address;
    logic        write_pending;
    logic        write_background;
    logic [6:0]  record_address;
    logic        finish;
    logic        after_run;
    logic        sweeping_before;

    // Start requests
    grimma_sync #(
        .WIDTH (2)
    ) u_req_sync (
        .clk (clk),
        .d   ({tap_start_req, ahb_start_req}),
        .q   ({tap_req_sync, ahb_req_sync})
    );

    assign tap_pending = tap_req_sync && !tap_start_ack;
    assign ahb_pending = ahb_req_sync && !ahb_start_ack;

    // A run stays in service until the init sweep behind it ends, so a start in that time is refused as busy
    always_ff @(posedge clk) begin
        sweeping_before <= sweeping;
        if (rst) begin
            after_run <= 1'b0;
        end else if (finish) begin
            after_run <= 1'b1;
        end else if (sweeping_before && !sweeping) begin
            after_run <= 1'b0;
        end
    end

    assign accept_tap = !rst && state == IDLE && !after_run && tap_pending;
    assign accept_ahb = !rst && state == IDLE && !after_run && !tap_pending && ahb_pending;
    assign decide = !rst && state == QUIESCE && quiesce_done && !sweeping;

    // A request that finds another start in service is refused at once as busy
    assign decide_tap = decide && !serving_ahb;
    assign decide_ahb = decide && serving_ahb;
    assign busy_tap = !rst && tap_pending && (after_run || state == RUN || state == FINISH || (state == QUIESCE && serving_ahb));
    assign busy_ahb = !rst && ahb_pending && (after_run || state == RUN || state == FINISH || (state == QUIESCE && !serving_ahb));

    // The acknowledges ignore the core reset, so a start answered before a reset is not taken again after it
    always_ff @(posedge clk) begin
        if (!tap_req_sync) begin
            tap_start_ack <= 1'b0;
        end else if (decide_tap || busy_tap) begin
            tap_start_ack <= 1'b1;
            tap_start_refused <= busy_tap || !slice_idle;
        end

        if (!ahb_req_sync) begin
            ahb_start_ack <= 1'b0;
        end else if (decide_ahb || busy_ahb) begin
            ahb_start_ack <= 1'b1;
            ahb_start_refused <= busy_ahb || !slice_idle;
        end
    end

    // Start fields, stable while the request is up
    always_ff @(posedge clk) begin
        if (accept_tap) begin
            inject <= tap_start_fields[4];
            inject_macro <= tap_start_fields[11:8];
            inject_address <= tap_start_fields[18:12];
            inject_bit <= tap_start_fields[24:19];
        end else if (accept_ahb) begin
            inject <= ahb_start_fields[4];
            inject_macro <= ahb_start_fields[11:8];
            inject_address <= ahb_start_fields[18:12];
            inject_bit <= ahb_start_fields[24:19];
        end
    end

    // Sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            serving_ahb <= 1'b0;
            quiesce_req <= 1'b0;
            bist_select <= 1'b0;
            reinit <= 1'b0;
            busy <= 1'b0;
            element <= '0;
            index <= '0;
            drain <= '0;
        end else begin
            reinit <= 1'b0;
            unique case (state)
                IDLE: begin
                    if (accept_tap || accept_ahb) begin
                        state <= QUIESCE;
                        serving_ahb <= accept_ahb;
                        quiesce_req <= 1'b1;
                        busy <= 1'b1;
                    end
                end
                QUIESCE: begin
                    if (decide && slice_idle) begin
                        state <= RUN;
                        bist_select <= 1'b1;
                        element <= '0;
                        index <= '0;
                    end else if (decide) begin
                        state <= IDLE;
                        quiesce_req <= 1'b0;
                        busy <= 1'b0;
                    end
                end
                RUN: begin
                    if (element == 3'd5 && index[6:0] == 7'd127) begin
                        state <= FINISH;
                        drain <= '0;
                    end else if (index[7]) begin
                        element <= element + 3'd1;
                        index <= '0;
                    end else begin
                        index <= index + 8'd1;
                    end
                end
                FINISH: begin
                    drain <= drain + 2'd1;
                    if (finish) begin
                        state <= IDLE;
                        bist_select <= 1'b0;
                        quiesce_req <= 1'b0;
                        reinit <= 1'b1;
                        busy <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // The last read's compare reaches the controller three cycles after it left
    assign finish = state == FINISH && drain == 2'd2;

    // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    assign issue = state == RUN && !index[7];
    assign element_down = element == 3'd3 || element == 3'd4;
    assign element_reads = element != 3'd0;
    assign element_writes = element != 3'd5;
    assign read_value = element == 3'd2 || element == 3'd4;
    assign write_value = element == 3'd1 || element == 3'd3;
    assign address = index[6:0] ^ {7{element_down}};

    always_ff @(posedge clk) begin
        if (rst) begin
            mem_ren <= 1'b0;
            write_pending <= 1'b0;
            mem_wen <= 1'b0;
        end else begin
            mem_ren <= issue && element_reads;
            write_pending <= issue && element_writes;
            mem_wen <= write_pending;
        end
    end

    always_ff @(posedge clk) begin
        mem_raddr <= address;
        mem_expect <= read_value;
        write_background <= write_value;
        mem_waddr <= mem_raddr;
        mem_background <= write_background;
        inject_hit <= inject && mem_raddr == inject_address;
        record_address <= mem_waddr;
    end

    // Fault injection
    always_comb begin
        for (int n = 0; n < 10; n++) begin
            mem_flip[n] = inject_hit && inject_macro == 4'(n);
        end
        for (int b = 0; b < 64; b++) begin
            mem_flip_word[b] = mem_background ^ (inject_bit == 6'(b));
        end
    end

    // Results
    always_ff @(posedge clk) begin
        if (rst) begin
            done <= 1'b0;
            fail <= '0;
            fail_addr <= '0;
        end else if (decide && slice_idle) begin
            done <= 1'b0;
            fail <= '0;
            fail_addr <= '0;
        end else begin
            if (finish) begin
                done <= 1'b1;
            end
            for (int n = 0; n < 10; n++) begin
                if (bist_select && mem_fail[n] && !fail[n]) begin
                    fail[n] <= 1'b1;
                    fail_addr[7*n +: 7] <= record_address;
                end
            end
        end
    end

    assign pass = fail == 10'b0;

endmodule
