// Core of one slice: ingress, lock pipeline, tracker, snoop output and grant engine on core_clk

module grimma_core
    import grimma_pkg::*;
#(
    parameter int TRACKER_DEPTH = 32
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         ready_block,
    input  logic [2:0]   slice_id,
    input  logic         scan_en,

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

    output logic [27:0]  table_raddr,
    output logic [3:0]   table_ren,
    input  logic [255:0] table_rdata,
    output logic [27:0]  table_waddr,
    output logic [3:0]   table_wen,
    output logic [255:0] table_wdata,
    output logic [255:0] table_wmask,
    output logic [27:0]  node_raddr,
    output logic [3:0]   node_ren,
    input  logic [255:0] node_rdata,
    output logic [27:0]  node_waddr,
    output logic [3:0]   node_wen,
    output logic [255:0] node_wdata,
    output logic [255:0] node_wmask,
    output logic [11:0]  queue_raddr,
    output logic [1:0]   queue_ren,
    input  logic [127:0] queue_rdata,
    output logic [11:0]  queue_waddr,
    output logic [1:0]   queue_wen,
    output logic [127:0] queue_wdata,
    output logic [127:0] queue_wmask,

    input  logic         quiesce_req,
    output logic         quiesce_done,
    output logic         slice_idle,
    input  logic         reinit,
    output logic         sweeping,

    input  logic         inject_entry_parity,
    input  logic         inject_node_parity,

    output logic [15:0]  event_count
);

    logic soft_rst;

    assign soft_rst = rst || reinit;

    // ------------------------------------------------------------------
    // Ingress
    logic       port_allow;
    logic       request_valid;
    logic       release_valid;
    logic       response_valid;
    operation_t request_operation;
    operation_t release_operation;
    operation_t response_operation;
    logic       request_pop;
    logic       release_pop;
    logic       response_pop;
    logic       buffers_empty;
    logic       readies_low;
    logic       request_accepted;
    logic       release_accepted;
    logic       response_accepted;

    assign port_allow = !sweeping && !quiesce_req;

    grimma_ingress u_ingress (
        .clk                (clk),
        .rst                (rst),
        .ready_block        (ready_block),
        .allow              (port_allow),
        .slice_id           (slice_id),
        .xbar_req_valid     (xbar_req_valid),
        .xbar_req_ready     (xbar_req_ready),
        .xbar_req_data      (xbar_req_data),
        .xbar_rel_valid     (xbar_rel_valid),
        .xbar_rel_ready     (xbar_rel_ready),
        .xbar_rel_data      (xbar_rel_data),
        .xbar_birsp_valid   (xbar_birsp_valid),
        .xbar_birsp_ready   (xbar_birsp_ready),
        .xbar_birsp_data    (xbar_birsp_data),
        .request_valid      (request_valid),
        .request_operation  (request_operation),
        .request_pop        (request_pop),
        .release_valid      (release_valid),
        .release_operation  (release_operation),
        .release_pop        (release_pop),
        .response_valid     (response_valid),
        .response_operation (response_operation),
        .response_pop       (response_pop),
        .buffers_empty      (buffers_empty),
        .readies_low        (readies_low),
        .request_accepted   (request_accepted),
        .release_accepted   (release_accepted),
        .response_accepted  (response_accepted)
    );

    // ------------------------------------------------------------------
    // Arbiter
    logic       issue;
    operation_t issue_operation;
    logic       wake_valid;
    operation_t wake_operation;
    logic [2:0] wake_count;
    logic       wake_pop;
    logic       replay_valid;
    operation_t replay_operation;
    logic       replay_pop;
    logic       replay_set_waiting;
    logic [2:0] replay_free_slots;
    logic       replay_occupied;
    logic       request_allowed;
    logic       credit_available;
    logic       wake_space;
    logic [1:0] port_requests;
    logic       p2_busy;
    logic       p3_busy;

    // A request waits while its set has replays queued, or while the replay queue could not take it
    // together with the port requests in P2 and P3
    assign request_allowed = !replay_set_waiting && replay_free_slots > 3'(port_requests);
    assign wake_space = 3'(wake_count) + 3'(p2_busy) + 3'(p3_busy) < 3'd4;

    grimma_arbiter u_arbiter (
        .clk                (clk),
        .rst                (rst),
        .enable             (!sweeping),
        .credit_available   (credit_available),
        .wake_space         (wake_space),
        .replay_enable      (!quiesce_req),
        .wake_valid         (wake_valid),
        .wake_operation     (wake_operation),
        .replay_valid       (replay_valid),
        .replay_operation   (replay_operation),
        .request_valid      (request_valid),
        .request_allowed    (request_allowed),
        .request_operation  (request_operation),
        .release_valid      (release_valid),
        .release_operation  (release_operation),
        .response_valid     (response_valid),
        .response_operation (response_operation),
        .issue              (issue),
        .issue_operation    (issue_operation),
        .wake_pop           (wake_pop),
        .replay_pop         (replay_pop),
        .request_pop        (request_pop),
        .release_pop        (release_pop),
        .response_pop       (response_pop)
    );

    // ------------------------------------------------------------------
    // Lock pipeline
    logic [3:0]      node_next_valid;
    logic [3:0][6:0] node_next_index;
    logic [3:0]      node_bank_free;
    logic            node_allocate;
    logic [1:0]      node_allocate_bank;
    logic            node_release;
    logic [8:0]      node_release_index;
    logic            nodes_in_use;

    logic [5:0]      tracker_lookup_index;
    logic            tracker_lookup_valid;
    logic [6:0]      tracker_lookup_set;
    logic [1:0]      tracker_lookup_way;
    logic [14:0]     tracker_lookup_tag;
    logic [TRACKER_DEPTH-1:0] tracker_state_select;
    logic [7:0]      tracker_state_to_send;
    logic [7:0]      tracker_state_second;
    logic [5:0]      tracker_ready_index;
    logic            tracker_next_valid;
    logic            tracker_allocate;
    logic [6:0]      tracker_set;
    logic [1:0]      tracker_way;
    logic [30:0]     tracker_tag;
    logic [7:0]      tracker_snoops;
    logic            tracker_extend;
    logic [7:0]      tracker_repeat;
    logic            tracker_answer;
    logic [5:0]      tracker_answer_index;
    logic [2:0]      tracker_answer_host;
    logic            tracker_answer_resnoop;
    logic            tracker_answer_free;
    logic            tracker_any_valid;

    logic [1:0]      snoop_waiting_valid;
    logic [1:0][5:0] snoop_waiting_entry;
    logic [1:0][2:0] snoop_waiting_host;

    logic            replay_push;
    request_t        replay_request;
    logic            replay_retire;
    logic            replay_retry_miss;
    logic            replay_rearm;
    logic [3:0][3:0] replay_older;
    logic [1:0]      replay_slot;
    logic            replay_trigger;

    logic            wake_push;
    logic [6:0]      wake_set;
    logic [30:0]     wake_tag;

    logic            grant;
    logic [126:0]    grant_data;
    logic            operation_done;
    logic [1:0]      protocol_errors;
    logic [1:0]      parity_errors;
    logic            entries_in_use;

    grimma_lock_pipeline #(.TRACKER_DEPTH(TRACKER_DEPTH)) u_lock_pipeline (
        .clk                    (clk),
        .rst                    (rst),
        .reinit                 (reinit),
        .slice_id               (slice_id),
        .issue                  (issue),
        .issue_operation        (issue_operation),
        .table_raddr            (table_raddr),
        .table_ren              (table_ren),
        .table_rdata            (table_rdata),
        .table_waddr            (table_waddr),
        .table_wen              (table_wen),
        .table_wdata            (table_wdata),
        .table_wmask            (table_wmask),
        .node_raddr             (node_raddr),
        .node_ren               (node_ren),
        .node_rdata             (node_rdata),
        .node_waddr             (node_waddr),
        .node_wen               (node_wen),
        .node_wdata             (node_wdata),
        .node_wmask             (node_wmask),
        .node_next_valid        (node_next_valid),
        .node_next_index        (node_next_index),
        .node_bank_free         (node_bank_free),
        .node_allocate          (node_allocate),
        .node_allocate_bank     (node_allocate_bank),
        .node_release           (node_release),
        .node_release_index     (node_release_index),
        .tracker_lookup_index   (tracker_lookup_index),
        .tracker_lookup_valid   (tracker_lookup_valid),
        .tracker_lookup_set     (tracker_lookup_set),
        .tracker_lookup_way     (tracker_lookup_way),
        .tracker_lookup_tag     (tracker_lookup_tag),
        .tracker_state_select   (tracker_state_select),
        .tracker_state_to_send  (tracker_state_to_send),
        .tracker_state_second   (tracker_state_second),
        .tracker_ready_index    (tracker_ready_index),
        .tracker_next_valid     (tracker_next_valid),
        .tracker_allocate       (tracker_allocate),
        .tracker_set            (tracker_set),
        .tracker_way            (tracker_way),
        .tracker_tag            (tracker_tag),
        .tracker_snoops         (tracker_snoops),
        .tracker_extend         (tracker_extend),
        .tracker_repeat         (tracker_repeat),
        .tracker_answer         (tracker_answer),
        .tracker_answer_index   (tracker_answer_index),
        .tracker_answer_host    (tracker_answer_host),
        .tracker_answer_resnoop (tracker_answer_resnoop),
        .tracker_answer_free    (tracker_answer_free),
        .snoop_waiting_valid    (snoop_waiting_valid),
        .snoop_waiting_entry    (snoop_waiting_entry),
        .snoop_waiting_host     (snoop_waiting_host),
        .replay_push            (replay_push),
        .replay_request         (replay_request),
        .replay_retire          (replay_retire),
        .replay_retry_miss      (replay_retry_miss),
        .replay_rearm           (replay_rearm),
        .replay_older           (replay_older),
        .replay_slot            (replay_slot),
        .replay_trigger         (replay_trigger),
        .wake_push              (wake_push),
        .wake_set               (wake_set),
        .wake_tag               (wake_tag),
        .grant                  (grant),
        .grant_data             (grant_data),
        .operation_done         (operation_done),
        .inject_entry_parity    (inject_entry_parity),
        .inject_node_parity     (inject_node_parity),
        .protocol_errors        (protocol_errors),
        .parity_errors          (parity_errors),
        .sweeping               (sweeping),
        .port_requests          (port_requests),
        .p2_busy                (p2_busy),
        .p3_busy                (p3_busy),
        .entries_in_use         (entries_in_use)
    );

    // ------------------------------------------------------------------
    // Replay and wake queues
    grimma_replay_queue u_replay_queue (
        .clk              (clk),
        .rst              (soft_rst),
        .trigger          (replay_trigger),
        .push             (replay_push),
        .push_request     (replay_request),
        .retire           (replay_retire),
        .retry_miss       (replay_retry_miss),
        .rearm            (replay_rearm),
        .decided_slot     (replay_slot),
        .issue_valid      (replay_valid),
        .issue_operation  (replay_operation),
        .issue_pop        (replay_pop),
        .age_older        (replay_older),
        .port_set         (request_operation.set),
        .port_set_waiting (replay_set_waiting),
        .free_slots       (replay_free_slots),
        .occupied         (replay_occupied)
    );

    grimma_wake_queue u_wake_queue (
        .clk       (clk),
        .rst       (soft_rst),
        .push      (wake_push),
        .push_set  (wake_set),
        .push_tag  (wake_tag),
        .pop       (wake_pop),
        .valid     (wake_valid),
        .operation (wake_operation),
        .count     (wake_count)
    );

    // ------------------------------------------------------------------
    // Free list and tracker
    grimma_free_list u_free_list (
        .clk            (clk),
        .rst            (soft_rst),
        .scan_en        (scan_en),
        .allocate       (node_allocate),
        .allocate_bank  (node_allocate_bank),
        .release_node   (node_release),
        .release_index  (node_release_index),
        .next_valid     (node_next_valid),
        .next_index     (node_next_index),
        .bank_free      (node_bank_free),
        .nodes_in_use   (nodes_in_use)
    );

    logic [TRACKER_DEPTH-1:0]       sent_entry;
    logic [7:0]                     sent_host;
    logic [TRACKER_DEPTH-1:0][7:0]  to_send;
    logic [TRACKER_DEPTH-1:0][6:0]  line_set;
    logic [TRACKER_DEPTH-1:0][30:0] line_tag;
    logic                           snoop_added;
    logic [5:0]                     snoop_added_index;

    grimma_tracker #(.DEPTH(TRACKER_DEPTH)) u_tracker (
        .clk             (clk),
        .rst             (soft_rst),
        .scan_en         (scan_en),
        .allocate        (tracker_allocate),
        .allocate_set    (tracker_set),
        .allocate_way    (tracker_way),
        .allocate_tag    (tracker_tag),
        .allocate_snoops (tracker_snoops),
        .extend          (tracker_extend),
        .extend_set      (tracker_set),
        .extend_way      (tracker_way),
        .extend_snoops   (tracker_snoops),
        .extend_repeat   (tracker_repeat),
        .waiting_valid   (snoop_waiting_valid),
        .waiting_entry   (snoop_waiting_entry),
        .waiting_host    (snoop_waiting_host),
        .answer          (tracker_answer),
        .answer_index    (tracker_answer_index),
        .answer_host     (tracker_answer_host),
        .answer_resnoop  (tracker_answer_resnoop),
        .answer_free     (tracker_answer_free),
        .sent_entry      (sent_entry),
        .sent_host       (sent_host),
        .to_send         (to_send),
        .line_set        (line_set),
        .line_tag        (line_tag),
        .added           (snoop_added),
        .added_index     (snoop_added_index),
        .lookup_index    (tracker_lookup_index),
        .lookup_valid    (tracker_lookup_valid),
        .lookup_set      (tracker_lookup_set),
        .lookup_way      (tracker_lookup_way),
        .lookup_tag      (tracker_lookup_tag),
        .state_select    (tracker_state_select),
        .state_to_send   (tracker_state_to_send),
        .state_second    (tracker_state_second),
        .ready_index     (tracker_ready_index),
        .next_valid      (tracker_next_valid),
        .any_valid       (tracker_any_valid)
    );

    // ------------------------------------------------------------------
    // Snoop output
    logic snoop_transfer;
    logic snoop_busy;

    grimma_snoop_out #(.DEPTH(TRACKER_DEPTH)) u_snoop_out (
        .clk              (clk),
        .rst              (soft_rst),
        .added            (snoop_added),
        .added_index      (snoop_added_index),
        .to_send          (to_send),
        .line_set         (line_set),
        .line_tag         (line_tag),
        .sent_entry       (sent_entry),
        .sent_host        (sent_host),
        .xbar_snoop_valid (xbar_snoop_valid),
        .xbar_snoop_ready (xbar_snoop_ready),
        .xbar_snoop_data  (xbar_snoop_data),
        .snoop_transfer   (snoop_transfer),
        .waiting_valid    (snoop_waiting_valid),
        .waiting_entry    (snoop_waiting_entry),
        .waiting_host     (snoop_waiting_host),
        .busy             (snoop_busy)
    );

    // ------------------------------------------------------------------
    // Grant engine
    logic grant_transfer;
    logic grant_stage_busy;
    logic grants_held;
    logic hold_queue;

    // No macro access once the slice has reported itself drained for BIST
    assign hold_queue = quiesce_req && quiesce_done;

    grimma_grant_engine u_grant_engine (
        .clk              (clk),
        .rst              (soft_rst),
        .hold_queue       (hold_queue),
        .issue            (issue),
        .operation_done   (operation_done),
        .credit_available (credit_available),
        .grant            (grant),
        .grant_data       (grant_data),
        .mc_grant_valid   (mc_grant_valid),
        .mc_grant_ready   (mc_grant_ready),
        .mc_grant_data    (mc_grant_data),
        .grant_transfer   (grant_transfer),
        .queue_raddr      (queue_raddr),
        .queue_ren        (queue_ren),
        .queue_rdata      (queue_rdata),
        .queue_waddr      (queue_waddr),
        .queue_wen        (queue_wen),
        .queue_wdata      (queue_wdata),
        .queue_wmask      (queue_wmask),
        .pipeline_busy    (grant_stage_busy),
        .holding          (grants_held)
    );

    // ------------------------------------------------------------------
    // BIST hand-off
    logic drained;
    logic idle;

    assign drained = quiesce_req && readies_low && !issue && !p2_busy && !p3_busy && !grant_stage_busy
                  && wake_count == '0;
    assign idle = buffers_empty && !entries_in_use && !nodes_in_use && !tracker_any_valid && !replay_occupied
               && !grants_held && !snoop_busy && wake_count == '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            quiesce_done <= 1'b0;
            slice_idle <= 1'b0;
        end else begin
            quiesce_done <= drained;
            slice_idle <= drained && idle;
        end
    end

    // ------------------------------------------------------------------
    // Events
    always_ff @(posedge clk) begin
        if (rst) begin
            event_count <= '0;
        end else begin
            event_count[1:0] <= 2'(request_accepted);
            event_count[3:2] <= 2'(grant_transfer);
            event_count[5:4] <= 2'(release_accepted);
            event_count[7:6] <= 2'(response_accepted);
            event_count[9:8] <= 2'(snoop_transfer);
            event_count[11:10] <= 2'(replay_push);
            event_count[13:12] <= protocol_errors;
            event_count[15:14] <= parity_errors;
        end
    end

endmodule
