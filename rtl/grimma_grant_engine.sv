// Grant engine. A grant from P3 waits one cycle in P4, then goes to the bypass register when nothing
// is queued, or else into the 64-entry queue in the two 64x64 macros, and from there to the output
// register. The read port of a queue macro holds its data while not enabled, so it serves as the
// register at the queue head. Each operation takes a grant credit when it is issued, so every grant
// finds a place.

module grimma_grant_engine (
    input  logic          clk,
    input  logic          rst,
    input  logic          hold_queue,

    // credits
    input  logic          issue,
    input  logic          operation_done,
    output logic          credit_available,

    // grant decided in P3, without parity
    input  logic          grant,
    input  logic [126:0]  grant_data,

    output logic          mc_grant_valid,
    input  logic          mc_grant_ready,
    output logic [127:0]  mc_grant_data,
    output logic          grant_transfer,

    output logic [11:0]   queue_raddr,
    output logic [1:0]    queue_ren,
    input  logic [127:0]  queue_rdata,
    output logic [11:0]   queue_waddr,
    output logic [1:0]    queue_wen,
    output logic [127:0]  queue_wdata,
    output logic [127:0]  queue_wmask,

    output logic          pipeline_busy,
    output logic          holding
);

    logic [6:0]   credits;
    logic         stage_valid;
    logic [126:0] stage_data;
    logic [127:0] stage_word;
    logic         bypass_valid;
    logic [127:0] bypass_data;
    logic         head_valid;
    logic [5:0]   write_pointer;
    logic [5:0]   read_pointer;
    logic [6:0]   stored;
    logic         output_load;
    logic         from_bypass;
    logic         from_head;
    logic         to_bypass;
    logic         to_queue;
    logic         read;

    // Credits
    assign grant_transfer = mc_grant_valid && mc_grant_ready;
    assign credit_available = credits != '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            credits <= 7'd64;
        end else begin
            credits <= credits - 7'(issue) + 7'(operation_done) + 7'(grant_transfer);
        end
    end

    // P4
    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= grant;
        end
    end

    always_ff @(posedge clk) begin
        if (grant) begin
            stage_data <= grant_data;
        end
    end

    assign stage_word = {^stage_data, stage_data};

    // The bypass register is always older than the queue, and the queue head older than the rest
    assign output_load = !mc_grant_valid || mc_grant_ready;
    assign from_bypass = output_load && bypass_valid;
    assign from_head = output_load && !bypass_valid && head_valid;
    assign to_bypass = stage_valid && stored == '0 && !head_valid && (!bypass_valid || from_bypass);
    assign to_queue = stage_valid && !to_bypass;
    assign read = stored != '0 && (!head_valid || from_head) && !hold_queue;

    always_ff @(posedge clk) begin
        if (rst) begin
            bypass_valid <= 1'b0;
            head_valid <= 1'b0;
            mc_grant_valid <= 1'b0;
            write_pointer <= '0;
            read_pointer <= '0;
            stored <= '0;
        end else begin
            if (to_bypass) begin
                bypass_valid <= 1'b1;
            end else if (from_bypass) begin
                bypass_valid <= 1'b0;
            end
            if (read) begin
                head_valid <= 1'b1;
            end else if (from_head) begin
                head_valid <= 1'b0;
            end
            if (output_load) begin
                mc_grant_valid <= bypass_valid || head_valid;
            end
            if (to_queue) begin
                write_pointer <= write_pointer + 6'd1;
            end
            if (read) begin
                read_pointer <= read_pointer + 6'd1;
            end
            stored <= stored + 7'(to_queue) - 7'(read);
        end
    end

    always_ff @(posedge clk) begin
        if (to_bypass) begin
            bypass_data <= stage_word;
        end
        if (from_bypass) begin
            mc_grant_data <= bypass_data;
        end else if (from_head) begin
            mc_grant_data <= queue_rdata;
        end
    end

    // Queue macros: 0 holds bits [63:0], 1 holds bits [127:64]
    assign queue_raddr = {read_pointer, read_pointer};
    assign queue_ren = {read, read};
    assign queue_waddr = {write_pointer, write_pointer};
    assign queue_wen = {to_queue, to_queue};
    assign queue_wdata = stage_word;
    assign queue_wmask = '1;

    assign pipeline_busy = stage_valid;
    assign holding = stage_valid || bypass_valid || head_valid || mc_grant_valid || stored != '0;

endmodule
