diff -ru a/rtl/grimma_event_counter.sv b/rtl/grimma_event_counter.sv
--- a/rtl/grimma_event_counter.sv
+++ b/rtl/grimma_event_counter.sv
@@ -14,7 +14,8 @@
     input  logic        rst_n,
     input  logic        rebase,
     input  logic        clear,
-    output logic [31:0] count
+    output logic [31:0] count,
+    output logic        adding
 );
 
     function automatic logic [GRAY_WIDTH-1:0] gray_to_binary(input logic [GRAY_WIDTH-1:0] gray);
@@ -69,6 +70,7 @@
 
     // While rebasing, the lanes may jump back to zero, so the difference is dropped
     assign delta = rebase ? '0 : {2'b00, low_step} + {1'b0, high_step, 1'b0};
+    assign adding = |delta;
 
     always_ff @(posedge fabric_clk) begin
         low_last  <= low_now;
diff -ru a/rtl/grimma_registers.sv b/rtl/grimma_registers.sv
--- a/rtl/grimma_registers.sv
+++ b/rtl/grimma_registers.sv
@@ -47,7 +47,8 @@
     localparam logic [5:0] WordBistAddr  = 6'd16;
     localparam logic [5:0] WordCounter   = 6'd32;
 
-    localparam logic [31:0] IdValue     = 32'h4752_0001;
+    // low half equal to the IDCODE's version field
+    localparam logic [31:0] IdValue     = 32'h4752_0003;
     localparam logic [31:0] ParamsValue = {6'd0, 10'd512, 8'd64, 2'd0, 6'(TRACKER_DEPTH)};
 
     // write strobes
@@ -55,8 +56,10 @@
     logic       control_write;
     logic       inject_write;
     logic [7:0] counter_write;
+    logic       status_write;
 
     assign config_write  = write_enable & (access_word == WordConfig);
+    assign status_write  = write_enable & (access_word == WordStatus);
     assign control_write = write_enable & (access_word == WordBistCtrl);
     assign inject_write  = write_enable & (access_word == WordErrInject);
 
@@ -240,6 +243,10 @@
 
     // counters
     logic [31:0] counter_value [8];
+    // Only the two error counters set STATUS.error_seen
+    // verilator lint_off UNUSEDSIGNAL
+    logic [7:0]  counter_adding;
+    // verilator lint_on UNUSEDSIGNAL
 
     for (genvar i = 0; i < 8; i++) begin : g_counter
         grimma_event_counter u_counter (
@@ -250,17 +257,36 @@
             .rst_n      (rst_n),
             .rebase     (counter_rebase),
             .clear      (counter_write[i]),
-            .count      (counter_value[i])
+            .count      (counter_value[i]),
+            .adding     (counter_adding[i])
         );
     end
 
+    // STATUS.error_seen, write one to clear. An error counted in the cycle of the clear keeps the bit set, as the
+    // counters keep events that meet their own clear.
+    logic error_seen;
+    logic error_counted;
+    logic error_clear;
+
+    assign error_counted = counter_adding[6] | counter_adding[7];
+    assign error_clear   = status_write & write_data[5];
+
+    always_ff @(posedge fabric_clk) begin
+        if (!rst_n) begin
+            error_seen <= 1'b0;
+        end else begin
+            error_seen <= error_counted | (error_seen & ~error_clear);
+        end
+    end
+
     // read data
     always_comb begin
         read_data = '0;
         case (access_word)
             WordId:       read_data = IdValue;
             WordConfig:   read_data = {29'd0, slice_id_value};
-            WordStatus:   read_data = {27'd0, start_refused, result_pass, done_before, busy_seen, core_reset_seen};
+            WordStatus:   read_data = {26'd0, error_seen, start_refused, result_pass, done_before, busy_seen,
+                                       core_reset_seen};
             WordBistCtrl: read_data = control_word;
             WordBistFail: read_data = {22'd0, result_fail};
             WordParams:   read_data = ParamsValue;
diff -ru a/rtl/grimma_tap.sv b/rtl/grimma_tap.sv
--- a/rtl/grimma_tap.sv
+++ b/rtl/grimma_tap.sv
@@ -50,7 +50,7 @@
     localparam logic [3:0]  IR_BIST_CTRL = 4'b0100;
     localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
     localparam logic [3:0]  IR_SCAN_CTRL = 4'b0110;
-    localparam logic [31:0] IDCODE_VALUE = 32'h2475_2001;
+    localparam logic [31:0] IDCODE_VALUE = 32'h3475_2001;
     localparam logic [15:0] SCAN_KEY = 16'h5CA7;
 
     tap_state_t  state;
