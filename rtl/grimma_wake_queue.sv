// Lines whose next waiter can be granted, waiting for a wake operation

module grimma_wake_queue
    import grimma_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        push,
    input  logic [6:0]  push_set,
    input  logic [30:0] push_tag,
    input  logic        pop,
    output logic        valid,
    output operation_t  operation,
    output logic [2:0]  count
);

    logic [37:0] line [4];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count + 3'(push) - 3'(pop);
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            line[write_pointer] <= {push_tag, push_set};
        end
    end

    assign valid = count != '0;

    always_comb begin
        operation = '0;
        operation.kind = KIND_WAKE;
        operation.set = line[read_pointer][6:0];
        operation.tag = line[read_pointer][37:7];
    end

endmodule
