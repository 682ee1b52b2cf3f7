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

    // Read port, old data on a collision
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

    // Both clocks come from core_clk, so a read and a write of one address at one edge is a design error
    always @(posedge rclk) begin
        if (ren_in && wen_in && raddr_in == waddr_in) begin
            $error("fakeregfile_128x64: read and write of address %0d at one edge", raddr_in);
        end
    end

endmodule
