`timescale 1ns/1ps

module four_state_tb;

    // TIMING
    localparam real CLK_HIGH_NS = 0.472;
    localparam real CLK_LOW_NS = 0.471;
    localparam real TCK_HALF_NS = 10.0;
    localparam int RESET_CYCLES = 8;        // the specification's minimum for rst_n
    localparam int IDLE_CYCLES = 300;
    localparam int WATCHDOG_CYCLES = 20000;
    localparam int MAX_REPORTS = 20;

    // VALUES
    localparam logic [63:0] ONE = 64'h3FF0_0000_0000_0000;
    localparam logic [63:0] TWO = 64'h4000_0000_0000_0000;
    localparam logic [63:0] MINUS_HALF = 64'hBFE0_0000_0000_0000;
    localparam logic [63:0] HUGE = 64'h7E37_E43C_8800_759C;     // 1e300
    localparam logic [63:0] THREE_HALVES = 64'h400C_0000_0000_0000;
    localparam logic [63:0] TINY = 64'h0000_0000_0000_0001;
    localparam logic [31:0] ID_VALUE = 32'h4553_5501;
    localparam logic [31:0] IDCODE_VALUE = 32'h1E5A_0001;

    // DUT PORTS
    logic         clk;
    logic         rst_n;
    logic         op_valid;
    logic         op_ready;
    logic [511:0] op_data;
    logic [7:0]   op_lane_en;
    logic [5:0]   op_ctx;
    logic         op_last;
    logic         res_valid;
    logic         res_ready;
    logic [63:0]  res_data;
    logic [2:0]   res_flags;
    logic [5:0]   res_ctx;
    logic         reg_req;
    logic         reg_ack;
    logic         reg_write;
    logic [5:0]   reg_addr;
    logic [31:0]  reg_wdata;
    logic [31:0]  reg_rdata;
    logic         tck;
    logic         tap_tms;
    logic         tap_tdi;
    logic         tap_tdo;
    logic [23:0]  scan_in;
    logic [23:0]  scan_out;
    logic         scan_en;
    logic         test_mode;

    elorn_esu dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .op_valid   (op_valid),
        .op_ready   (op_ready),
        .op_data    (op_data),
        .op_lane_en (op_lane_en),
        .op_ctx     (op_ctx),
        .op_last    (op_last),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .res_data   (res_data),
        .res_flags  (res_flags),
        .res_ctx    (res_ctx),
        .reg_req    (reg_req),
        .reg_ack    (reg_ack),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata),
        .tck        (tck),
        .tap_tms    (tap_tms),
        .tap_tdi    (tap_tdi),
        .tap_tdo    (tap_tdo),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .scan_en    (scan_en),
        .test_mode  (test_mode)
    );

    // BENCH STATE
    int     reset_cycles;
    int     seed;
    int     draw;
    longint cycle;
    int     unknowns;
    int     errors;
    bit     checking;
    bit     tap_enabled;
    bit     tap_done;
    bit     start_value;

    logic [63:0] expected_data [$];
    logic [2:0]  expected_flags [$];
    logic [5:0]  expected_context [$];
    int          results;

    // CLOCK
    initial begin
        clk = 1'b0;
        forever begin
            #(CLK_LOW_NS);
            clk = 1'b1;
            #(CLK_HIGH_NS);
            clk = 1'b0;
        end
    end

    always @(posedge clk)
        cycle++;

    // REPORTING
    task automatic fail(input string message);
        errors++;
        if (errors <= MAX_REPORTS)
            $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    task automatic unknown(input string name, input logic [63:0] value);
        unknowns++;
        if (unknowns <= MAX_REPORTS)
            $display("UNKNOWN at cycle %0d: %s = %0h", cycle, name, value);
    endtask

    // CONTROL OUTPUTS
    // From the port table: the handshake outputs op_ready, res_valid and reg_ack, tap_tdo once a TMS reset
    // has put the TAP in a known state, and scan_out. The data outputs must be known whenever their valid
    // or acknowledge is high. Outputs change after the rising edge, so they are sampled at the falling one.
    // Icarus 13 can return 1 from $isunknown on a concatenation of known values, so each output is
    // tested on its own by reduction.
    function automatic bit is_unknown(input logic [63:0] value);
        return (^value) === 1'bx;
    endfunction

    always @(negedge clk) begin
        if (checking) begin
            if (is_unknown({63'h0, op_ready}))
                unknown("op_ready", {63'h0, op_ready});
            if (is_unknown({63'h0, res_valid}))
                unknown("res_valid", {63'h0, res_valid});
            if (is_unknown({63'h0, reg_ack}))
                unknown("reg_ack", {63'h0, reg_ack});
            if (is_unknown({40'h0, scan_out}))
                unknown("scan_out", {40'h0, scan_out});
            if (tap_enabled && is_unknown({63'h0, tap_tdo}))
                unknown("tap_tdo", {63'h0, tap_tdo});
            if (res_valid === 1'b1 && is_unknown(res_data))
                unknown("res_data", res_data);
            if (res_valid === 1'b1 && is_unknown({61'h0, res_flags}))
                unknown("res_flags", {61'h0, res_flags});
            if (res_valid === 1'b1 && is_unknown({58'h0, res_ctx}))
                unknown("res_ctx", {58'h0, res_ctx});
            if (reg_ack === 1'b1 && is_unknown({32'h0, reg_rdata}))
                unknown("reg_rdata", {32'h0, reg_rdata});
        end
    end

    // RESULTS
    always @(posedge clk) begin
        if (checking && res_valid === 1'b1 && res_ready) begin
            if (expected_data.size() == 0) begin
                fail($sformatf("unexpected result %h context %0d", res_data, res_ctx));
            end else begin
                if (res_data !== expected_data[0] || res_flags !== expected_flags[0] || res_ctx !== expected_context[0])
                    fail($sformatf("result %h flags %b context %0d, expected %h flags %b context %0d", res_data,
                                   res_flags, res_ctx, expected_data[0], expected_flags[0], expected_context[0]));
                void'(expected_data.pop_front());
                void'(expected_flags.pop_front());
                void'(expected_context.pop_front());
                results++;
            end
        end
    end

    // OPERAND PORT
    task automatic beat(input logic [5:0] context_id, input logic [7:0] enable, input logic [63:0] element,
                        input bit last);
        op_valid = 1'b1;
        op_ctx = context_id;
        op_lane_en = enable;
        op_data = {8{element}};
        op_last = last;
        @(posedge clk);
        while (op_ready !== 1'b1)
            @(posedge clk);
        @(negedge clk);
        op_valid = 1'b0;
        op_last = 1'b0;
    endtask

    task automatic expect_result(input logic [5:0] context_id, input logic [63:0] data, input logic [2:0] flags);
        expected_data.push_back(data);
        expected_flags.push_back(flags);
        expected_context.push_back(context_id);
    endtask

    // REGISTER PORT
    task automatic register_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        @(posedge clk);
        while (reg_ack !== 1'b1)
            @(posedge clk);
        read_data = reg_rdata;
        @(negedge clk);
        reg_req = 1'b0;
        reg_write = 1'b0;
    endtask

    task automatic register_expect(input logic [5:0] address, input logic [31:0] expected);
        logic [31:0] value;
        register_access(1'b0, address, 32'h0, value);
        if (value !== expected)
            fail($sformatf("register %0h reads %h, expected %h", address, value, expected));
    endtask

    // TAP
    task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
        #(TCK_HALF_NS / 2.0);
        tap_tms = tms;
        tap_tdi = tdi;
        #(TCK_HALF_NS / 2.0);
        tdo = tap_tdo;
        tck = 1'b1;
        #(TCK_HALF_NS);
        tck = 1'b0;
    endtask

    task automatic tap_step(input logic tms);
        logic ignored;
        tck_cycle(tms, 1'b0, ignored);
    endtask

    task automatic tap_idcode();
        logic [31:0] captured;
        logic        data_out;
        repeat (5) tap_step(1'b1);
        tap_step(1'b0);
        tap_enabled = 1'b1;
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b0);
        // Icarus 13 writes a task output meant for a variable bit-select of an automatic variable to the
        // wrong bit, so each bit goes through data_out
        for (int index = 0; index < 32; index++) begin
            tck_cycle(index == 31, 1'b0, data_out);
            captured[index] = data_out;
        end
        tap_step(1'b1);
        tap_step(1'b0);
        if (captured !== IDCODE_VALUE)
            fail($sformatf("IDCODE reads %h", captured));
        tap_done = 1'b1;
    endtask

    // MAIN
    initial begin
        logic [31:0] ignored;
        if (!$value$plusargs("reset_cycles=%d", reset_cycles))
            reset_cycles = RESET_CYCLES;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        cycle = 0;
        unknowns = 0;
        errors = 0;
        results = 0;
        checking = 1'b0;
        tap_enabled = 1'b0;
        tap_done = 1'b0;

        rst_n = reset_cycles > 0 ? 1'b0 : 1'b1;
        op_valid = 1'b0;
        op_data = '0;
        op_lane_en = 8'h00;
        op_ctx = 6'd0;
        op_last = 1'b0;
        res_ready = 1'b1;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 6'd0;
        reg_wdata = 32'h0;
        tck = 1'b0;
        tap_tms = 1'b1;
        tap_tdi = 1'b0;
        scan_in = 24'h0;
        scan_en = 1'b0;
        test_mode = 1'b0;

        // The start toggle has no reset, so it gets a random value as a tester would find it. The low bits
        // of the first $random draw barely depend on the seed, so bit 16 is taken.
        draw = $random(seed);
        start_value = draw[16];
        force dut.u_tap.start_toggle = start_value;
        #0.001;
        release dut.u_tap.start_toggle;
        $display("start toggle deposited as %0d, rst_n low for %0d cycles", start_value, reset_cycles);

        fork
            begin
                repeat (WATCHDOG_CYCLES) @(posedge clk);
                $display("FOUR-STATE FAIL watchdog after %0d cycles, %0d unknown outputs, %0d errors", WATCHDOG_CYCLES,
                         unknowns, errors);
                $finish;
            end
        join_none

        // RESET
        repeat (reset_cycles) @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        checking = 1'b1;

        // IDLE, WITH THE TAP RESET AND READ ALONGSIDE
        fork
            tap_idcode();
        join_none
        repeat (IDLE_CYCLES) @(negedge clk);

        // OPERATIONS
        register_expect(6'h00, ID_VALUE);
        register_access(1'b1, 6'h01, 32'h0, ignored);
        register_expect(6'h01, 32'h0);

        expect_result(6'd1, 64'h4008_0000_0000_0000, 3'b000);
        beat(6'd1, 8'h01, ONE, 1'b0);
        beat(6'd1, 8'h01, TWO, 1'b1);
        expect_result(6'd2, 64'hC010_0000_0000_0000, 3'b000);
        beat(6'd2, 8'hFF, MINUS_HALF, 1'b1);
        expect_result(6'd3, THREE_HALVES, 3'b001);
        beat(6'd3, 8'h01, HUGE, 1'b0);
        beat(6'd3, 8'h01, HUGE | 64'h8000_0000_0000_0000, 1'b0);
        beat(6'd3, 8'h01, THREE_HALVES, 1'b0);
        beat(6'd3, 8'h01, TINY, 1'b1);

        // Three contexts on two sets, so context 4 is parked and restored
        expect_result(6'd4, 64'h4028_0000_0000_0000, 3'b000);
        expect_result(6'd5, 64'h4030_0000_0000_0000, 3'b000);
        expect_result(6'd6, 64'h4032_0000_0000_0000, 3'b000);
        beat(6'd4, 8'hFF, ONE, 1'b0);
        beat(6'd5, 8'hFF, ONE, 1'b0);
        beat(6'd6, 8'hFF, TWO, 1'b0);
        beat(6'd4, 8'h0F, ONE, 1'b1);
        beat(6'd5, 8'hFF, ONE, 1'b1);
        beat(6'd6, 8'h01, TWO, 1'b1);

        while (expected_data.size() > 0 && cycle < WATCHDOG_CYCLES - 1000)
            @(negedge clk);
        if (expected_data.size() > 0)
            fail($sformatf("%0d results missing", expected_data.size()));
        register_expect(6'h02, 32'h0);
        wait (tap_done);
        repeat (IDLE_CYCLES) @(negedge clk);

        $display("%0d results, %0d cycles checked, %0d unknown outputs, %0d errors", results, cycle, unknowns,
                 errors);
        if (unknowns == 0 && errors == 0)
            $display("FOUR-STATE PASS");
        else
            $display("FOUR-STATE FAIL");
        $finish;
    end

endmodule
