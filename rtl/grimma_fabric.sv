// AHB-Lite register file and event counters, with the register file's reset synchronizer

module grimma_fabric #(
    parameter int TRACKER_DEPTH = 32
) (
    input  logic         fabric_clk,
    input  logic         fabric_rst_n,
    input  logic         test_mode,
    input  logic         scan_en,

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

    input  logic         core_clk,
    input  logic         core_rst,
    output logic [2:0]   slice_id,
    output logic         inject_entry_parity,
    output logic         inject_node_parity,
    input  logic [15:0]  event_count,
    input  logic         core_status_reset,

    output logic         ahb_start_req,
    output logic [24:0]  ahb_start_fields,
    input  logic         ahb_start_ack,
    input  logic         ahb_start_refused,

    input  logic         bist_busy,
    input  logic         bist_done,
    input  logic         bist_pass,
    input  logic [9:0]   bist_fail,
    input  logic [69:0]  bist_fail_addr
);

    logic        register_rst_n;
    logic [5:0]  access_word;
    logic        write_enable;
    logic [31:0] read_data;

    grimma_reset_sync #(
        .STAGES (2)
    ) u_register_reset (
        .clk        (fabric_clk),
        .rst_n      (fabric_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (register_rst_n)
    );

    grimma_ahb_frontend u_frontend (
        .clk            (fabric_clk),
        .rst_n          (fabric_rst_n),
        .register_ready (register_rst_n),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .access_word    (access_word),
        .write_enable   (write_enable),
        .read_data      (read_data)
    );

    grimma_registers #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_registers (
        .fabric_clk          (fabric_clk),
        .rst_n               (register_rst_n),
        .scan_en             (scan_en),
        .access_word         (access_word),
        .write_enable        (write_enable),
        .write_data          (ahb_hwdata),
        .read_data           (read_data),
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

endmodule
