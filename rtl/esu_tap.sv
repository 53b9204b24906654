// IEEE 1149.1 test access port with the BIST control and status registers.
module esu_tap (
    input  logic        tck,
    input  logic        clk,
    input  logic        test_mode,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        start_toggle,
    output logic [3:0]  macro_select,
    input  logic        bist_done,
    input  logic        bist_fail,
    input  logic [7:0]  bist_fail_address,
    input  logic [5:0]  bist_fail_bit,
    input  logic [31:0] bist_signature
);

    localparam logic [3:0] IDCODE = 4'b0001;
    localparam logic [3:0] BIST_CTRL = 4'b1000;
    localparam logic [3:0] BIST_STATUS = 4'b1001;
    localparam logic [31:0] IDCODE_VALUE = 32'h1E5A_0001;
    localparam logic [31:0] START_KEY = 32'hB15C_5A3C;

    localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
    localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
    localparam logic [3:0] CAPTURE_DR       = 4'd3;
    localparam logic [3:0] SHIFT_DR         = 4'd4;
    localparam logic [3:0] EXIT1_DR         = 4'd5;
    localparam logic [3:0] PAUSE_DR         = 4'd6;
    localparam logic [3:0] EXIT2_DR         = 4'd7;
    localparam logic [3:0] UPDATE_DR        = 4'd8;
    localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
    localparam logic [3:0] CAPTURE_IR       = 4'd10;
    localparam logic [3:0] SHIFT_IR         = 4'd11;
    localparam logic [3:0] EXIT1_IR         = 4'd12;
    localparam logic [3:0] PAUSE_IR         = 4'd13;
    localparam logic [3:0] EXIT2_IR         = 4'd14;
    localparam logic [3:0] UPDATE_IR        = 4'd15;

    // TEST CLOCK
    logic tap_clock;

    esu_clock_mux u_clock_mux (
        .clk0    (tck),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (tap_clock)
    );

    // CONTROLLER
    // All sixteen codes are states, so five cycles with TMS high reach
    // Test-Logic-Reset from any power-up value.
    (* fsm_encoding = "none" *) logic [3:0] state;   // a one-hot recoding would lose that
    logic [3:0] state_next;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tap_clock) begin
        state <= state_next;
    end

    // INSTRUCTION REGISTER
    logic [3:0] instruction;
    logic [3:0] instruction_shift;

    always_ff @(posedge tap_clock) begin
        if (state == CAPTURE_IR) begin
            instruction_shift <= IDCODE;
        end else if (state == SHIFT_IR) begin
            instruction_shift <= {tdi, instruction_shift[3:1]};
        end
    end

    // As IEEE 1149.1 has it, Update-IR, Update-DR and Test-Logic-Reset set the parallel outputs on
    // the falling edge of the test clock in their state, so an update completes with TCK stopped low
    // after it.
    always_ff @(negedge tap_clock) begin
        if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= instruction_shift;
        end
    end

    logic select_idcode;
    logic select_control;
    logic select_status;
    logic select_bypass;

    assign select_idcode = instruction == IDCODE;
    assign select_control = instruction == BIST_CTRL;
    assign select_status = instruction == BIST_STATUS;
    assign select_bypass = !(select_idcode || select_control || select_status);

    // DONE SYNCHRONIZER
    logic done_sync;

    esu_sync #(
        .WIDTH (1)
    ) u_done_sync (
        .clk (tap_clock),
        .d   (bist_done),
        .q   (done_sync)
    );

    // DATA REGISTERS
    // One shift register serves every data register. The serial input
    // enters at the top bit of the selected length and leaves at bit 0.
    logic [3:0]  select_register;
    logic [47:0] data_shift;
    logic [47:0] capture_value;
    logic [47:0] shift_value;

    always_comb begin
        capture_value = 48'h0;
        if (select_idcode) begin
            capture_value[31:0] = IDCODE_VALUE;
        end
        if (select_control) begin
            capture_value[35:32] = select_register;
        end
        if (select_status && done_sync) begin
            capture_value = {1'b1, bist_fail, bist_fail_bit, bist_fail_address, bist_signature};
        end
    end

    always_comb begin
        shift_value = {tdi, data_shift[47:1]};
        if (select_idcode) begin
            shift_value[31] = tdi;
        end
        if (select_control) begin
            shift_value[35] = tdi;
        end
        if (select_bypass) begin
            shift_value[0] = tdi;
        end
    end

    always_ff @(posedge tap_clock) begin
        if (state == CAPTURE_DR) begin
            data_shift <= capture_value;
        end else if (state == SHIFT_DR) begin
            data_shift <= shift_value;
        end
    end

    // BIST CONTROL
    // Both registers change on the falling edge, as the instruction does. Test-Logic-Reset leaves
    // the toggle alone, and a start needs the key, because a TMS reset after power-up passes
    // Update-DR with random data.
    always_ff @(negedge tap_clock) begin
        if (state == TEST_LOGIC_RESET) begin
            select_register <= 4'd0;
        end else if ((state == UPDATE_DR) && select_control) begin
            select_register <= data_shift[35:32];
        end
    end

    always_ff @(negedge tap_clock) begin
        if ((state == UPDATE_DR) && select_control && (data_shift[31:0] == START_KEY)) begin
            start_toggle <= !start_toggle;
        end
    end

    // Macros 12 to 15 do not exist and read as macro 0
    assign macro_select = (select_register >= 4'd12) ? 4'd0 : select_register;

    // TEST DATA OUTPUT
    always_ff @(negedge tap_clock) begin
        if (state == SHIFT_IR) begin
            tdo <= instruction_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= data_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
