diff -ru a/rtl/grimma_bist.sv b/rtl/grimma_bist.sv
--- a/rtl/grimma_bist.sv
+++ b/rtl/grimma_bist.sv
@@ -39,7 +39,7 @@
     output logic [63:0]  mem_flip_word,
     input  logic [9:0]   mem_fail,
 
-    // results, stable while done is 1
+    // results, copied by the register file and the TAP when they see done rise
     output logic         busy,
     output logic         done,
     output logic         pass,
@@ -68,6 +68,7 @@
     logic        busy_ahb;
     logic        accept_tap;
     logic        accept_ahb;
+    logic        withdrawn;
 
     logic        inject;
     logic [3:0]  inject_macro;
@@ -89,6 +90,7 @@
     logic        write_background;
     logic [6:0]  record_address;
     logic        finish;
+    logic        clear_results;
     logic        after_run;
     logic        sweeping_before;
 
@@ -118,7 +120,11 @@
 
     assign accept_tap = !rst && state == IDLE && !after_run && tap_pending;
     assign accept_ahb = !rst && state == IDLE && !after_run && !tap_pending && ahb_pending;
-    assign decide = !rst && state == QUIESCE && quiesce_done && !sweeping;
+
+    // A reset of the source drops its request before the answer. The start is dropped with it, or a new request
+    // from that source would take the answer to the old one and run with the old fields.
+    assign withdrawn = !rst && state == QUIESCE && !(serving_ahb ? ahb_req_sync : tap_req_sync);
+    assign decide = !rst && state == QUIESCE && quiesce_done && !sweeping && !withdrawn;
 
     // A request that finds another start in service is refused at once as busy
     assign decide_tap = decide && !serving_ahb;
@@ -174,6 +180,8 @@
             reinit <= 1'b0;
             unique case (state)
                 IDLE: begin
+                    // After a run quiesce_req stays up through the reinit cycle, until the sweep holds the ports
+                    quiesce_req <= 1'b0;
                     if (accept_tap || accept_ahb) begin
                         state <= QUIESCE;
                         serving_ahb <= accept_ahb;
@@ -182,7 +190,11 @@
                     end
                 end
                 QUIESCE: begin
-                    if (decide && slice_idle) begin
+                    if (withdrawn) begin
+                        state <= IDLE;
+                        quiesce_req <= 1'b0;
+                        busy <= 1'b0;
+                    end else if (decide && slice_idle) begin
                         state <= RUN;
                         bist_select <= 1'b1;
                         element <= '0;
@@ -209,7 +221,6 @@
                     if (finish) begin
                         state <= IDLE;
                         bist_select <= 1'b0;
-                        quiesce_req <= 1'b0;
                         reinit <= 1'b1;
                         busy <= 1'b0;
                     end
@@ -269,16 +280,23 @@
     always_ff @(posedge clk) begin
         if (rst) begin
             done <= 1'b0;
-            fail <= '0;
-            fail_addr <= '0;
         end else if (decide && slice_idle) begin
             done <= 1'b0;
+        end else if (finish) begin
+            done <= 1'b1;
+        end
+    end
+
+    // The register file and the TAP copy these a few of their own edges after they sample done, also after their
+    // own reset. So the core reset leaves them, and a run clears them only at the end of its w0 element, 129 cycles
+    // after done fell and before its first read.
+    assign clear_results = state == RUN && element == 3'd0 && index[7];
+
+    always_ff @(posedge clk) begin
+        if (clear_results) begin
             fail <= '0;
             fail_addr <= '0;
         end else begin
-            if (finish) begin
-                done <= 1'b1;
-            end
             for (int n = 0; n < 10; n++) begin
                 if (bist_select && mem_fail[n] && !fail[n]) begin
                     fail[n] <= 1'b1;
diff -ru a/rtl/grimma_bist_request.sv b/rtl/grimma_bist_request.sv
--- a/rtl/grimma_bist_request.sv
+++ b/rtl/grimma_bist_request.sv
@@ -48,20 +48,17 @@
         end
     end
 
-    // fields held for the request
+    // Fields load only with a rising request and have no reset, because the core may still see the request of a
+    // start that a fabric reset has just dropped
     grimma_clock_gate u_fields_gate (
         .clk         (clk),
-        .enable      (raise | ~rst_n),
+        .enable      (raise),
         .test_enable (scan_en),
         .gated_clk   (fields_clk)
     );
 
     always_ff @(posedge fields_clk) begin
-        if (!rst_n) begin
-            fields <= '0;
-        end else begin
-            fields <= control;
-        end
+        fields <= control;
     end
 
 endmodule
diff -ru a/rtl/grimma_core.sv b/rtl/grimma_core.sv
--- a/rtl/grimma_core.sv
+++ b/rtl/grimma_core.sv
@@ -131,15 +131,17 @@
     logic [2:0] replay_free_slots;
     logic       replay_occupied;
     logic       request_allowed;
+    logic       request_behind_replay;
     logic       credit_available;
     logic       wake_space;
     logic [1:0] port_requests;
     logic       p2_busy;
     logic       p3_busy;
 
-    // A request waits while its set has replays queued, or while the replay queue could not take it
-    // together with the port requests in P2 and P3
-    assign request_allowed = !replay_set_waiting && replay_free_slots > 3'(port_requests);
+    // A request waits only while the replay queue could not take it together with the port requests in
+    // P2 and P3. A request to a set with a replay waiting issues and follows that replay into the queue.
+    assign request_allowed = replay_free_slots > 3'(port_requests);
+    assign request_behind_replay = request_pop && replay_set_waiting;
     assign wake_space = 3'(wake_count) + 3'(p2_busy) + 3'(p3_busy) < 3'd4;
 
     grimma_arbiter u_arbiter (
@@ -235,6 +237,7 @@
         .slice_id               (slice_id),
         .issue                  (issue),
         .issue_operation        (issue_operation),
+        .issue_behind_replay    (request_behind_replay),
         .table_raddr            (table_raddr),
         .table_ren              (table_ren),
         .table_rdata            (table_rdata),
@@ -486,20 +489,17 @@
     end
 
     // ------------------------------------------------------------------
-    // Events
+    // Events. No reset, so that a snoop or grant transfer at the edge at which the reset takes hold is still
+    // counted. From that edge on the reset holds every source at zero.
     always_ff @(posedge clk) begin
-        if (rst) begin
-            event_count <= '0;
-        end else begin
-            event_count[1:0] <= 2'(request_accepted);
-            event_count[3:2] <= 2'(grant_transfer);
-            event_count[5:4] <= 2'(release_accepted);
-            event_count[7:6] <= 2'(response_accepted);
-            event_count[9:8] <= 2'(snoop_transfer);
-            event_count[11:10] <= 2'(replay_push);
-            event_count[13:12] <= protocol_errors;
-            event_count[15:14] <= parity_errors;
-        end
+        event_count[1:0] <= 2'(request_accepted);
+        event_count[3:2] <= 2'(grant_transfer);
+        event_count[5:4] <= 2'(release_accepted);
+        event_count[7:6] <= 2'(response_accepted);
+        event_count[9:8] <= 2'(snoop_transfer);
+        event_count[11:10] <= 2'(replay_push);
+        event_count[13:12] <= protocol_errors;
+        event_count[15:14] <= parity_errors;
     end
 
 endmodule
diff -ru a/rtl/grimma_lock_pipeline.sv b/rtl/grimma_lock_pipeline.sv
--- a/rtl/grimma_lock_pipeline.sv
+++ b/rtl/grimma_lock_pipeline.sv
@@ -18,6 +18,7 @@
     // P1
     input  logic                issue,
     input  operation_t          issue_operation,
+    input  logic                issue_behind_replay,
 
     // lock table
     output logic [27:0]         table_raddr,
@@ -135,6 +136,7 @@
     logic          p2_valid;
     operation_t    p2_op;
     logic          p2_forced;
+    logic          p2_behind;
     logic [3:0]    p2_read_way;
     logic          p2_same_set_p3;
     logic          p2_same_set_last;
@@ -372,7 +374,7 @@
     end
 
     assign request_replay = p2_is_request && !p2_port_error
-                         && (p2_forced || (need_way && !free_way_valid) || (!grant_now && !node_ok)
+                         && (p2_forced || p2_behind || (need_way && !free_way_valid) || (!grant_now && !node_ok)
                              || (need_tracker && !tracker_ok));
     assign request_go = p2_is_request && !p2_port_error && !request_replay;
 
@@ -511,6 +513,7 @@
         if (rst) begin
             p2_valid <= 1'b0;
             p2_forced <= 1'b0;
+            p2_behind <= 1'b0;
             p2_read_way <= '0;
         end else begin
             p2_valid <= issue;
@@ -518,6 +521,8 @@
             p2_forced <= issue && issue_operation.kind == KIND_REQUEST
                       && ((request_replay && issue_operation.set == p2_op.set && younger_than_p2)
                           || (p3_replay && issue_operation.set == p3_op.set && younger_than_p3));
+            // and so does a port request to a set that has a replay waiting in the queue
+            p2_behind <= issue_behind_replay;
             p2_read_way <= table_ren;
         end
     end
@@ -558,7 +563,7 @@
             p3_port_request <= 1'b0;
         end else begin
             // A release, response or wake leaving P3 now may free what the replay lacks
-            p3_rearm <= p2_forced || !shortage || replay_trigger;
+            p3_rearm <= p2_forced || p2_behind || !shortage || replay_trigger;
             p3_replay <= request_replay;
             p3_replay_done <= request_go && p2_op.from_replay;
             p3_port_request <= p2_is_request && !p2_op.from_replay;
diff -ru a/rtl/grimma_registers.sv b/rtl/grimma_registers.sv
--- a/rtl/grimma_registers.sv
+++ b/rtl/grimma_registers.sv
@@ -69,16 +69,26 @@
 
     // CONFIG
     logic [2:0] slice_id_value;
+    logic       core_in_reset;
 
+    // No reset on this synchronizer, so that it follows the core while the register file is in reset
+    grimma_sync u_core_reset_sync (
+        .clk (fabric_clk),
+        .d   (core_rst),
+        .q   (core_in_reset)
+    );
+
+    // The core goes on serving with the slice id through a fabric reset alone, so CONFIG keeps it then. Only a
+    // fabric reset that meets a core reset, as at power-up, returns it to 0.
     always_ff @(posedge fabric_clk) begin
-        if (!rst_n) begin
+        if (!rst_n && core_in_reset) begin
             slice_id_value <= '0;
         end else if (config_write) begin
             slice_id_value <= write_data[2:0];
         end
     end
 
-    // Quasi-static: software writes CONFIG only while no traffic is in flight
+    // Quasi-static: CONFIG changes only on a write, made while no traffic is in flight, or in a core reset
     grimma_sync #(
         .WIDTH (3)
     ) u_slice_id_sync (
diff -ru a/rtl/grimma_replay_queue.sv b/rtl/grimma_replay_queue.sv
--- a/rtl/grimma_replay_queue.sv
+++ b/rtl/grimma_replay_queue.sv
@@ -1,5 +1,6 @@
 // Replay queue. Requests that found no way, node or tracker entry wait here, in port order per set,
-// and are retried after a release, response or wake has left P3. A retried request keeps its slot
+// and are retried after a release, response or wake has left P3. Later requests to their sets wait
+// here behind them and are retried once they have gone. A retried request keeps its slot
 // until P2 decides it again, so a second miss leaves it in place with its age, and an age matrix
 // keeps requests to one set in order without moving any entry.
 
@@ -108,10 +109,11 @@
         end
     end
 
-    // Port hold check
+    // Replays of the port request's set that wait here. One in P2 or P3 is left to the pipeline, which
+    // sends the port request after it only if it is replayed again.
     always_comb begin
         for (int i = 0; i < DEPTH; i++) begin
-            port_match[i] = valid[i] && slot_request[i].set == port_set;
+            port_match[i] = waiting[i] && slot_request[i].set == port_set;
         end
     end
 
diff -ru a/rtl/grimma_tap.sv b/rtl/grimma_tap.sv
--- a/rtl/grimma_tap.sv
+++ b/rtl/grimma_tap.sv
@@ -1,7 +1,8 @@
 // IEEE 1149.1 TAP with IDCODE, BYPASS and the BIST and scan control registers.
 // One 84-bit shift register serves every data register, with TDI entering at the selected register's length.
 // The control registers are written at Update-DR only after at least 32 shifts in that scan, so zero-bit scans
-// and the short command scans of a 1149.7 adapter leave them alone. Every flop resets asynchronously from TRST*.
+// and the short command scans of a 1149.7 adapter leave them alone. Every flop but the start fields resets
+// asynchronously from TRST*.
 
 module grimma_tap (
     input  logic         tck,
@@ -244,24 +245,10 @@
             start_waiting <= 1'b0;
             start_req <= 1'b0;
             start_refused_tap <= 1'b0;
-            request_inject <= 1'b0;
-            request_macro <= '0;
-            request_address <= '0;
-            request_bit <= '0;
         end else begin
             start_waiting <= (start_write || start_waiting) && !handshake_idle;
-            if (raise && start_write) begin
+            if (raise) begin
                 start_req <= 1'b1;
-                request_inject <= data_shift[4];
-                request_macro <= data_shift[11:8];
-                request_address <= data_shift[18:12];
-                request_bit <= data_shift[24:19];
-            end else if (raise) begin
-                start_req <= 1'b1;
-                request_inject <= ctrl_inject;
-                request_macro <= ctrl_macro;
-                request_address <= ctrl_address;
-                request_bit <= ctrl_bit;
             end else if (start_req && ack_sync) begin
                 start_req <= 1'b0;
                 start_refused_tap <= start_refused;
@@ -269,6 +256,21 @@
         end
     end
 
+    // No reset on the fields, because the core may still see the request of a start that TRST* has just dropped
+    always_ff @(posedge tck) begin
+        if (raise && start_write) begin
+            request_inject <= data_shift[4];
+            request_macro <= data_shift[11:8];
+            request_address <= data_shift[18:12];
+            request_bit <= data_shift[24:19];
+        end else if (raise) begin
+            request_inject <= ctrl_inject;
+            request_macro <= ctrl_macro;
+            request_address <= ctrl_address;
+            request_bit <= ctrl_bit;
+        end
+    end
+
     assign start_fields = {request_bit, request_address, request_macro, 3'b0, request_inject, 3'b0, 1'b1};
 
     // SCAN_CTRL and test mode
