// Core reset synchronizer with an early ready block

module grimma_core_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic sweeping,
    output logic ready_block,
    output logic rst,
    output logic status_reset
);

    logic [2:0] stage;

    always_ff @(posedge clk) begin
        stage <= {stage[1:0], rst_n};
    end

    // The readies drop one edge before the logic enters reset, so no transfer is taken into logic being reset
    grimma_test_mux u_ready_mux (
        .test_mode  (test_mode),
        .functional (~stage[1]),
        .test       (~rst_n),
        .y          (ready_block)
    );

    grimma_test_mux u_reset_mux (
        .test_mode  (test_mode),
        .functional (~stage[2]),
        .test       (~rst_n),
        .y          (rst)
    );

    // Registered so that the register file synchronizes a glitch-free level
    always_ff @(posedge clk) begin
        status_reset <= rst | sweeping;
    end

endmodule
