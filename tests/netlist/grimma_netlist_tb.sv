// Bench for the netlist checks (chain shift, memory BIST, four-state reset, revision), one per +test run

`timescale 1ns/1ps

module grimma_netlist_tb;

    localparam int CHAINS = 16;
    localparam real TCK_HALF = 10.0;

    logic         core_clk = 1'b0;
    logic         core_rst_n;
    logic         fabric_clk = 1'b0;
    logic         fabric_rst_n;
    logic         tap_tck = 1'b0;
    logic         tap_trst_n;
    logic         tap_tms;
    logic         tap_tdi;
    logic         tap_tdo;
    logic         tap_tdo_enable;

    logic         xbar_req_valid;
    logic         xbar_req_ready;
    logic [95:0]  xbar_req_data;
    logic         xbar_rel_valid;
    logic         xbar_rel_ready;
    logic [47:0]  xbar_rel_data;
    logic         xbar_birsp_valid;
    logic         xbar_birsp_ready;
    logic [31:0]  xbar_birsp_data;
    logic         xbar_snoop_valid;
    logic         xbar_snoop_ready;
    logic [47:0]  xbar_snoop_data;
    logic         mc_grant_valid;
    logic         mc_grant_ready;
    logic [127:0] mc_grant_data;

    logic         ahb_hsel;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hready;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;

    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;
    logic [287:0] neighbor_wdata_in;
    logic [287:0] neighbor_wdata_out;

    grimma_op dut (.*);

    // The slice is the only AHB-Lite slave, so its HREADYOUT is the bus's HREADY
    assign ahb_hready = ahb_hreadyout;

    // Clocks: functional by default, 100 MHz in phase for scan shift
    real core_half = 0.625;
    real fabric_half = 1.25;
    bit  clocks_on = 1'b1;

    always begin
        #(core_half);
        if (clocks_on) core_clk = ~core_clk;
    end

    always begin
        #(fabric_half);
        if (clocks_on) fabric_clk = ~fabric_clk;
    end

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("CHECK ERROR at %0t: %s", $realtime, message);
    endtask

    // Quiet inputs
    task automatic idle_inputs();
        xbar_req_valid = 1'b0;
        xbar_req_data = '0;
        xbar_rel_valid = 1'b0;
        xbar_rel_data = '0;
        xbar_birsp_valid = 1'b0;
        xbar_birsp_data = '0;
        xbar_snoop_ready = 1'b1;
        mc_grant_ready = 1'b1;
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_hwdata = '0;
        scan_en = 1'b0;
        scan_in = '0;
        neighbor_wdata_in = '0;
        tap_tms = 1'b1;
        tap_tdi = 1'b0;
    endtask

    // TAP: TCK runs only inside these tasks, so it stays low otherwise
    task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
        tap_tck = 1'b0;
        tap_tms = tms;
        tap_tdi = tdi;
        #(TCK_HALF);
        tdo = tap_tdo;
        tap_tck = 1'b1;
        #(TCK_HALF);
    endtask

    task automatic tap_idle(input int cycles);
        logic tdo;
        repeat (cycles) tap_step(1'b0, 1'b0, tdo);
    endtask

    // TRST with TCK held low and TMS high, then Run-Test/Idle
    task automatic tap_reset();
        logic tdo;
        tap_tck = 1'b0;
        tap_tms = 1'b1;
        tap_trst_n = 1'b0;
        #(4 * TCK_HALF);
        tap_trst_n = 1'b1;
        #(TCK_HALF);
        repeat (5) tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
    endtask

    task automatic tap_instruction(input logic [3:0] code);
        logic tdo;
        logic [3:0] captured;
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, code[i], tdo);
            captured[i] = tdo;
        end
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        if (captured !== 4'b0001) fail($sformatf("instruction register captured %b", captured));
    endtask

    task automatic tap_data(input int length, input logic [83:0] data_in, output logic [83:0] data_out);
        logic tdo;
        data_out = '0;
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        for (int i = 0; i < length; i++) begin
            tap_step(i == length - 1, data_in[i], tdo);
            data_out[i] = tdo;
        end
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
    endtask

    // AHB-Lite master: drive and sample on the falling edge, so the slave's outputs are settled
    task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                output logic [31:0] read_data);
        int waits = 0;
        @(negedge fabric_clk);
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_hsize = 3'd2;
        while (ahb_hreadyout !== 1'b1 && waits < 64) begin
            @(negedge fabric_clk);
            waits++;
        end
        @(negedge fabric_clk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = write_data;
        while (ahb_hreadyout !== 1'b1 && waits < 64) begin
            @(negedge fabric_clk);
            waits++;
        end
        read_data = ahb_hrdata;
        if (waits >= 64) fail($sformatf("AHB-Lite transfer to %h never completes", address));
        if (ahb_hresp !== 1'b0) fail($sformatf("AHB-Lite transfer to %h got HRESP %b", address, ahb_hresp));
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        ahb_transfer(1'b1, address, data, unused);
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        ahb_transfer(1'b0, address, '0, data);
    endtask

    // Register map
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] BIST_CTRL = 12'h00C;
    localparam logic [11:0] BIST_FAIL = 12'h010;
    localparam logic [11:0] BIST_ADDR = 12'h040;
    localparam logic [11:0] COUNTERS = 12'h080;
    localparam logic [11:0] PROTOCOL_ERRORS = 12'h098;
    localparam logic [11:0] PARITY_ERRORS = 12'h09C;
    localparam logic [3:0]  IR_IDCODE = 4'b0001;
    localparam logic [3:0]  IR_BIST_CTRL = 4'b0100;
    localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
    localparam logic [3:0]  IR_SCAN_CTRL = 4'b0110;

    // Control outputs that must never be unknown once the resets have acted
    function automatic logic [7:0] controls();
        return {xbar_req_ready, xbar_rel_ready, xbar_birsp_ready, xbar_snoop_valid, mc_grant_valid,
                ahb_hreadyout, ahb_hresp, tap_tdo_enable};
    endfunction

    localparam string CONTROL_NAMES [8] = '{"xbar_req_ready", "xbar_rel_ready", "xbar_birsp_ready",
        "xbar_snoop_valid", "mc_grant_valid", "ahb_hreadyout", "ahb_hresp", "tap_tdo_enable"};

    bit judge_controls = 1'b0;
    int unknown_reports = 0;

    always @(negedge core_clk) begin
        if (judge_controls && $isunknown(controls()) && unknown_reports < 20) begin
            for (int i = 0; i < 8; i++) begin
                if ($isunknown(controls()[7 - i])) fail($sformatf("%s is %b", CONTROL_NAMES[i], controls()[7 - i]));
            end
            unknown_reports++;
        end
    end

    // Four-state reset: every reset asserted from time 0, TCK low throughout TRST
    task automatic run_reset();
        int ready_cycle = -1;
        idle_inputs();
        tap_trst_n = 1'b0;
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;

        // Minimum lengths are 16 core and 4 fabric cycles; TRST outlasts both with TCK stopped
        repeat (24) @(posedge core_clk);
        #0.1;
        judge_controls = 1'b1;
        repeat (4) @(posedge fabric_clk);
        @(negedge fabric_clk);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail($sformatf("in fabric reset HREADYOUT %b HRESP %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
        if ({xbar_req_ready, xbar_rel_ready, xbar_birsp_ready} !== 3'b000)
            fail("a crossbar ready is not 0 in core reset");
        if (tap_tdo_enable !== 1'b0) fail("tap_tdo_enable is not 0 in TAP reset");

        // Release: fabric on its clock, then the TAP, then the core
        @(posedge fabric_clk);
        #0.1;
        fabric_rst_n = 1'b1;
        tap_trst_n = 1'b1;
        #(TCK_HALF);
        begin
            logic tdo;
            repeat (5) tap_step(1'b1, 1'b0, tdo);
            tap_step(1'b0, 1'b0, tdo);
        end
        @(negedge core_clk);
        core_rst_n = 1'b1;

        // Three synchronizer edges, the 128-set sweep, and margin
        for (int cycle = 0; cycle < 400; cycle++) begin
            @(negedge core_clk);
            if (ready_cycle < 0 && {xbar_req_ready, xbar_rel_ready, xbar_birsp_ready} === 3'b111) ready_cycle = cycle;
        end
        if (ready_cycle < 0) fail("the crossbar readies never rose after the core reset");
        else $display("crossbar readies rose %0d core cycles after core_rst_n", ready_cycle);
        if ({xbar_snoop_valid, mc_grant_valid} !== 2'b00) fail("a valid output is set with no traffic");
        begin
            logic [31:0] status;
            ahb_read(STATUS, status);
            if (status[0] !== 1'b0) fail($sformatf("STATUS %h still shows the core in reset", status));
        end

        // Revision B's counter restart takes its first state from the core reset, so an unknown count means that
        // the two resets overlapped too briefly at power-up
        for (int n = 0; n < 8; n++) begin
            logic [31:0] count;
            ahb_read(COUNTERS + 12'(4 * n), count);
            if ($isunknown(count)) fail($sformatf("counter %0d reads %b after power-up", n, count));
        end
    endtask

    // Scan shift through every chain, with test mode set through SCAN_CTRL and its key
    int unsigned chain_length [CHAINS];

    task automatic run_scan();
        logic [83:0] read_back;
        logic [15:0] expected;
        logic        pattern [CHAINS][$];
        int          cycles;
        int          longest = 0;
        int          mismatches [CHAINS];
        int          compared [CHAINS];
        int unsigned lfsr [CHAINS];

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_%0d=%%d", chain), chain_length[chain]) || chain_length[chain] == 0)
                fail($sformatf("no length given for chain %0d", chain));
            longest = chain_length[chain] > longest ? chain_length[chain] : longest;
            lfsr[chain] = 32'hACE1_0000 + chain;
            mismatches[chain] = 0;
            compared[chain] = 0;
        end

        idle_inputs();
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        tap_reset();

        tap_instruction(IR_SCAN_CTRL);
        tap_data(32, 84'h5CA7_0001, read_back);
        tap_data(32, 84'h5CA7_0001, read_back);
        if (read_back[31:0] !== 32'h5CA7_0001) fail($sformatf("SCAN_CTRL reads %h after the write", read_back[31:0]));

        // Shift clocks: both at 100 MHz, rising together
        clocks_on = 1'b0;
        #20;
        core_clk = 1'b0;
        fabric_clk = 1'b0;
        core_half = 5.0;
        fabric_half = 5.0;
        clocks_on = 1'b1;
        scan_en = 1'b1;

        // Each chain gets its own pseudo-random stream, long enough to pass every flop a 0 and a 1 twice over
        cycles = 2 * longest + 64;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int unsigned length = chain_length[chain];
                int source = cycle - int'(length);
                if (source >= 0) begin
                    // Every scan flop drives its successor from QN, so the chain inverts once a flop
                    expected[chain] = pattern[chain][source] ^ length[0];
                    compared[chain]++;
                    if (scan_out[chain] !== expected[chain]) begin
                        if (mismatches[chain] < 4)
                            fail($sformatf("chain %0d: scan_out %b at shift %0d, expected %b", chain, scan_out[chain],
                                           cycle, expected[chain]));
                        mismatches[chain]++;
                    end
                end
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
                pattern[chain].push_back(lfsr[chain][0]);
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, chain_length[chain],
                     compared[chain], mismatches[chain]);
        end
        scan_en = 1'b0;
    endtask

    // Memory BIST: one clean run from AHB-Lite, then injected faults from the TAP and from AHB-Lite
    task automatic bist_wait_done(input string source);
        logic [31:0] status;
        int polls = 0;
        do begin
            tap_idle(8);
            ahb_read(STATUS, status);
            polls++;
        end while ((status[1] !== 1'b0 || status[2] !== 1'b1) && polls < 200);
        if (polls >= 200) fail($sformatf("BIST started from %s never finished, STATUS %h", source, status));
        tap_idle(8);
    endtask

    task automatic bist_check(input string source, input int macro, input int address);
        logic [31:0] status;
        logic [31:0] fail_flags;
        logic [31:0] fail_address;
        logic [83:0] tap_status;
        logic [9:0]  expected_flags;
        expected_flags = macro < 0 ? 10'b0 : 10'b1 << macro;

        ahb_read(STATUS, status);
        if (status[4:2] !== {1'b0, macro < 0, 1'b1})
            fail($sformatf("%s run: STATUS %h, expected done, pass %0d and no refusal", source, status, macro < 0));
        ahb_read(BIST_FAIL, fail_flags);
        if (fail_flags[9:0] !== expected_flags)
            fail($sformatf("%s run: BIST_FAIL %b, expected %b", source, fail_flags[9:0], expected_flags));
        for (int n = 0; n < 10; n++) begin
            ahb_read(BIST_ADDR + 12'(4 * n), fail_address);
            if (fail_address[6:0] !== (n == macro ? 7'(address) : 7'd0))
                fail($sformatf("%s run: BIST_ADDR %0d reads %0d", source, n, fail_address[6:0]));
        end

        tap_instruction(IR_BIST_STATUS);
        tap_data(84, '0, tap_status);
        if (tap_status[9:0] !== expected_flags || tap_status[12:11] !== {macro < 0, 1'b1})
            fail($sformatf("%s run: BIST_STATUS flags %b, done %b, pass %b", source, tap_status[9:0], tap_status[11],
                           tap_status[12]));
        if (macro >= 0 && tap_status[14 + 7 * macro +: 7] !== 7'(address))
            fail($sformatf("%s run: BIST_STATUS address of macro %0d is %0d", source, macro,
                           tap_status[14 + 7 * macro +: 7]));
        $display("%s run: fail flags %b, first failing address %0d, pass %b", source, fail_flags[9:0],
                 macro < 0 ? 0 : tap_status[14 + 7 * macro +: 7], status[3]);
    endtask

    function automatic logic [31:0] bist_start(input int macro, input int address, input int bit_index);
        logic [31:0] value = 32'h1;
        if (macro >= 0) begin
            value[4] = 1'b1;
            value[11:8] = 4'(macro);
            value[18:12] = 7'(address);
            value[24:19] = 6'(bit_index);
        end
        return value;
    endfunction

    task automatic run_bist();
        logic [31:0] status;
        logic [83:0] unused;
        int polls = 0;

        idle_inputs();
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        tap_reset();
        repeat (32) @(posedge core_clk);
        @(posedge fabric_clk);
        #0.1;
        fabric_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;

        // Wait out the init sweep
        do begin
            ahb_read(STATUS, status);
            polls++;
        end while (status[0] !== 1'b0 && polls < 200);
        if (polls >= 200) fail($sformatf("the core never left reset, STATUS %h", status));

        ahb_write(BIST_CTRL, bist_start(-1, 0, 0));
        bist_wait_done("AHB-Lite");
        bist_check("AHB-Lite", -1, 0);

        tap_instruction(IR_BIST_CTRL);
        tap_data(32, 84'(bist_start(6, 91, 37)), unused);
        bist_wait_done("TAP");
        bist_check("TAP, fault in macro 6 at 91", 6, 91);

        ahb_write(BIST_CTRL, bist_start(9, 63, 63));
        bist_wait_done("AHB-Lite");
        bist_check("AHB-Lite, fault in macro 9 at 63", 9, 63);
    endtask

    // Revision C: ID, IDCODE and the error summary in STATUS bit 5
    localparam logic [31:0] REVISION_C_ID = 32'h4752_0003;
    localparam logic [31:0] REVISION_C_IDCODE = 32'h3475_2001;
    localparam logic [31:0] ERROR_SEEN = 32'h0000_0020;
    localparam logic [3:0]  OPCODE_WRITE = 4'h1;
    localparam logic [3:0]  OPCODE_BAD = 4'h0;

    // A WRITE from host 1 to set 60 of slice 0 (CONFIG's reset value), with even parity
    function automatic logic [95:0] request_word(input logic [3:0] opcode);
        logic [95:0] word = '0;
        word[9:3] = 7'd60;
        word[40:10] = 31'h6060;
        word[43:41] = 3'd1;
        word[47:44] = opcode;
        word[63:48] = 16'h6060;
        word[95] = ^word[94:0];
        return word;
    endfunction

    // The ready output comes from a register, so a 1 seen on the falling edge means the transfer happens at the
    // next rising edge
    task automatic request_transfer(input logic [95:0] word);
        int waits = 0;
        @(negedge core_clk);
        xbar_req_data = word;
        xbar_req_valid = 1'b1;
        while (xbar_req_ready !== 1'b1 && waits < 1000) begin
            @(negedge core_clk);
            waits++;
        end
        @(negedge core_clk);
        xbar_req_valid = 1'b0;
        xbar_req_data = '0;
        if (waits >= 1000) fail("the request port never took the request");
    endtask

    // A counter shows an event at most 16 fabric cycles after it happens in the core
    task automatic counter_wait(input logic [11:0] address, input string name, input logic [31:0] expected);
        logic [31:0] count;
        int reads = 0;
        do begin
            ahb_read(address, count);
            reads++;
        end while (count !== expected && reads < 40);
        if (count !== expected) fail($sformatf("%s reads %0d after %0d reads, expected %0d", name, count, reads,
                                               expected));
    endtask

    task automatic status_check(input logic [31:0] expected, input string where);
        logic [31:0] status;
        ahb_read(STATUS, status);
        if (status !== expected)
            fail($sformatf("STATUS reads %h %s, expected %h (error_seen %b)", status, where, expected, expected[5]));
        $display("error summary run: STATUS %h %s", status, where);
    endtask

    task automatic run_revision();
        logic [31:0] status;
        logic [31:0] id;
        logic [31:0] count;
        logic [83:0] idcode;
        logic [95:0] word;
        int polls = 0;

        idle_inputs();
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        tap_reset();
        repeat (32) @(posedge core_clk);
        @(posedge fabric_clk);
        #0.1;
        fabric_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;

        do begin
            ahb_read(STATUS, status);
            polls++;
        end while (status[0] !== 1'b0 && polls < 200);
        if (polls >= 200) fail($sformatf("the core never left reset, STATUS %h", status));

        // Identification
        ahb_read(ID, id);
        if (id !== REVISION_C_ID) fail($sformatf("ID reads %h, expected %h", id, REVISION_C_ID));
        tap_instruction(IR_IDCODE);
        tap_data(32, '0, idcode);
        if (idcode[31:0] !== REVISION_C_IDCODE)
            fail($sformatf("IDCODE reads %h, expected %h", idcode[31:0], REVISION_C_IDCODE));
        $display("identification run: ID %h, IDCODE %h", id, idcode[31:0]);
        status_check('0, "after reset");

        // Port parity error
        word = request_word(OPCODE_WRITE);
        word[95] = ~word[95];
        request_transfer(word);
        counter_wait(PARITY_ERRORS, "PARITY_ERRORS", 1);
        status_check(ERROR_SEEN, "after a port parity error");

        // Write one to clear
        ahb_write(STATUS, ERROR_SEEN);
        status_check('0, "after a write of one to bit 5");
        ahb_read(PARITY_ERRORS, count);
        if (count !== 1) fail($sformatf("PARITY_ERRORS reads %0d after the clear of STATUS, expected 1", count));

        // Protocol error
        request_transfer(request_word(OPCODE_BAD));
        counter_wait(PROTOCOL_ERRORS, "PROTOCOL_ERRORS", 1);
        status_check(ERROR_SEEN, "after a bad opcode");
    endtask

    string test;
    real core_period;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("test=%s", test)) test = "";

        // The 900 MHz grade runs its functional clock at +core_period_ns=1.111
        if ($value$plusargs("core_period_ns=%f", core_period)) core_half = core_period / 2.0;
        $display("run: core_clk period %.3f ns", 2.0 * core_half);
        case (test)
            "reset": run_reset();
            "scan":  run_scan();
            "bist":  run_bist();
            "revision": run_revision();
            default: fail($sformatf("unknown test '%s'", test));
        endcase
        if (errors == 0) begin
            $display("CHECK PASS");
        end else begin
            $error("CHECK FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2ms;
        $error("CHECK FAIL: watchdog");
        $finish;
    end

endmodule
