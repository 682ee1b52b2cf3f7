// Two-flop synchronizer into the TCK domain, reset by TRST*

module grimma_tap_sync #(
    parameter int WIDTH = 1
) (
    input  logic             tck,
    input  logic             trst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] first;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            first <= '0;
            q <= '0;
        end else begin
            first <= d;
            q <= first;
        end
    end

endmodule
