// Issue arbiter: wakes, then replays, then the three ports round-robin

module grimma_arbiter
    import grimma_pkg::*;
(
    input  logic       clk,
    input  logic       rst,
    input  logic       enable,
    input  logic       credit_available,
    input  logic       wake_space,
    input  logic       replay_enable,

    input  logic       wake_valid,
    input  operation_t wake_operation,
    input  logic       replay_valid,
    input  operation_t replay_operation,
    input  logic       request_valid,
    input  logic       request_allowed,
    input  operation_t request_operation,
    input  logic       release_valid,
    input  operation_t release_operation,
    input  logic       response_valid,
    input  operation_t response_operation,

    output logic       issue,
    output operation_t issue_operation,
    output logic       wake_pop,
    output logic       replay_pop,
    output logic       request_pop,
    output logic       release_pop,
    output logic       response_pop
);

    logic [1:0] pointer;
    logic       base_ok;
    logic       new_work_ok;
    logic [2:0] port_ready;
    logic [2:0] port_grant;

    // A wake never adds a wake of its own, so it only needs a grant credit
    assign base_ok = enable && credit_available;
    assign new_work_ok = base_ok && wake_space;

    assign port_ready[0] = request_valid && request_allowed;
    assign port_ready[1] = release_valid;
    assign port_ready[2] = response_valid;

    // Round-robin over the ports, starting at the pointer
    always_comb begin
        port_grant = '0;
        case (pointer)
            2'd1: begin
                if (port_ready[1]) port_grant = 3'b010;
                else if (port_ready[2]) port_grant = 3'b100;
                else if (port_ready[0]) port_grant = 3'b001;
            end
            2'd2: begin
                if (port_ready[2]) port_grant = 3'b100;
                else if (port_ready[0]) port_grant = 3'b001;
                else if (port_ready[1]) port_grant = 3'b010;
            end
            default: begin
                if (port_ready[0]) port_grant = 3'b001;
                else if (port_ready[1]) port_grant = 3'b010;
                else if (port_ready[2]) port_grant = 3'b100;
            end
        endcase
    end

    always_comb begin
        wake_pop = 1'b0;
        replay_pop = 1'b0;
        request_pop = 1'b0;
        release_pop = 1'b0;
        response_pop = 1'b0;
        if (base_ok && wake_valid) begin
            wake_pop = 1'b1;
        end else if (new_work_ok && replay_enable && replay_valid) begin
            replay_pop = 1'b1;
        end else if (new_work_ok) begin
            request_pop = port_grant[0];
            release_pop = port_grant[1];
            response_pop = port_grant[2];
        end
    end

    assign issue = wake_pop || replay_pop || request_pop || release_pop || response_pop;

    always_comb begin
        issue_operation = '0;
        if (wake_pop) begin
            issue_operation = wake_operation;
        end else if (replay_pop) begin
            issue_operation = replay_operation;
        end else if (request_pop) begin
            issue_operation = request_operation;
        end else if (release_pop) begin
            issue_operation = release_operation;
        end else if (response_pop) begin
            issue_operation = response_operation;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pointer <= 2'd0;
        end else if (request_pop) begin
            pointer <= 2'd1;
        end else if (release_pop) begin
            pointer <= 2'd2;
        end else if (response_pop) begin
            pointer <= 2'd0;
        end
    end

endmodule
