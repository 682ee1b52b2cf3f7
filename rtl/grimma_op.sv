// Grimma-OP slice: lock core, register file, TAP, memory BIST, SRAM macros and the pass-through stage

module grimma_op #(
    // Set from the first synthesis: 27,627 cells at 32 entries and 31,691 at 48, the legal depth nearest the planned 48,000
    parameter int TRACKER_DEPTH = 48
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         fabric_clk,
    input  logic         fabric_rst_n,
    input  logic         tap_tck,
    input  logic         tap_trst_n,

    input  logic         xbar_req_valid,
    output logic         xbar_req_ready,
    input  logic [95:0]  xbar_req_data,
    input  logic         xbar_rel_valid,
    output logic         xbar_rel_ready,
    input  logic [47:0]  xbar_rel_data,
    input  logic         xbar_birsp_valid,
    output logic         xbar_birsp_ready,
    input  logic [31:0]  xbar_birsp_data,
    output logic         xbar_snoop_valid,
    input  logic         xbar_snoop_ready,
    output logic [47:0]  xbar_snoop_data,

    output logic         mc_grant_valid,
    input  logic         mc_grant_ready,
    output logic [127:0] mc_grant_data,

    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata,

    input  logic         tap_tms,
    input  logic         tap_tdi,
    output logic         tap_tdo,
    output logic         tap_tdo_enable,

    input  logic         scan_en,
    // The chains are stitched after placement, so scan_in has no load in the RTL
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out,

    input  logic [287:0] neighbor_wdata_in,
    output logic [287:0] neighbor_wdata_out
);

    // Modes and resets
    logic         tap_test_mode;
    logic         test_mode;
    logic         core_ready_block;
    logic         core_rst;
    logic         core_status_reset;

    // Core and register file
    logic [2:0]   slice_id;
    logic         inject_entry_parity;
    logic         inject_node_parity;
    logic [15:0]  event_count;
    logic         quiesce_req;
    logic         quiesce_done;
    logic         slice_idle;
    logic         reinit;
    logic         sweeping;

    // Macro ports of the core
    logic [27:0]  table_raddr;
    logic [3:0]   table_ren;
    logic [255:0] table_rdata;
    logic [27:0]  table_waddr;
    logic [3:0]   table_wen;
    logic [255:0] table_wdata;
    logic [255:0] table_wmask;
    logic [27:0]  node_raddr;
    logic [3:0]   node_ren;
    logic [255:0] node_rdata;
    logic [27:0]  node_waddr;
    logic [3:0]   node_wen;
    logic [255:0] node_wdata;
    logic [255:0] node_wmask;
    logic [11:0]  queue_raddr;
    logic [1:0]   queue_ren;
    logic [127:0] queue_rdata;
    logic [11:0]  queue_waddr;
    logic [1:0]   queue_wen;
    logic [127:0] queue_wdata;
    logic [127:0] queue_wmask;

    // BIST starts and results
    logic         tap_start_req;
    logic [24:0]  tap_start_fields;
    logic         tap_start_ack;
    logic         tap_start_refused;
    logic         ahb_start_req;
    logic [24:0]  ahb_start_fields;
    logic         ahb_start_ack;
    logic         ahb_start_refused;
    logic         bist_busy;
    logic         bist_done;
    logic         bist_pass;
    logic [9:0]   bist_fail;
    logic [69:0]  bist_fail_addr;

    // BIST macro bus
    logic         bist_select_raw;
    logic         bist_select;
    logic [6:0]   bist_raddr;
    logic         bist_ren;
    logic         bist_expect;
    logic [6:0]   bist_waddr;
    logic         bist_wen;
    logic         bist_background;
    logic [9:0]   bist_flip;
    logic [63:0]  bist_flip_word;
    logic [9:0]   bist_mem_fail;

    // Scan chains
    assign scan_out = '0;

    // TAP and test mode
    grimma_tap u_tap (
        .tck            (tap_tck),
        .trst_n         (tap_trst_n),
        .tms            (tap_tms),
        .tdi            (tap_tdi),
        .tdo            (tap_tdo),
        .tdo_enable     (tap_tdo_enable),
        .test_mode      (tap_test_mode),
        .start_req      (tap_start_req),
        .start_fields   (tap_start_fields),
        .start_ack      (tap_start_ack),
        .start_refused  (tap_start_refused),
        .bist_busy      (bist_busy),
        .bist_done      (bist_done),
        .bist_pass      (bist_pass),
        .bist_fail      (bist_fail),
        .bist_fail_addr (bist_fail_addr)
    );

    grimma_keep_buffer u_test_mode_keep (
        .a (tap_test_mode),
        .y (test_mode)
    );

    // Core reset
    grimma_core_reset u_core_reset (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .sweeping     (sweeping),
        .ready_block  (core_ready_block),
        .rst          (core_rst),
        .status_reset (core_status_reset)
    );

    // Lock core
    grimma_core #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_core (
        .clk                 (core_clk),
        .rst                 (core_rst),
        .ready_block         (core_ready_block),
        .slice_id            (slice_id),
        .scan_en             (scan_en),
        .xbar_req_valid      (xbar_req_valid),
        .xbar_req_ready      (xbar_req_ready),
        .xbar_req_data       (xbar_req_data),
        .xbar_rel_valid      (xbar_rel_valid),
        .xbar_rel_ready      (xbar_rel_ready),
        .xbar_rel_data       (xbar_rel_data),
        .xbar_birsp_valid    (xbar_birsp_valid),
        .xbar_birsp_ready    (xbar_birsp_ready),
        .xbar_birsp_data     (xbar_birsp_data),
        .xbar_snoop_valid    (xbar_snoop_valid),
        .xbar_snoop_ready    (xbar_snoop_ready),
        .xbar_snoop_data     (xbar_snoop_data),
        .mc_grant_valid      (mc_grant_valid),
        .mc_grant_ready      (mc_grant_ready),
        .mc_grant_data       (mc_grant_data),
        .table_raddr         (table_raddr),
        .table_ren           (table_ren),
        .table_rdata         (table_rdata),
        .table_waddr         (table_waddr),
        .table_wen           (table_wen),
        .table_wdata         (table_wdata),
        .table_wmask         (table_wmask),
        .node_raddr          (node_raddr),
        .node_ren            (node_ren),
        .node_rdata          (node_rdata),
        .node_waddr          (node_waddr),
        .node_wen            (node_wen),
        .node_wdata          (node_wdata),
        .node_wmask          (node_wmask),
        .queue_raddr         (queue_raddr),
        .queue_ren           (queue_ren),
        .queue_rdata         (queue_rdata),
        .queue_waddr         (queue_waddr),
        .queue_wen           (queue_wen),
        .queue_wdata         (queue_wdata),
        .queue_wmask         (queue_wmask),
        .quiesce_req         (quiesce_req),
        .quiesce_done        (quiesce_done),
        .slice_idle          (slice_idle),
        .reinit              (reinit),
        .sweeping            (sweeping),
        .inject_entry_parity (inject_entry_parity),
        .inject_node_parity  (inject_node_parity),
        .event_count         (event_count)
    );

    // Register file
    grimma_fabric #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_fabric (
        .fabric_clk          (fabric_clk),
        .fabric_rst_n        (fabric_rst_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .ahb_hsel            (ahb_hsel),
        .ahb_haddr           (ahb_haddr),
        .ahb_htrans          (ahb_htrans),
        .ahb_hwrite          (ahb_hwrite),
        .ahb_hsize           (ahb_hsize),
        .ahb_hwdata          (ahb_hwdata),
        .ahb_hready          (ahb_hready),
        .ahb_hreadyout       (ahb_hreadyout),
        .ahb_hresp           (ahb_hresp),
        .ahb_hrdata          (ahb_hrdata),
        .core_clk            (core_clk),
        .core_rst            (core_rst),
        .slice_id            (slice_id),
        .inject_entry_parity (inject_entry_parity),
        .inject_node_parity  (inject_node_parity),
        .event_count         (event_count),
        .core_status_reset   (core_status_reset),
        .ahb_start_req       (ahb_start_req),
        .ahb_start_fields    (ahb_start_fields),
        .ahb_start_ack       (ahb_start_ack),
        .ahb_start_refused   (ahb_start_refused),
        .bist_busy           (bist_busy),
        .bist_done           (bist_done),
        .bist_pass           (bist_pass),
        .bist_fail           (bist_fail),
        .bist_fail_addr      (bist_fail_addr)
    );

    // Memory BIST
    grimma_bist u_bist (
        .clk               (core_clk),
        .rst               (core_rst),
        .tap_start_req     (tap_start_req),
        .tap_start_fields  (tap_start_fields),
        .tap_start_ack     (tap_start_ack),
        .tap_start_refused (tap_start_refused),
        .ahb_start_req     (ahb_start_req),
        .ahb_start_fields  (ahb_start_fields),
        .ahb_start_ack     (ahb_start_ack),
        .ahb_start_refused (ahb_start_refused),
        .quiesce_req       (quiesce_req),
        .quiesce_done      (quiesce_done),
        .slice_idle        (slice_idle),
        .sweeping          (sweeping),
        .reinit            (reinit),
        .bist_select       (bist_select_raw),
        .mem_raddr         (bist_raddr),
        .mem_ren           (bist_ren),
        .mem_expect        (bist_expect),
        .mem_waddr         (bist_waddr),
        .mem_wen           (bist_wen),
        .mem_background    (bist_background),
        .mem_flip          (bist_flip),
        .mem_flip_word     (bist_flip_word),
        .mem_fail          (bist_mem_fail),
        .busy              (bist_busy),
        .done              (bist_done),
        .pass              (bist_pass),
        .fail              (bist_fail),
        .fail_addr         (bist_fail_addr)
    );

    grimma_keep_buffer u_bist_select_keep (
        .a (bist_select_raw),
        .y (bist_select)
    );

    // Lock table, macros 0 to 3
    grimma_sram_128x64 u_table_sram_0 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .raddr           (table_raddr[0 +: 7]),
        .ren             (table_ren[0]),
        .rdata           (table_rdata[0 +: 64]),
        .waddr           (table_waddr[0 +: 7]),
        .wen             (table_wen[0]),
        .wdata           (table_wdata[0 +: 64]),
        .wmask           (table_wmask[0 +: 64]),
        .bist_select     (bist_select),
        .bist_raddr      (bist_raddr),
        .bist_ren        (bist_ren),
        .bist_expect     (bist_expect),
        .bist_waddr      (bist_waddr),
        .bist_wen        (bist_wen),
        .bist_background (bist_background),
        .bist_flip       (bist_flip[0]),
        .bist_flip_word  (bist_flip_word),
        .bist_fail       (bist_mem_fail[0])
    );

    grimma_sram_128x64 u_table_sram_1 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .raddr           (table_raddr[7 +: 7]),
        .ren             (table_ren[1]),
        .rdata           (table_rdata[64 +: 64]),
        .waddr           (table_waddr[7 +: 7]),
        .wen             (table_wen[1]),
        .wdata           (table_wdata[64 +: 64]),
        .wmask           (table_wmask[64 +: 64]),
        .bist_select     (bist_select),
        .bist_raddr      (bist_raddr),
        .bist_ren        (bist_ren),
        .bist_expect     (bist_expect),
        .bist_waddr      (bist_waddr),
        .bist_wen        (bist_wen),
        .bist_background (bist_background),
        .bist_flip       (bist_flip[1]),
        .bist_flip_word  (bist_flip_word),
        .bist_fail       (bist_mem_fail[1])
    );

    grimma_sram_128x64 u_table_sram_2 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .raddr           (table_raddr[14 +: 7]),
        .ren             (table_ren[2]),
        .rdata           (table_rdata[128 +: 64]),
        .waddr           (table_waddr[14 +: 7]),
        .wen             (table_wen[2]),
        .wdata           (table_wdata[128 +: 64]),
        .wmask           (table_wmask[128 +: 64]),
        .bist_select     (bist_select),
        .bist_raddr      (bist_raddr),
        .bist_ren        (bist_ren),
        .bist_expect     (bist_expect),
        .bist_waddr      (bist_waddr),
        .bist_wen        (bist_wen),
        .bist_background (bist_background),
        .bist_flip       (bist_flip[2]),
        .bist_flip_word  (bist_flip_word),
        .bist_fail       (bist_mem_fail[2])
    );

    grimma_sram_128x64 u_table_sram_3 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .raddr           (table_raddr[21 +: 7]),
        .ren             (table_ren[3]),
        .rdata           (table_rdata[192 +: 64]),
        .waddr           (table_waddr[21 +: 7]),
        .wen             (table_wen[3]),
        .wdata           (table_wdata[192 +: 64]),
        .wmask           (table_wmask[192 +: 64]),
        .bist_select     (bist_select),
        .bist_raddr      (bist_raddr),
        .bist_ren        (bist_ren),
        .bist_expect     (bist_expect),
        .bist_waddr      (bist_waddr),
        .bist_wen        (bist_wen),
        .bist_background (bist_background),
        .bist_flip       (bist_flip[3]),
        .bist_flip_word  (bist_flip_word),
        .bist_fail       (bist_mem_fail[3])
    );

    // Wait list, macros 4 to 7
    grimma_sram_128x64 u_node_sram_0 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .raddr           (node_raddr[0 +: 7]),
        .ren             (node_ren[0]),
        .rdata           (node_rdata[0 +: 64]),
        .waddr           (node_waddr[0 +: 7]),
        .wen             (node_wen[0]),
        .wdata           (node_wdata[0 +: 64]),
        .wmask           (node_wmask[0 +: 64]),
        .bist_select     (bist_select),
        .bist_raddr      (bist_raddr),
        .bist_ren        (bist_ren),
        .bist_expect     (bist_expect),
        .bist_waddr      (bist_waddr),
        .bist_wen        (bist_wen),
        .bist_background (bist_background),
        .bist_flip       (bist_flip[4]),
        .bist_flip_word  (bist_flip_word),
        .bist_fail       (bist_mem_fail[4])
    );

    grimma_sram_128x64 u_node_sram_1 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .raddr           (node_raddr[7 +: 7]),
        .ren             (node_ren[1]),
        .rdata           (node_rdata[64 +: 64]),
        .waddr           (node_waddr[7 +: 7]),
        .wen             (node_wen[1]),
        .wdata           (node_wdata[64 +: 64]),
        .wmask           (node_wmask[64 +: 64]),
        .bist_select     (bist_select),
        .bist_raddr      (bist_raddr),
        .bist_ren        (bist_ren),
        .bist_expect     (bist_expect),
        .bist_waddr      (bist_waddr),
        .bist_wen        (bist_wen),
        .bist_background (bist_background),
        .bist_flip       (bist_flip[5]),
        .bist_flip_word  (bist_flip_word),
        .bist_fail       (bist_mem_fail[5])
    );

    grimma_sram_128x64 u_node_sram_2 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .raddr           (node_raddr[14 +: 7]),
        .ren             (node_ren[2]),
        .rdata           (node_rdata[128 +: 64]),
        .waddr           (node_waddr[14 +: 7]),
        .wen             (node_wen[2]),
        .wdata           (node_wdata[128 +: 64]),
        .wmask           (node_wmask[128 +: 64]),
        .bist_select     (bist_select),
        .bist_raddr      (bist_raddr),
        .bist_ren        (bist_ren),
        .bist_expect     (bist_expect),
        .bist_waddr      (bist_waddr),
        .bist_wen        (bist_wen),
        .bist_background (bist_background),
        .bist_flip       (bist_flip[6]),
        .bist_flip_word  (bist_flip_word),
        .bist_fail       (bist_mem_fail[6])
    );

    grimma_sram_128x64 u_node_sram_3 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .raddr           (node_raddr[21 +: 7]),
        .ren             (node_ren[3]),
        .rdata           (node_rdata[192 +: 64]),
        .waddr           (node_waddr[21 +: 7]),
        .wen             (node_wen[3]),
        .wdata           (node_wdata[192 +: 64]),
        .wmask           (node_wmask[192 +: 64]),
        .bist_select     (bist_select),
        .bist_raddr      (bist_raddr),
        .bist_ren        (bist_ren),
        .bist_expect     (bist_expect),
        .bist_waddr      (bist_waddr),
        .bist_wen        (bist_wen),
        .bist_background (bist_background),
        .bist_flip       (bist_flip[7]),
        .bist_flip_word  (bist_flip_word),
        .bist_fail       (bist_mem_fail[7])
    );

    // Grant queue, macros 8 and 9
    grimma_sram_64x64 u_queue_sram_0 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .raddr           (queue_raddr[0 +: 6]),
        .ren             (queue_ren[0]),
        .rdata           (queue_rdata[0 +: 64]),
        .waddr           (queue_waddr[0 +: 6]),
        .wen             (queue_wen[0]),
        .wdata           (queue_wdata[0 +: 64]),
        .wmask           (queue_wmask[0 +: 64]),
        .bist_select     (bist_select),
        .bist_raddr      (bist_raddr),
        .bist_ren        (bist_ren),
        .bist_expect     (bist_expect),
        .bist_waddr      (bist_waddr),
        .bist_wen        (bist_wen),
        .bist_background (bist_background),
        .bist_flip       (bist_flip[8]),
        .bist_flip_word  (bist_flip_word),
        .bist_fail       (bist_mem_fail[8])
    );

    grimma_sram_64x64 u_queue_sram_1 (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .raddr           (queue_raddr[6 +: 6]),
        .ren             (queue_ren[1]),
        .rdata           (queue_rdata[64 +: 64]),
        .waddr           (queue_waddr[6 +: 6]),
        .wen             (queue_wen[1]),
        .wdata           (queue_wdata[64 +: 64]),
        .wmask           (queue_wmask[64 +: 64]),
        .bist_select     (bist_select),
        .bist_raddr      (bist_raddr),
        .bist_ren        (bist_ren),
        .bist_expect     (bist_expect),
        .bist_waddr      (bist_waddr),
        .bist_wen        (bist_wen),
        .bist_background (bist_background),
        .bist_flip       (bist_flip[9]),
        .bist_flip_word  (bist_flip_word),
        .bist_fail       (bist_mem_fail[9])
    );

    // Pass-through
    grimma_passthrough u_passthrough (
        .clk      (core_clk),
        .data_in  (neighbor_wdata_in),
        .data_out (neighbor_wdata_out)
    );

endmodule
