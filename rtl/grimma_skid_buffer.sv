// Two-entry input buffer with a registered ready

module grimma_skid_buffer #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             allow,
    input  logic             in_valid,
    input  logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             ready_register,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data,
    output logic             empty
);

    logic             main_valid;
    logic [WIDTH-1:0] main_data;
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             push;
    logic             pop;
    logic             main_load;
    logic             skid_valid_next;

    assign push = in_valid && in_ready;
    assign pop = main_valid && out_ready;
    assign main_load = pop || !main_valid;

    // in_ready is 0 whenever skid_valid is 1, so push and a full skid entry never meet
    always_comb begin
        skid_valid_next = skid_valid;
        if (main_load) begin
            skid_valid_next = 1'b0;
        end else if (push) begin
            skid_valid_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready_register <= 1'b0;
        end else begin
            if (main_load) begin
                main_valid <= skid_valid || push;
            end
            skid_valid <= skid_valid_next;
            ready_register <= allow && !skid_valid_next;
        end
    end

    // Data registers
    always_ff @(posedge clk) begin
        if (main_load) begin
            main_data <= skid_valid ? skid_data : in_data;
        end
        if (!main_load && push) begin
            skid_data <= in_data;
        end
    end

    assign out_valid = main_valid;
    assign out_data = main_data;
    assign empty = !main_valid && !skid_valid;

endmodule
