// Test-mode select on kit cells

// Built from an inverter and an AO22 so that synthesis cannot add a consensus term: with test mode held at 0, the
// test input then reaches no output, which the reset crossing rules need.
module grimma_test_mux (
    input  logic test_mode,
    input  logic functional,
    input  logic test,
    output logic y
);

    logic test_mode_n;

    INVx1_ASAP7_75t_R u_inv (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_cell (
        .A1 (test_mode),
        .A2 (test),
        .B1 (test_mode_n),
        .B2 (functional),
        .Y  (y)
    );

endmodule
