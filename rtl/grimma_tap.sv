// IEEE 1149.1 TAP with IDCODE, BYPASS and the BIST and scan control registers.
// One 84-bit shift register serves every data register, with TDI entering at the selected register's length.
// The control registers are written at Update-DR only after at least 32 shifts in that scan, so zero-bit scans
// and the short command scans of a 1149.7 adapter leave them alone. Every flop resets asynchronously from TRST*.

module grimma_tap (
    input  logic         tck,
    input  logic         trst_n,
    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,
    output logic         tdo_enable,

    output logic         test_mode,

    // BIST start, four-phase handshake with the core domain
    output logic         start_req,
    output logic [24:0]  start_fields,
    input  logic         start_ack,
    input  logic         start_refused,

    // BIST results from the core domain, stable while bist_done is 1
    input  logic         bist_busy,
    input  logic         bist_done,
    input  logic         bist_pass,
    input  logic [9:0]   bist_fail,
    input  logic [69:0]  bist_fail_addr
);

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET = 4'hF,
        RUN_TEST_IDLE    = 4'hC,
        SELECT_DR        = 4'h7,
        CAPTURE_DR       = 4'h6,
        SHIFT_DR         = 4'h2,
        EXIT1_DR         = 4'h1,
        PAUSE_DR         = 4'h3,
        EXIT2_DR         = 4'h0,
        UPDATE_DR        = 4'h5,
        SELECT_IR        = 4'h4,
        CAPTURE_IR       = 4'hE,
        SHIFT_IR         = 4'hA,
        EXIT1_IR         = 4'h9,
        PAUSE_IR         = 4'hB,
        EXIT2_IR         = 4'h8,
        UPDATE_IR        = 4'hD
    } tap_state_t;

    localparam logic [3:0]  IR_IDCODE = 4'b0001;
    localparam logic [3:0]  IR_BIST_CTRL = 4'b0100;
    localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
    localparam logic [3:0]  IR_SCAN_CTRL = 4'b0110;
    localparam logic [31:0] IDCODE_VALUE = 32'h1475_2001;
    localparam logic [15:0] SCAN_KEY = 16'h5CA7;

    tap_state_t  state;
    tap_state_t  state_next;
    logic [3:0]  instruction;
    logic [3:0]  instruction_shift;
    logic [83:0] data_shift;
    logic [83:0] capture_value;
    logic [5:0]  shift_count;
    logic        full_scan;

    logic        select_idcode;
    logic        select_bist_ctrl;
    logic        select_bist_status;
    logic        select_scan_ctrl;
    logic        select_bypass;

    // BIST_CTRL fields
    logic        ctrl_start;
    logic        ctrl_inject;
    logic [3:0]  ctrl_macro;
    logic [6:0]  ctrl_address;
    logic [5:0]  ctrl_bit;
    logic [31:0] ctrl_value;

    // start request and its fields
    logic        request_inject;
    logic [3:0]  request_macro;
    logic [6:0]  request_address;
    logic [5:0]  request_bit;
    logic        ack_sync;
    logic        handshake_idle;
    logic        start_write;
    logic        start_waiting;
    logic        raise;
    logic        start_refused_tap;

    logic [31:0] scan_ctrl;

    // status copy
    logic        busy_sync;
    logic        done_sync;
    logic        done_seen;
    logic        status_pass;
    logic [9:0]  status_fail;
    logic [69:0] status_fail_addr;

    // Controller
    always_comb begin
        unique case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // Instruction register
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction_shift <= IR_IDCODE;
            instruction <= IR_IDCODE;
        end else begin
            if (state == CAPTURE_IR) begin
                instruction_shift <= 4'b0001;
            end else if (state == SHIFT_IR) begin
                instruction_shift <= {tdi, instruction_shift[3:1]};
            end

            if (state == TEST_LOGIC_RESET) begin
                instruction <= IR_IDCODE;
            end else if (state == UPDATE_IR) begin
                instruction <= instruction_shift;
            end
        end
    end

    assign select_idcode = instruction == IR_IDCODE;
    assign select_bist_ctrl = instruction == IR_BIST_CTRL;
    assign select_bist_status = instruction == IR_BIST_STATUS;
    assign select_scan_ctrl = instruction == IR_SCAN_CTRL;
    assign select_bypass = !(select_idcode || select_bist_ctrl || select_bist_status || select_scan_ctrl);

    // Capture values
    assign ctrl_value = {7'b0, ctrl_bit, ctrl_address, ctrl_macro, 3'b0, ctrl_inject, 3'b0, ctrl_start};

    always_comb begin
        capture_value = '0;
        if (select_idcode) begin
            capture_value[31:0] = IDCODE_VALUE;
        end
        if (select_bist_ctrl) begin
            capture_value[31:0] = ctrl_value;
        end
        if (select_scan_ctrl) begin
            capture_value[31:0] = scan_ctrl;
        end
        if (select_bist_status) begin
            capture_value = {status_fail_addr, start_refused_tap, status_pass, done_seen, busy_sync, status_fail};
        end
    end

    // Data shift register and saturating shift count
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            data_shift <= '0;
            shift_count <= '0;
        end else begin
            if (state == CAPTURE_DR) begin
                data_shift <= capture_value;
                shift_count <= '0;
            end else if (state == SHIFT_DR) begin
                data_shift <= {tdi, data_shift[83:1]};
                if (!select_bist_status) begin
                    data_shift[31] <= tdi;
                end
                if (select_bypass) begin
                    data_shift[0] <= tdi;
                end
                if (!full_scan) begin
                    shift_count <= shift_count + 6'd1;
                end
            end
        end
    end

    assign full_scan = shift_count[5];

    // BIST_CTRL
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ctrl_start <= 1'b0;
            ctrl_inject <= 1'b0;
            ctrl_macro <= '0;
            ctrl_address <= '0;
            ctrl_bit <= '0;
        end else if (state == TEST_LOGIC_RESET) begin
            ctrl_start <= 1'b0;
            ctrl_inject <= 1'b0;
            ctrl_macro <= '0;
            ctrl_address <= '0;
            ctrl_bit <= '0;
        end else if (state == UPDATE_DR && select_bist_ctrl && full_scan) begin
            ctrl_start <= data_shift[0];
            ctrl_inject <= data_shift[4];
            ctrl_macro <= data_shift[11:8];
            ctrl_address <= data_shift[18:12];
            ctrl_bit <= data_shift[24:19];
        end
    end

    // Start request
    assign handshake_idle = !start_req && !ack_sync;

    grimma_tap_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .tck    (tck),
        .trst_n (trst_n),
        .d      (start_ack),
        .q      (ack_sync)
    );

    // A start written during a handshake waits for it to end, and starts that meet while waiting merge
    assign start_write = state == UPDATE_DR && select_bist_ctrl && full_scan && data_shift[0];
    assign raise = (start_write || start_waiting) && handshake_idle;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            start_waiting <= 1'b0;
            start_req <= 1'b0;
            start_refused_tap <= 1'b0;
            request_inject <= 1'b0;
            request_macro <= '0;
            request_address <= '0;
            request_bit <= '0;
        end else begin
            start_waiting <= (start_write || start_waiting) && !handshake_idle;
            if (raise && start_write) begin
                start_req <= 1'b1;
                request_inject <= data_shift[4];
                request_macro <= data_shift[11:8];
                request_address <= data_shift[18:12];
                request_bit <= data_shift[24:19];
            end else if (raise) begin
                start_req <= 1'b1;
                request_inject <= ctrl_inject;
                request_macro <= ctrl_macro;
                request_address <= ctrl_address;
                request_bit <= ctrl_bit;
            end else if (start_req && ack_sync) begin
                start_req <= 1'b0;
                start_refused_tap <= start_refused;
            end
        end
    end

    assign start_fields = {request_bit, request_address, request_macro, 3'b0, request_inject, 3'b0, 1'b1};

    // SCAN_CTRL and test mode
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            scan_ctrl <= '0;
            test_mode <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            scan_ctrl <= '0;
            test_mode <= 1'b0;
        end else if (state == UPDATE_DR && select_scan_ctrl && full_scan) begin
            scan_ctrl <= data_shift[31:0];
            test_mode <= data_shift[0] && data_shift[31:16] == SCAN_KEY && data_shift[15:1] == 15'b0;
        end
    end

    // BIST status, copied when the synchronized done rises. Done reads 1 from the cycle after the copy.
    grimma_tap_sync #(
        .WIDTH (2)
    ) u_status_sync (
        .tck    (tck),
        .trst_n (trst_n),
        .d      ({bist_busy, bist_done}),
        .q      ({busy_sync, done_sync})
    );

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            done_seen <= 1'b0;
            status_pass <= 1'b0;
            status_fail <= '0;
            status_fail_addr <= '0;
        end else begin
            done_seen <= done_sync;
            if (done_sync && !done_seen) begin
                status_pass <= bist_pass;
                status_fail <= bist_fail;
                status_fail_addr <= bist_fail_addr;
            end
        end
    end

    // TDO on the falling edge
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
            tdo_enable <= 1'b0;
        end else begin
            tdo <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
            tdo_enable <= state == SHIFT_IR || state == SHIFT_DR;
        end
    end

endmodule
