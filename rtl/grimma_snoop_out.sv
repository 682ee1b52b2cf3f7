// Snoop scheduler and output register. Tracker entries are served in the order in which they first got
// a snoop to send; the entry being served sends its hosts lowest first, one per cycle. A spare register
// behind the output register catches a snoop while the port stalls, so the scheduler waits on a
// registered flag and xbar_snoop_ready only steers the two registers.

module grimma_snoop_out #(
    parameter int DEPTH = 32
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   added,
    input  logic [5:0]             added_index,
    input  logic [DEPTH-1:0][7:0]  to_send,
    input  logic [DEPTH-1:0][6:0]  line_set,
    input  logic [DEPTH-1:0][30:0] line_tag,
    output logic [DEPTH-1:0]       sent_entry,
    output logic [7:0]             sent_host,

    output logic                   xbar_snoop_valid,
    input  logic                   xbar_snoop_ready,
    output logic [47:0]            xbar_snoop_data,
    output logic                   snoop_transfer,

    // snoops in the output and spare registers, not yet taken
    output logic [1:0]             waiting_valid,
    output logic [1:0][5:0]        waiting_entry,
    output logic [1:0][2:0]        waiting_host,
    output logic                   busy
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);

    logic [DEPTH-1:0]         queued;
    logic [5:0]               order [DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH:0]   count;
    logic                     push;
    logic                     pop;

    logic                     current_valid;
    logic [5:0]               current_index;
    logic [DEPTH-1:0]         current_onehot;
    logic [37:0]              current_line;
    logic                     current_parity;

    logic [7:0]               hosts;
    logic                     host_found;
    logic [2:0]               host;
    logic                     output_free;
    logic                     spare_valid;
    logic [47:0]              spare_data;
    logic [47:0]              send_data;
    logic                     send;
    logic [7:0]               remaining;
    logic                     retire;
    logic [5:0]               head_index;
    logic [37:0]              head_line;

    // Order queue, one place per entry
    assign push = added && (queued & (DEPTH'(1) << added_index)) == '0;
    assign pop = !current_valid && count != '0;
    assign head_index = order[read_pointer];

    always_ff @(posedge clk) begin
        if (push) begin
            order[write_pointer] <= added_index;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
            end
            count <= count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);
        end
    end

    // Entry being served
    always_comb begin
        head_line = '0;
        for (int t = 0; t < DEPTH; t++) begin
            if (head_index == 6'(t)) begin
                head_line = {line_tag[t], line_set[t]};
            end
        end
    end

    always_comb begin
        hosts = '0;
        for (int t = 0; t < DEPTH; t++) begin
            if (current_onehot[t]) begin
                hosts = hosts | to_send[t];
            end
        end
    end

    always_comb begin
        host_found = 1'b0;
        host = '0;
        for (int h = 7; h >= 0; h--) begin
            if (hosts[h]) begin
                host_found = 1'b1;
                host = 3'(h);
            end
        end
    end

    assign send = current_valid && host_found && !spare_valid;
    assign sent_host = send ? 8'(1) << host : 8'h00;
    assign sent_entry = send ? current_onehot : '0;
    assign remaining = hosts & ~sent_host;
    assign retire = current_valid && remaining == '0 && !(added && added_index == current_index);

    always_ff @(posedge clk) begin
        if (rst) begin
            current_valid <= 1'b0;
            current_onehot <= '0;
            queued <= '0;
        end else begin
            if (pop) begin
                current_valid <= 1'b1;
                current_onehot <= DEPTH'(1) << head_index;
            end else if (retire) begin
                current_valid <= 1'b0;
                current_onehot <= '0;
            end
            for (int t = 0; t < DEPTH; t++) begin
                if (push && added_index == 6'(t)) begin
                    queued[t] <= 1'b1;
                end else if (retire && current_index == 6'(t)) begin
                    queued[t] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            current_index <= head_index;
            current_line <= head_line;
            current_parity <= ^{head_index, head_line};
        end
    end

    // Output and spare registers. A send finds the spare empty, so the spare is loaded only while the
    // output register stalls, and the output register then takes the spare before any new snoop.
    assign output_free = !xbar_snoop_valid || xbar_snoop_ready;
    assign send_data = {current_parity ^ (^host), current_index, host, current_line};

    always_ff @(posedge clk) begin
        if (rst) begin
            xbar_snoop_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (output_free) begin
            xbar_snoop_valid <= spare_valid || send;
            spare_valid <= 1'b0;
        end else if (send) begin
            spare_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (output_free && spare_valid) begin
            xbar_snoop_data <= spare_data;
        end else if (output_free && send) begin
            xbar_snoop_data <= send_data;
        end
        if (!output_free && send) begin
            spare_data <= send_data;
        end
    end

    assign snoop_transfer = xbar_snoop_valid && xbar_snoop_ready;
    assign waiting_valid = {spare_valid, xbar_snoop_valid};
    assign waiting_entry = {spare_data[46:41], xbar_snoop_data[46:41]};
    assign waiting_host = {spare_data[40:38], xbar_snoop_data[40:38]};
    assign busy = xbar_snoop_valid || spare_valid || current_valid || count != '0;

endmodule
