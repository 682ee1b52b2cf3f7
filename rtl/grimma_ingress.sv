// Crossbar input ports: skid buffers, field decode and port checks

module grimma_ingress
    import grimma_pkg::*;
(
    input  logic                clk,
    input  logic                rst,
    input  logic                ready_block,
    input  logic                allow,
    input  logic [2:0]          slice_id,

    input  logic                xbar_req_valid,
    output logic                xbar_req_ready,
    input  logic [95:0]         xbar_req_data,
    input  logic                xbar_rel_valid,
    output logic                xbar_rel_ready,
    input  logic [47:0]         xbar_rel_data,
    input  logic                xbar_birsp_valid,
    output logic                xbar_birsp_ready,
    input  logic [31:0]         xbar_birsp_data,

    output logic                request_valid,
    output operation_t          request_operation,
    input  logic                request_pop,
    output logic                release_valid,
    output operation_t          release_operation,
    input  logic                release_pop,
    output logic                response_valid,
    output operation_t          response_operation,
    input  logic                response_pop,

    output logic                buffers_empty,
    output logic                readies_low,
    output logic                request_accepted,
    output logic                release_accepted,
    output logic                response_accepted
);

    logic        request_ready_register;
    logic        release_ready_register;
    logic        response_ready_register;
    logic        request_empty;
    logic        release_empty;
    logic        response_empty;
    logic [95:0] request_data;
    logic [47:0] release_data;
    logic [31:0] response_data;

    // Registered readies, forced low by the reset synchronizer
    assign xbar_req_ready = request_ready_register && !ready_block;
    assign xbar_rel_ready = release_ready_register && !ready_block;
    assign xbar_birsp_ready = response_ready_register && !ready_block;

    assign request_accepted = xbar_req_valid && xbar_req_ready;
    assign release_accepted = xbar_rel_valid && xbar_rel_ready;
    assign response_accepted = xbar_birsp_valid && xbar_birsp_ready;

    grimma_skid_buffer #(.WIDTH(96)) u_request_buffer (
        .clk            (clk),
        .rst            (rst),
        .allow          (allow),
        .in_valid       (xbar_req_valid),
        .in_ready       (xbar_req_ready),
        .in_data        (xbar_req_data),
        .ready_register (request_ready_register),
        .out_valid      (request_valid),
        .out_ready      (request_pop),
        .out_data       (request_data),
        .empty          (request_empty)
    );

    grimma_skid_buffer #(.WIDTH(48)) u_release_buffer (
        .clk            (clk),
        .rst            (rst),
        .allow          (allow),
        .in_valid       (xbar_rel_valid),
        .in_ready       (xbar_rel_ready),
        .in_data        (xbar_rel_data),
        .ready_register (release_ready_register),
        .out_valid      (release_valid),
        .out_ready      (release_pop),
        .out_data       (release_data),
        .empty          (release_empty)
    );

    grimma_skid_buffer #(.WIDTH(32)) u_response_buffer (
        .clk            (clk),
        .rst            (rst),
        .allow          (allow),
        .in_valid       (xbar_birsp_valid),
        .in_ready       (xbar_birsp_ready),
        .in_data        (xbar_birsp_data),
        .ready_register (response_ready_register),
        .out_valid      (response_valid),
        .out_ready      (response_pop),
        .out_data       (response_data),
        .empty          (response_empty)
    );

    assign buffers_empty = request_empty && release_empty && response_empty;
    assign readies_low = !request_ready_register && !release_ready_register && !response_ready_register;

    // Request decode
    always_comb begin
        request_operation = '0;
        request_operation.kind = KIND_REQUEST;
        request_operation.slice = request_data[2:0];
        request_operation.set = request_data[9:3];
        request_operation.tag = request_data[40:10];
        request_operation.host = request_data[43:41];
        request_operation.opcode = request_data[47:44];
        request_operation.transaction = request_data[63:48];
        request_operation.sharers = request_data[71:64];
        request_operation.parity_error = ^request_data;
        request_operation.protocol_error = (request_data[2:0] != slice_id)
                                         || (request_data[47:44] != OPCODE_WRITE && request_data[47:44] != OPCODE_LOCK)
                                         || (request_data[94:72] != '0);
    end

    // Release decode
    always_comb begin
        release_operation = '0;
        release_operation.kind = KIND_RELEASE;
        release_operation.slice = release_data[2:0];
        release_operation.set = release_data[9:3];
        release_operation.tag = release_data[40:10];
        release_operation.host = release_data[43:41];
        release_operation.parity_error = ^release_data;
        release_operation.protocol_error = (release_data[2:0] != slice_id) || (release_data[46:44] != '0);
    end

    // Response decode
    always_comb begin
        response_operation = '0;
        response_operation.kind = KIND_RESPONSE;
        response_operation.entry_index = response_data[5:0];
        response_operation.host = response_data[8:6];
        response_operation.set = response_data[15:9];
        response_operation.tag[14:0] = response_data[30:16];
        response_operation.parity_error = ^response_data;
    end

endmodule
