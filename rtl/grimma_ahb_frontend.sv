// AHB-Lite slave in front of the register file. A 32-bit transfer to a mapped word passes to the registers in its
// data phase with no wait state, and any other NONSEQ or SEQ transfer gets the two-cycle ERROR response. This
// block leaves reset with HRESETn while the registers wait two more edges in their reset synchronizer, so a data
// phase that starts in that gap is held with HREADYOUT low.

module grimma_ahb_frontend (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        register_ready,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    // Bit 0 only tells SEQ from NONSEQ and BUSY from IDLE, which are served alike
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1:0]  ahb_htrans,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    output logic [5:0]  access_word,
    output logic        write_enable,
    input  logic [31:0] read_data
);

    logic [5:0] word;
    logic       transfer;
    logic       word_aligned;
    logic       small_register;
    logic       address_register;
    logic       counter_register;
    logic       accepted;
    logic       refused;

    logic       data_valid;
    logic       data_write;
    logic       ready;
    logic       error;
    logic       stall;
    logic       error_first;

    // address phase decode
    assign word             = ahb_haddr[7:2];
    assign transfer         = ahb_hsel & ahb_htrans[1];
    assign word_aligned     = (ahb_haddr[11:8] == 4'h0) & (ahb_haddr[1:0] == 2'b00) & (ahb_hsize == 3'b010);
    assign small_register   = word <= 6'd6;
    assign address_register = (word >= 6'd16) & (word <= 6'd25);
    assign counter_register = (word >= 6'd32) & (word <= 6'd39);
    assign accepted         = transfer & word_aligned & (small_register | address_register | counter_register);
    assign refused          = transfer & ~accepted;

    assign stall       = data_valid & ~register_ready;
    assign error_first = error & ~ready;

    // data phase state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
            data_write <= 1'b0;
            access_word <= '0;
            ready <= 1'b1;
            error <= 1'b0;
        end else if (error_first) begin
            ready <= 1'b1;
        end else if (ahb_hready && !stall) begin
            data_valid <= accepted;
            data_write <= ahb_hwrite;
            access_word <= word;
            ready <= ~refused;
            error <= refused;
        end else if (!stall) begin
            data_valid <= 1'b0;
            error <= 1'b0;
        end
    end

    // outputs
    assign write_enable  = data_valid & data_write & ~stall;
    assign ahb_hreadyout = ready & ~stall;
    assign ahb_hresp     = error;
    assign ahb_hrdata    = (data_valid & ~data_write) ? read_data : '0;

endmodule
