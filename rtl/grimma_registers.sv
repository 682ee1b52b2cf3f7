// Register file and event counters on the fabric clock. Core-domain levels arrive through synchronizers, and the
// BIST results are captured when the synchronized done rises, so they need none of their own. CONFIG leaves for
// the core through a synchronizer, ERR_INJECT as pulses and the BIST start as a request and acknowledge.

module grimma_registers #(
    parameter int TRACKER_DEPTH = 32
) (
    input  logic         fabric_clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [5:0]   access_word,
    input  logic         write_enable,
    // Reserved bits of the written registers are dropped
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]  write_data,
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0]  read_data,

    input  logic         core_clk,
    input  logic         core_rst,
    output logic [2:0]   slice_id,
    output logic         inject_entry_parity,
    output logic         inject_node_parity,
    input  logic [15:0]  event_count,
    input  logic         core_status_reset,

    output logic         ahb_start_req,
    output logic [24:0]  ahb_start_fields,
    input  logic         ahb_start_ack,
    input  logic         ahb_start_refused,

    input  logic         bist_busy,
    input  logic         bist_done,
    input  logic         bist_pass,
    input  logic [9:0]   bist_fail,
    input  logic [69:0]  bist_fail_addr
);

    localparam logic [5:0] WordId        = 6'd0;
    localparam logic [5:0] WordConfig    = 6'd1;
    localparam logic [5:0] WordStatus    = 6'd2;
    localparam logic [5:0] WordBistCtrl  = 6'd3;
    localparam logic [5:0] WordBistFail  = 6'd4;
    localparam logic [5:0] WordErrInject = 6'd5;
    localparam logic [5:0] WordParams    = 6'd6;
    localparam logic [5:0] WordBistAddr  = 6'd16;
    localparam logic [5:0] WordCounter   = 6'd32;

    localparam logic [31:0] IdValue     = 32'h4752_0001;
    localparam logic [31:0] ParamsValue = {6'd0, 10'd512, 8'd64, 2'd0, 6'(TRACKER_DEPTH)};

    // write strobes
    logic       config_write;
    logic       control_write;
    logic       inject_write;
    logic [7:0] counter_write;

    assign config_write  = write_enable & (access_word == WordConfig);
    assign control_write = write_enable & (access_word == WordBistCtrl);
    assign inject_write  = write_enable & (access_word == WordErrInject);

    for (genvar i = 0; i < 8; i++) begin : g_counter_write
        assign counter_write[i] = write_enable & (access_word == WordCounter + 6'(i));
    end

    // CONFIG
    logic [2:0] slice_id_value;

    always_ff @(posedge fabric_clk) begin
        if (!rst_n) begin
            slice_id_value <= '0;
        end else if (config_write) begin
            slice_id_value <= write_data[2:0];
        end
    end

    // Quasi-static: software writes CONFIG only while no traffic is in flight
    grimma_sync #(
        .WIDTH (3)
    ) u_slice_id_sync (
        .clk (core_clk),
        .d   (slice_id_value),
        .q   (slice_id)
    );

    // BIST_CTRL fields: bit, address, macro, inject
    logic [17:0] control;
    logic        control_clk;
    logic [31:0] control_word;
    logic [17:0] start_fields;
    logic        start_refused;

    grimma_clock_gate u_control_gate (
        .clk         (fabric_clk),
        .enable      (control_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (!rst_n) begin
            control <= '0;
        end else begin
            control <= {write_data[24:12], write_data[11:8], write_data[4]};
        end
    end

    assign control_word = {7'd0, control[17:1], 3'd0, control[0], 4'd0};

    grimma_bist_request u_bist_request (
        .clk          (fabric_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (control_write & write_data[0]),
        .control      (control),
        .request      (ahb_start_req),
        .fields       (start_fields),
        .acknowledge  (ahb_start_ack),
        .refused      (ahb_start_refused),
        .last_refused (start_refused)
    );

    assign ahb_start_fields = {start_fields[17:1], 3'd0, start_fields[0], 3'd0, 1'b1};

    // ERR_INJECT
    grimma_pulse_sync u_entry_inject (
        .source_clk      (fabric_clk),
        .source_rst_n    (rst_n),
        .trigger         (inject_write & write_data[0]),
        .destination_clk (core_clk),
        .destination_rst (core_rst),
        .pulse           (inject_entry_parity)
    );

    grimma_pulse_sync u_node_inject (
        .source_clk      (fabric_clk),
        .source_rst_n    (rst_n),
        .trigger         (inject_write & write_data[1]),
        .destination_clk (core_clk),
        .destination_rst (core_rst),
        .pulse           (inject_node_parity)
    );

    // STATUS levels from the core
    logic core_reset_seen;
    logic busy_seen;
    logic done_seen;
    logic done_before;
    logic capture;

    grimma_sync #(
        .WIDTH (3)
    ) u_status_sync (
        .clk (fabric_clk),
        .d   ({bist_done, bist_busy, core_status_reset}),
        .q   ({done_seen, busy_seen, core_reset_seen})
    );

    // Cleared by reset, so a fabric reset during a done level captures the results again
    always_ff @(posedge fabric_clk) begin
        if (!rst_n) begin
            done_before <= 1'b0;
        end else begin
            done_before <= done_seen;
        end
    end

    // STATUS shows done from done_before, the edge at which the results are loaded
    assign capture = done_seen & ~done_before;

    // BIST results, qualified by the synchronized done
    logic        result_clk;
    logic        result_pass;
    logic [9:0]  result_fail;
    logic [69:0] result_address;

    grimma_clock_gate u_result_gate (
        .clk         (fabric_clk),
        .enable      (capture | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        if (!rst_n) begin
            result_pass <= 1'b0;
            result_fail <= '0;
            result_address <= '0;
        end else begin
            result_pass <= bist_pass;
            result_fail <= bist_fail;
            result_address <= bist_fail_addr;
        end
    end

    // Counter restart after a fabric reset. The core-side lanes are cleared only while the register file is in
    // reset, so a core reset alone never moves them. The difference is dropped for four cycles after the release,
    // because a clear that the core saw late can still come back through both synchronizers in the first two.
    logic [3:0] counter_hold;
    logic       counter_clear;

    always_ff @(posedge fabric_clk) begin
        if (!rst_n) begin
            counter_hold <= '1;
        end else begin
            counter_hold <= {counter_hold[2:0], 1'b0};
        end
    end

    grimma_sync u_counter_clear_sync (
        .clk (core_clk),
        .d   (counter_hold[0]),
        .q   (counter_clear)
    );

    // counters
    logic [31:0] counter_value [8];

    for (genvar i = 0; i < 8; i++) begin : g_counter
        grimma_event_counter u_counter (
            .core_clk   (core_clk),
            .core_clear (counter_clear),
            .events     (event_count[2*i +: 2]),
            .fabric_clk (fabric_clk),
            .rst_n      (rst_n),
            .rebase     (counter_hold[3]),
            .clear      (counter_write[i]),
            .count      (counter_value[i])
        );
    end

    // read data
    always_comb begin
        read_data = '0;
        case (access_word)
            WordId:       read_data = IdValue;
            WordConfig:   read_data = {29'd0, slice_id_value};
            WordStatus:   read_data = {27'd0, start_refused, result_pass, done_before, busy_seen, core_reset_seen};
            WordBistCtrl: read_data = control_word;
            WordBistFail: read_data = {22'd0, result_fail};
            WordParams:   read_data = ParamsValue;
            default:      read_data = '0;
        endcase
        for (int n = 0; n < 10; n++) begin
            if (access_word == WordBistAddr + 6'(n)) begin
                read_data = {25'd0, result_address[7*n +: 7]};
            end
        end
        for (int n = 0; n < 8; n++) begin
            if (access_word == WordCounter + 6'(n)) begin
                read_data = counter_value[n];
            end
        end
    end

endmodule
