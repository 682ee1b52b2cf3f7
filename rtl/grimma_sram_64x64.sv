// 64 x 64 two-port macro with its BIST muxes and read compare

module grimma_sram_64x64 (
    input  logic        clk,
    input  logic        scan_en,

    // functional ports from the core
    input  logic [5:0]  raddr,
    input  logic        ren,
    output logic [63:0] rdata,
    input  logic [5:0]  waddr,
    input  logic        wen,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask,

    // BIST bus, shared by every macro except bist_flip
    input  logic        bist_select,
    input  logic [6:0]  bist_raddr,
    input  logic        bist_ren,
    input  logic        bist_expect,
    input  logic [6:0]  bist_waddr,
    input  logic        bist_wen,
    input  logic        bist_background,
    input  logic        bist_flip,
    input  logic [63:0] bist_flip_word,
    output logic        bist_fail
);

    logic [5:0]  macro_raddr;
    logic        macro_ren;
    logic [5:0]  macro_waddr;
    logic        macro_wen;
    logic [63:0] macro_wdata;
    logic [63:0] macro_wmask;
    logic [63:0] bist_word;
    logic        check;
    logic        expect_value;
    logic        bist_read_here;
    logic        bist_write_here;

    // The upper half of every March element runs past the end of this macro
    assign bist_read_here = bist_ren & ~bist_raddr[6];
    assign bist_write_here = bist_wen & ~bist_waddr[6];

    // Port muxes
    assign bist_word = bist_flip ? bist_flip_word : {64{bist_background}};
    assign macro_raddr = bist_select ? bist_raddr[5:0] : raddr;
    assign macro_waddr = bist_select ? bist_waddr[5:0] : waddr;
    assign macro_wdata = bist_select ? bist_word : wdata;
    assign macro_wmask = bist_select ? {64{1'b1}} : wmask;

    // Both enables are held off in scan shift, where the muxes see random flop states
    assign macro_ren = ~scan_en & (bist_select ? bist_read_here : ren);
    assign macro_wen = ~scan_en & (bist_select ? bist_write_here : wen);

    fakeregfile_64x64 u_macro (
        .wclk      (clk),
        .waddr_in  (macro_waddr),
        .wen_in    (macro_wen),
        .wdata_in  (macro_wdata),
        .wmask_in  (macro_wmask),
        .rclk      (clk),
        .raddr_in  (macro_raddr),
        .ren_in    (macro_ren),
        .rdata_out (rdata)
    );

    // Read compare, one cycle after the read edge
    always_ff @(posedge clk) begin
        check <= bist_select & bist_read_here;
        expect_value <= bist_expect;
        bist_fail <= check & (rdata != {64{expect_value}});
    end

endmodule
