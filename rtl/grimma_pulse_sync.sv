// One-cycle pulse across clocks by four-phase request and acknowledge

module grimma_pulse_sync (
    input  logic source_clk,
    input  logic source_rst_n,
    input  logic trigger,

    input  logic destination_clk,
    input  logic destination_rst,
    output logic pulse
);

    logic request;
    logic waiting;
    logic acknowledge;
    logic acknowledge_seen;
    logic request_seen;
    logic raise;

    // source side
    grimma_sync u_acknowledge_sync (
        .clk (source_clk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    assign raise = (trigger | waiting) & ~request & ~acknowledge_seen;

    // A trigger during a handshake waits for the next one, and triggers that meet while waiting merge
    always_ff @(posedge source_clk) begin
        if (!source_rst_n) begin
            request <= 1'b0;
            waiting <= 1'b0;
        end else begin
            waiting <= (trigger | waiting) & ~raise;
            if (raise) begin
                request <= 1'b1;
            end else if (acknowledge_seen) begin
                request <= 1'b0;
            end
        end
    end

    // destination side
    grimma_sync u_request_sync (
        .clk (destination_clk),
        .d   (request),
        .q   (request_seen)
    );

    // The acknowledge has no reset and simply follows the request, so a destination reset in mid-handshake
    // neither repeats the pulse nor stalls the source. A pulse due during the reset is dropped.
    always_ff @(posedge destination_clk) begin
        acknowledge <= request_seen;
        pulse <= request_seen & ~acknowledge & ~destination_rst;
    end

endmodule
