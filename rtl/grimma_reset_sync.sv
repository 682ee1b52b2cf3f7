// Reset synchronizer on plain flops, bypassed in test mode

module grimma_reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_n_sync
);

    logic [STAGES-1:0] stage;

    // No reset on the stages: both edges of the pin are sampled, so assertion and release act on clock edges
    always_ff @(posedge clk) begin
        stage[0] <= rst_n;
        for (int i = 1; i < STAGES; i++) begin
            stage[i] <= stage[i-1];
        end
    end

    grimma_test_mux u_bypass (
        .test_mode  (test_mode),
        .functional (stage[STAGES-1]),
        .test       (rst_n),
        .y          (rst_n_sync)
    );

endmodule
