// The core reports 0 to 3 events a cycle as two bits, and each bit steps a small Gray counter of its own, so
// every core edge changes at most one bit per lane and both lanes can cross through a plain synchronizer. On the
// fabric side each lane is converted to binary and the differences since the last cycle, the upper lane counted
// twice, are added to the 32-bit count.

module grimma_event_counter #(
    parameter int GRAY_WIDTH = 4
) (
    input  logic        core_clk,
    input  logic        core_clear,
    input  logic [1:0]  events,

    input  logic        fabric_clk,
    input  logic        rst_n,
    input  logic        rebase,
    input  logic        clear,
    output logic [31:0] count
);

    function automatic logic [GRAY_WIDTH-1:0] gray_to_binary(input logic [GRAY_WIDTH-1:0] gray);
        logic [GRAY_WIDTH-1:0] binary;
        binary[GRAY_WIDTH-1] = gray[GRAY_WIDTH-1];
        for (int i = GRAY_WIDTH - 2; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    function automatic logic [GRAY_WIDTH-1:0] binary_to_gray(input logic [GRAY_WIDTH-1:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    // core side
    logic [2*GRAY_WIDTH-1:0] core_gray;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        always_ff @(posedge core_clk) begin
            if (core_clear) begin
                core_gray[lane*GRAY_WIDTH +: GRAY_WIDTH] <= '0;
            end else if (events[lane]) begin
                core_gray[lane*GRAY_WIDTH +: GRAY_WIDTH] <=
                    binary_to_gray(gray_to_binary(core_gray[lane*GRAY_WIDTH +: GRAY_WIDTH]) + 1'b1);
            end
        end
    end

    // fabric side
    logic [2*GRAY_WIDTH-1:0] fabric_gray;
    logic [GRAY_WIDTH-1:0]   low_now;
    logic [GRAY_WIDTH-1:0]   high_now;
    logic [GRAY_WIDTH-1:0]   low_last;
    logic [GRAY_WIDTH-1:0]   high_last;
    logic [GRAY_WIDTH-1:0]   low_step;
    logic [GRAY_WIDTH-1:0]   high_step;
    logic [GRAY_WIDTH+1:0]   delta;

    grimma_sync #(
        .WIDTH (2 * GRAY_WIDTH)
    ) u_gray_sync (
        .clk (fabric_clk),
        .d   (core_gray),
        .q   (fabric_gray)
    );

    assign low_now   = gray_to_binary(fabric_gray[0 +: GRAY_WIDTH]);
    assign high_now  = gray_to_binary(fabric_gray[GRAY_WIDTH +: GRAY_WIDTH]);
    assign low_step  = low_now - low_last;
    assign high_step = high_now - high_last;

    // While rebasing, the lanes may jump back to zero, so the difference is dropped
    assign delta = rebase ? '0 : {2'b00, low_step} + {1'b0, high_step, 1'b0};

    always_ff @(posedge fabric_clk) begin
        low_last  <= low_now;
        high_last <= high_now;
    end

    always_ff @(posedge fabric_clk) begin
        if (!rst_n) begin
            count <= '0;
        end else if (clear) begin
            count <= {{(32 - GRAY_WIDTH - 2){1'b0}}, delta};
        end else begin
            count <= count + {{(32 - GRAY_WIDTH - 2){1'b0}}, delta};
        end
    end

endmodule
