// Simulation model of the 128 x 64 two-port register file macro

module fakeregfile_128x64 (
    input  wire        wclk,
    input  wire [6:0]  waddr_in,
    input  wire        wen_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire [6:0]  raddr_in,
    input  wire        ren_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] mem [0:127];

    // Write port, bit mask
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read port. Both clocks come from core_clk, and a read of the address written at the same edge gives
    // undefined data, which the design never uses: the init sweep and BIST may collide while the core is held in
    // reset, and the pipeline forwards every write that lands at a read edge.
    always @(posedge rclk) begin
        if (ren_in && wen_in && raddr_in == waddr_in) begin
            rdata_out <= {64{1'bx}};
        end else if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

endmodule
