// Buffer kept through synthesis as an anchor for case analysis

module grimma_keep_buffer (
    input  logic a,
    output logic y
);

    BUFx2_ASAP7_75t_R u_cell (
        .A (a),
        .Y (y)
    );

endmodule
