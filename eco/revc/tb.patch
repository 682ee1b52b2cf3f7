diff -ru a/tb/grimma_op_tb.sv b/tb/grimma_op_tb.sv
--- a/tb/grimma_op_tb.sv
+++ b/tb/grimma_op_tb.sv
@@ -2116,9 +2116,9 @@
   task automatic test_regs();
     bit [31:0] data;
     bit error;
-    ahb_expect(12'h000, 32'h4752_0001, 32'hFFFF_FFFF, "ID");
+    ahb_expect(12'h000, 32'h4752_0003, 32'hFFFF_FFFF, "ID");
     ahb_expect(12'h004, 32'h0, 32'h7, "CONFIG after reset");
-    ahb_expect(12'h008, 32'h0, 32'h1F, "STATUS after reset");
+    ahb_expect(12'h008, 32'h0, 32'h3F, "STATUS after reset");
     ahb_expect(12'h010, 32'h0, 32'h3FF, "BIST_FAIL after reset");
     for (int n = 0; n < 8; n++) ahb_expect(12'h080 + 12'(4 * n), 32'h0, 32'hFFFF_FFFF, "counter after reset");
     for (int id = 7; id >= 0; id--) begin
@@ -2135,7 +2135,7 @@
 
     // read-only registers keep their values
     ahb_transfer(1, 12'h000, 32'h0, 3'd2, 2'b10, data, error);
-    ahb_expect(12'h000, 32'h4752_0001, 32'hFFFF_FFFF, "ID after a write");
+    ahb_expect(12'h000, 32'h4752_0003, 32'hFFFF_FFFF, "ID after a write");
     ahb_transfer(1, 12'h018, 32'h0, 3'd2, 2'b10, data, error);
     read_params();
 
@@ -2172,6 +2172,252 @@
     check_counters("counters after clearing");
   endtask
 
+  // ---------------------------------------------------------------------------------------------
+  // STATUS.error_seen and the identification of revision C
+
+  task automatic expect_error_seen(input bit expected, input string where);
+    bit [31:0] data;
+    ahb_read(12'h008, data);
+    if (data[31:6] !== 26'd0) fail($sformatf("%s: STATUS reads %h, bits [31:6] must be 0", where, data));
+    if (data[5] !== expected) fail($sformatf("%s: STATUS.error_seen reads %b, expected %b", where, data[5], expected));
+  endtask
+
+  // A request with a bad opcode (PROTOCOL_ERRORS) or a flipped parity bit (PARITY_ERRORS), counted a little later
+  function automatic void issue_error_request(bit parity, longint at = 0);
+    bit [40:0] line = make_line(7'd60, 31'h6060);
+    bit [95:0] word = request_word(line, 3'd1, OP_WRITE, 16'h6060, 8'h00);
+    if (parity) begin
+      word[95] = ~word[95];
+    end else begin
+      word[47:44] = 4'h0;
+      word[95] = ^word[94:0];
+    end
+    push_item(PORT_REQ, word, line, at, 0);
+  endfunction
+
+  task automatic error_then_wait(bit parity);
+    issue_error_request(parity);
+    settle();
+    fabric_wait(24);
+  endtask
+
+  // One error request at a fixed phase of the two clocks, then a write after the given number of fabric cycles,
+  // either of one to STATUS bit 5 or to the error's counter. The value is STATUS bit 5 or the counter, read after.
+  task automatic meet_trial(input bit parity, input int steps, input bit to_status, output bit [31:0] value);
+    bit [11:0] counter = parity ? 12'h09C : 12'h098;
+    bit [31:0] data;
+    ahb_write(12'h008, 32'h20);
+    ahb_write(counter, 32'h0);
+    fabric_wait(4);
+    set_fabric_phase(0.25, 2);
+    repeat (3) @(posedge fabric_clk);
+    issue_error_request(parity, core_cycle + 2);
+    repeat (steps) @(posedge fabric_clk);
+    ahb_write(to_status ? 12'h008 : counter, to_status ? 32'h20 : 32'h0);
+    settle();
+    fabric_wait(24);
+    ahb_read(to_status ? 12'h008 : counter, data);
+    value = to_status ? 32'(data[5]) : data;
+  endtask
+
+  // A clear that meets the error's count in one cycle leaves the bit set, as the counter keeps the event. Each
+  // step writes one fabric cycle later, so the last step at which the counter keeps the event is the meeting cycle.
+  task automatic meet_sweep(input bit parity);
+    bit [31:0] kept;
+    bit [31:0] seen;
+    int last_kept = -1;
+    int first_lost = -1;
+    string what = parity ? "parity error" : "protocol error";
+    for (int steps = 0; steps < 20; steps++) begin
+      meet_trial(parity, steps, 0, kept);
+      meet_trial(parity, steps, 1, seen);
+      if (kept > 1) fail($sformatf("%s counter reads %0d after one error", what, kept));
+      if (kept == 1) last_kept = steps;
+      if (kept == 0 && first_lost < 0) first_lost = steps;
+      if (seen != kept)
+        fail($sformatf("STATUS.error_seen reads %0d after a clear %0d cycles after a %s, the counter %0d", seen,
+                       steps, what, kept));
+    end
+    if (last_kept < 0 || first_lost < 0 || first_lost != last_kept + 1)
+      fail($sformatf("clears after a %s do not step from kept to lost: last kept %0d, first lost %0d", what,
+                     last_kept, first_lost));
+    else
+      $display("error_seen: a clear %0d fabric cycles after the %s meets its count", last_kept, what);
+  endtask
+
+  task automatic test_error_seen();
+    bit [127:0] scan;
+    bit [31:0] data;
+    bit [31:0] status;
+    bit [31:0] clear_words[int];
+    bit error;
+    bit [40:0] line;
+    int mapped[$];
+
+    set_slice(3'd5);
+    drain();
+
+    // identification: the ID's low half is the IDCODE's version field
+    ahb_expect(12'h000, 32'h4752_0003, 32'hFFFF_FFFF, "ID of revision C");
+    tap_go_idle();
+    tap_select(4'b0001);
+    tap_data(32, '0, scan);
+    if (scan[31:0] !== 32'h3475_2001) fail($sformatf("IDCODE of revision C reads %h", scan[31:0]));
+    ahb_read(12'h000, data);
+    if (data[15:0] !== 16'(scan[31:28])) fail($sformatf("ID %h and IDCODE version %0d differ", data, scan[31:28]));
+
+    // clean traffic leaves the bit clear
+    ahb_write(12'h008, 32'h20);
+    clear_counters();
+    expect_error_seen(0, "after a write of one");
+    random_traffic(400, 32, 70, 40, 30, 0);
+    drain();
+    check_counters("clean traffic");
+    expect_error_seen(0, "after clean traffic");
+
+    // every other word reads the same with the bit set
+    for (int word = 0; word < 40; word++)
+      if ((word <= 6 && word != 2) || (word >= 16 && word <= 25) || word >= 32) mapped.push_back(word);
+    ahb_read(12'h008, status);
+    foreach (mapped[i]) begin
+      ahb_read(12'(4 * mapped[i]), data);
+      clear_words[mapped[i]] = data;
+    end
+
+    // set by a protocol error
+    error_then_wait(0);
+    ahb_read(12'h008, data);
+    if (data !== (status | 32'h20))
+      fail($sformatf("STATUS reads %h after a protocol error, expected %h", data, status | 32'h20));
+    ahb_expect(12'h098, 32'd1, 32'hFFFF_FFFF, "PROTOCOL_ERRORS after one error");
+    foreach (mapped[i]) begin
+      ahb_read(12'(4 * mapped[i]), data);
+      // REQUESTS and PROTOCOL_ERRORS count the error
+      if (mapped[i] == 32 || mapped[i] == 38) data = data - 1;
+      if (data !== clear_words[mapped[i]])
+        fail($sformatf("word %h reads %h with error_seen set, %h with it clear", 4 * mapped[i], data,
+                       clear_words[mapped[i]]));
+    end
+
+    // writes of zero to bit 5, writes elsewhere and transfers that change nothing keep it
+    ahb_write(12'h008, 32'h0);
+    expect_error_seen(1, "after a write of zero");
+    ahb_write(12'h008, 32'hFFFF_FFDF);
+    ahb_expect(12'h008, status | 32'h20, 32'hFFFF_FFFF, "STATUS after a write of ones but bit 5");
+    ahb_write(12'h000, 32'h20);
+    ahb_write(12'h004, 32'h25);
+    ahb_write(12'h00C, 32'h20);
+    ahb_write(12'h010, 32'h20);
+    ahb_write(12'h014, 32'h20);
+    ahb_write(12'h018, 32'h20);
+    ahb_write(12'h048, 32'h20);
+    ahb_write(12'h088, 32'h20);
+    count_releases = 0;
+    ahb_write(12'h098, 32'hFFFF_FFFF);
+    field_errors = 0;
+    model.protocol_errors = 0;
+    ahb_transfer(1, 12'h028, 32'h20, 3'd2, 2'b10, data, error);
+    if (!error) fail("write of unmapped 028 got OKAY");
+    ahb_transfer(1, 12'h008, 32'h20, 3'd0, 2'b10, data, error);
+    if (!error) fail("byte write of STATUS got OKAY");
+    ahb_transfer(1, 12'h008, 32'h20, 3'd2, 2'b00, data, error);
+    ahb_transfer(1, 12'h008, 32'h20, 3'd2, 2'b01, data, error);
+    expect_error_seen(1, "after writes that do not clear it");
+    ahb_expect(12'h004, 32'd5, 32'hFFFF_FFFF, "CONFIG after a write with bit 5");
+
+    // a write of one clears it, with any other bits
+    ahb_write(12'h008, 32'hFFFF_FFFF);
+    ahb_expect(12'h008, status, 32'hFFFF_FFFF, "STATUS after a write of ones");
+    ahb_write(12'h008, 32'h20);
+    expect_error_seen(0, "after a second write of one");
+
+    // set by a parity error at the port and by an injected lock-table parity error
+    error_then_wait(1);
+    expect_error_seen(1, "after a port parity error");
+    ahb_expect(12'h09C, 32'd1, 32'hFFFF_FFFF, "PARITY_ERRORS after one port parity error");
+    ahb_write(12'h008, 32'h20);
+    expect_error_seen(0, "after a write of one");
+    clear_counters();
+    auto_release = 0;
+    auto_respond = 0;
+    ahb_write(12'h014, 32'h1);
+    fabric_wait(20);
+    expect_error_seen(0, "after an ERR_INJECT write");
+    line = make_line(7'd61, 31'h6161);
+    issue_request(line, 3'd1, OP_LOCK, 8'h00);
+    settle();
+    issue_request(line, 3'd2, OP_WRITE, 8'h00);
+    settle();
+    issue_release(line, 3'd1);
+    settle();
+    fabric_wait(24);
+    injected_parity_errors = 1;
+    check_counters("lock-table parity injected", 1);
+    expect_error_seen(1, "after an injected lock-table parity error");
+
+    // a clear and an error's count in the same cycle
+    drain();
+    meet_sweep(0);
+    meet_sweep(1);
+
+    // Two errors in consecutive core cycles, started at four core edges in turn, so that in some start both fall
+    // between the same two fabric edges and are counted together
+    for (int offset = 0; offset < 4; offset++) begin
+      ahb_write(12'h008, 32'h20);
+      ahb_write(12'h098, 32'h0);
+      fabric_wait(4);
+      set_fabric_phase(0.25, 2);
+      repeat (3) @(posedge fabric_clk);
+      issue_error_request(0, core_cycle + 2 + offset);
+      issue_error_request(0, core_cycle + 2 + offset);
+      settle();
+      fabric_wait(24);
+      ahb_expect(12'h098, 32'd2, 32'hFFFF_FFFF, "PROTOCOL_ERRORS after two errors in a row");
+      expect_error_seen(1, $sformatf("after two protocol errors in a row from core edge %0d", offset));
+    end
+    clear_counters();
+
+    // a core reset alone keeps the bit, in the first fabric cycle after it and once the core is ready again
+    error_then_wait(0);
+    fork
+      core_reset(24);
+      begin
+        fabric_wait(6);
+        expect_error_seen(1, "during a core reset");
+      end
+    join
+    ahb_read(12'h008, data);
+    if (data[5] !== 1'b1 || data[0] !== 1'b1)
+      fail($sformatf("STATUS reads %h in the first cycle after a core reset, expected error_seen and core_reset",
+                     data));
+    wait_core_ready();
+    fabric_wait(24);
+    expect_error_seen(1, "after a core reset");
+    ahb_write(12'h008, 32'h20);
+    expect_error_seen(0, "cleared after a core reset");
+
+    // a fabric reset alone clears it, and the first access after the reset reads it clear
+    error_then_wait(1);
+    expect_error_seen(1, "before a fabric reset");
+    fabric_reset(4);
+    ahb_expect(12'h008, 32'h0, 32'h20, "STATUS.error_seen in the first cycle after a fabric reset");
+    ahb_expect(12'h000, 32'h4752_0003, 32'hFFFF_FFFF, "ID after a fabric reset");
+    fabric_wait(24);
+    expect_error_seen(0, "after a fabric reset");
+    set_slice(3'd5);
+    error_then_wait(0);
+    expect_error_seen(1, "after an error that follows a fabric reset");
+
+    // a TAP reset alone keeps it, and IDCODE reads revision C's from the first scan after the reset
+    tap_reset_pulse();
+    tap_go_idle();
+    tap_data(32, '0, scan);
+    if (scan[31:0] !== 32'h3475_2001) fail($sformatf("IDCODE after a TAP reset reads %h", scan[31:0]));
+    expect_error_seen(1, "after a TAP reset");
+    ahb_write(12'h008, 32'h20);
+    check_counters("error_seen");
+  endtask
+
   task automatic test_tap();
     bit [127:0] data;
     bit [3:0] captured;
@@ -2204,10 +2450,10 @@
     tap_reset_pulse();
     tap_go_idle();
     tap_data(32, '0, data);
-    if (data[31:0] !== 32'h2475_2001) fail($sformatf("IDCODE from reset reads %h", data[31:0]));
+    if (data[31:0] !== 32'h3475_2001) fail($sformatf("IDCODE from reset reads %h", data[31:0]));
     tap_select(4'b0001);
     tap_data(40, 128'hA5, data);
-    if (data[31:0] !== 32'h2475_2001 || data[39:32] !== 8'hA5) fail($sformatf("IDCODE scan reads %h", data[39:0]));
+    if (data[31:0] !== 32'h3475_2001 || data[39:32] !== 8'hA5) fail($sformatf("IDCODE scan reads %h", data[39:0]));
 
     // BYPASS, listed and unlisted codes
     for (int i = 0; i < 5; i++) begin
@@ -2301,7 +2547,7 @@
     end
     tap_step(1, 0, tdo);
     tap_step(0, 0, tdo);
-    if (tap_state != RTI || data[31:0] !== 32'h2475_2001)
+    if (tap_state != RTI || data[31:0] !== 32'h3475_2001)
       fail($sformatf("IDCODE read through Pause-DR reads %h", data[31:0]));
 
     // an instruction scan of no shifts updates the IR with the captured 0001
@@ -2313,7 +2559,7 @@
     tap_step(1, 0, tdo);
     tap_step(0, 0, tdo);
     tap_data(32, '0, data);
-    if (data[31:0] !== 32'h2475_2001) fail($sformatf("IDCODE after a zero-bit instruction scan reads %h", data[31:0]));
+    if (data[31:0] !== 32'h3475_2001) fail($sformatf("IDCODE after a zero-bit instruction scan reads %h", data[31:0]));
 
     // a TAP reset clears the control registers
     tap_reset_pulse();
@@ -2332,7 +2578,7 @@
         tap_reset_pulse();
         tap_go_idle();
         tap_data(32, '0, data);
-        if (data[31:0] !== 32'h2475_2001) fail("IDCODE after a TAP reset in traffic");
+        if (data[31:0] !== 32'h3475_2001) fail("IDCODE after a TAP reset in traffic");
       end
     join
     drain();
@@ -2669,7 +2915,7 @@
         fabric_wait(40);
         ahb_write(12'h004, 32'h0);
         fabric_reset(4);
-        ahb_expect(12'h000, 32'h4752_0001, 32'hFFFF_FFFF, "ID in the first cycle after a fabric reset");
+        ahb_expect(12'h000, 32'h4752_0003, 32'hFFFF_FFFF, "ID in the first cycle after a fabric reset");
         ahb_expect(12'h004, 32'h0, 32'h7, "CONFIG after a fabric reset");
       end
     join
@@ -2688,7 +2934,7 @@
         tap_reset_pulse();
         tap_go_idle();
         tap_data(32, '0, scan);
-        if (scan[31:0] !== 32'h2475_2001) fail("IDCODE after a TAP reset");
+        if (scan[31:0] !== 32'h3475_2001) fail("IDCODE after a TAP reset");
       end
     join
     drain();
@@ -2714,7 +2960,7 @@
       wait_core_ready();
       drain();
       tap_go_idle();
-      ahb_expect(12'h000, 32'h4752_0001, 32'hFFFF_FFFF, "ID after resets together");
+      ahb_expect(12'h000, 32'h4752_0003, 32'hFFFF_FFFF, "ID after resets together");
     end
     clear_counters();
 
@@ -3194,7 +3440,11 @@
       "contention": test_contention();
       "full": test_full();
       "errors": test_errors();
-      "regs": test_regs();
+      "regs": begin
+        test_regs();
+        test_error_seen();
+      end
+      "error_seen": test_error_seen();
       "tap": test_tap();
       "bist": test_bist();
       "resets": test_resets();
