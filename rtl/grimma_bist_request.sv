// BIST start from AHB-Lite, source side of the start handshake

module grimma_bist_request (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic [17:0] control,

    output logic        request,
    output logic [17:0] fields,
    input  logic        acknowledge,
    input  logic        refused,
    output logic        last_refused
);

    logic waiting;
    logic acknowledge_seen;
    logic raise;
    logic fields_clk;

    grimma_sync u_acknowledge_sync (
        .clk (clk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    assign raise = waiting & ~request & ~acknowledge_seen;

    // A start written during a handshake waits for the next one, and starts that meet while waiting merge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            request <= 1'b0;
            last_refused <= 1'b0;
        end else begin
            waiting <= start | (waiting & ~raise);
            if (raise) begin
                request <= 1'b1;
            end else if (acknowledge_seen) begin
                request <= 1'b0;
            end
            // refused is held stable by the controller while its acknowledge is high
            if (request && acknowledge_seen) begin
                last_refused <= refused;
            end
        end
    end

    // fields held for the request
    grimma_clock_gate u_fields_gate (
        .clk         (clk),
        .enable      (raise | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
        if (!rst_n) begin
            fields <= '0;
        end else begin
            fields <= control;
        end
    end

endmodule
