`timescale 1ns/1ps

module elorn_esu_gate_tb;

    // TAP AND BIST
    localparam logic [31:0] IDCODE_VALUE = 32'h1E5A_0001;
    localparam logic [31:0] BIST_KEY = 32'hB15C_5A3C;
    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
    localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
    localparam int MACROS = 12;
    localparam int BIST_OPERATIONS = 5120;
    localparam int RESET_CYCLES = 8;
    localparam int READY_AFTER_RESET = 12;  // the specification's bound after rst_n rises
    localparam int START_TO_STALL = 400;    // from Update-DR to op_ready low, in clk cycles
    localparam int BIST_TIMEOUT = 20000;
    localparam real TCK_HALF_NS = 10.0;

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

    string test_name;
    int    seed;
    real   period_ns;
    real   high_ns;
    int    errors;
    logic [31:0] good_signature [0:0];

    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0t ps: %s", $time, message);
    endtask

    // CLOCK
    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.943;
        high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        forever begin
            #(period_ns - high_ns);
            clk = 1'b1;
            #(high_ns);
            clk = 1'b0;
        end
    end

    // READY WATCH
    // The run starts at the falling edge of TCK in Update-DR, inside tap_dr, so the stall is
    // counted from op_ready's own fall
    int   cycle = 0;
    int   ready_fell = 0;
    logic ready_before = 1'b0;

    always @(negedge clk) begin
        cycle++;
        if (ready_before === 1'b1 && op_ready === 1'b0)
            ready_fell = cycle;
        ready_before = op_ready;
    end

    // INPUTS
    task automatic idle_inputs();
        op_valid = 1'b0;
        op_data = '0;
        op_lane_en = 8'h00;
        op_ctx = 6'd0;
        op_last = 1'b0;
        res_ready = 1'b1;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 6'd0;
        reg_wdata = 32'd0;
        tck = 1'b0;
        tap_tms = 1'b1;
        tap_tdi = 1'b0;
        scan_in = 24'd0;
    endtask

    task automatic random_inputs();
        for (int word = 0; word < 16; word++)
            op_data[32 * word +: 32] = $urandom;
        op_valid = 1'($urandom);
        op_lane_en = 8'($urandom);
        op_ctx = 6'($urandom);
        op_last = 1'($urandom);
        res_ready = 1'($urandom);
        reg_req = 1'($urandom);
        reg_write = 1'($urandom);
        reg_addr = 6'($urandom);
        reg_wdata = $urandom;
        tap_tms = 1'($urandom);
        tap_tdi = 1'($urandom);
        rst_n = 1'($urandom);
    endtask

    // SCAN FLUSH
    // scan_in moves just after the falling edge and scan_out is sampled before the next rising
    // edge, so a chain of N flops shows each bit N lines later, the falling-edge flop included.
    // The functional inputs and rst_n toggle at random to show that they never reach a chain.
    task automatic test_scan();
        int    cycles;
        string trace_name;
        int    trace;
        if (!$value$plusargs("scan_cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
            fail("+scan_cycles and +trace are required");
            return;
        end
        trace = $fopen(trace_name, "w");
        if (trace == 0) begin
            fail({"cannot write ", trace_name});
            return;
        end
        test_mode = 1'b1;
        scan_en = 1'b1;
        for (int line = 0; line < cycles; line++) begin
            @(negedge clk);
            #(period_ns * 0.1);
            scan_in = $urandom;
            random_inputs();
            #(period_ns * 0.3);
            $fwrite(trace, "%06h %06h\n", scan_in, scan_out);
        end
        $fclose(trace);
        $display("%0d shift cycles written to %s", cycles, trace_name);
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

    task automatic tap_reset();
        repeat (5) tap_step(1'b1);
        tap_step(1'b0);
    endtask

    task automatic tap_ir(input logic [3:0] instruction);
        logic [3:0] captured;
        tap_step(1'b1);
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b0);
        for (int bit_index = 0; bit_index < 4; bit_index++)
            tck_cycle(bit_index == 3, instruction[bit_index], captured[bit_index]);
        tap_step(1'b1);
        tap_step(1'b0);
        if (captured !== 4'b0001)
            fail($sformatf("IR captured %04b, expected 0001", captured));
    endtask

    // From Run-Test/Idle through Shift-DR and Update-DR back to Run-Test/Idle
    task automatic tap_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
        captured = '0;
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b0);
        for (int bit_index = 0; bit_index < length; bit_index++)
            tck_cycle(bit_index == length - 1, data[bit_index], captured[bit_index]);
        tap_step(1'b1);
        tap_step(1'b0);
    endtask

    task automatic read_macro(input int macro, output logic [47:0] status);
        logic [63:0] captured;
        tap_ir(IR_BIST_CTRL);
        tap_dr(36, {28'h0, 4'(macro), 32'h0}, captured);
        if (captured[31:0] !== 32'h0)
            fail($sformatf("BIST_CTRL captured key field %08h before reading macro %0d", captured[31:0], macro));
        tap_ir(IR_BIST_STATUS);
        tap_dr(48, 64'h0, captured);
        status = captured[47:0];
    endtask

    // BIST
    // +expect_fault=MACRO,ADDRESS,BIT (hex address) names the cell that the run's +sram_fault
    // makes stuck. Every other macro must pass with the good signature.
    task automatic test_bist();
        string       fault_text;
        int          fault_macro;
        int          fault_address;
        int          fault_bit;
        logic [63:0] captured;
        logic [47:0] status;
        int          waited;
        int          stalled;
        bit          expected_fail;
        bit          good;

        fault_macro = -1;
        fault_address = 0;
        fault_bit = 0;
        if ($value$plusargs("expect_fault=%s", fault_text)) begin
            if ($sscanf(fault_text, "%d,%h,%d", fault_macro, fault_address, fault_bit) != 3 ||
                fault_macro < 0 || fault_macro >= MACROS) begin
                fail({"+expect_fault=", fault_text, " is not MACRO,ADDRESS,BIT"});
                return;
            end
        end

        // reset and the first handshake
        test_mode = 1'b0;
        scan_en = 1'b0;
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        waited = 0;
        while (!op_ready && waited <= READY_AFTER_RESET) begin
            @(negedge clk);
            waited++;
        end
        if (!op_ready)
            fail($sformatf("op_ready still low %0d cycles after rst_n", waited));

        tap_reset();
        tap_dr(32, 64'h0, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE reads %08h, expected %08h", captured[31:0], IDCODE_VALUE));

        // start, then the stall on op_ready for the whole run
        tap_ir(IR_BIST_CTRL);
        tap_dr(36, {28'h0, 4'(fault_macro < 0 ? 0 : fault_macro), BIST_KEY}, captured);
        @(negedge clk);
        waited = 0;
        while (op_ready && waited < START_TO_STALL) begin
            @(negedge clk);
            waited++;
        end
        if (op_ready) begin
            fail("op_ready never fell after the BIST start");
            return;
        end
        stalled = 0;
        while (!op_ready && stalled < BIST_TIMEOUT) begin
            @(negedge clk);
            stalled++;
        end
        if (!op_ready) begin
            fail($sformatf("BIST not done after %0d cycles", stalled));
            return;
        end
        stalled = cycle - ready_fell;
        if (stalled < BIST_OPERATIONS)
            fail($sformatf("op_ready low for only %0d cycles during BIST", stalled));
        $display("op_ready low for %0d cycles during BIST", stalled);

        // status of every macro
        for (int macro = 0; macro < MACROS; macro++) begin
            read_macro(macro, status);
            expected_fail = macro == fault_macro;
            if (expected_fail)
                good = status[47] === 1'b1 && status[46] === 1'b1 && status[39:32] === 8'(fault_address) &&
                       status[45:40] === 6'(fault_bit) && status[31:0] !== good_signature[0];
            else
                good = status[47] === 1'b1 && status[46] === 1'b0 && status[45:32] === 14'h0 &&
                       status[31:0] === good_signature[0];
            $display("macro %2d (bank %0d SRAM %0d): done %b fail %b address %02h bit %2d signature %08h  %s",
                     macro, macro / 2, macro % 2, status[47], status[46], status[39:32], status[45:40],
                     status[31:0], good ? "as expected" : "WRONG");
            if (!good) begin
                if (expected_fail)
                    fail($sformatf("macro %0d should fail at address %02h bit %0d with a bad signature",
                                   macro, fault_address, fault_bit));
                else
                    fail($sformatf("macro %0d should pass with signature %08h", macro, good_signature[0]));
            end
        end
    endtask

    // MAIN
    initial begin
        int watchdog_us;
        errors = 0;
        rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        idle_inputs();
        $readmemh("tb/vectors/bist.hex", good_signature);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "bist";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        if (!$value$plusargs("watchdog_us=%d", watchdog_us))
            watchdog_us = 200;
        fork
            begin
                #(watchdog_us * 1000.0);
                $display("GATE FAIL watchdog after %0d us in test %s", watchdog_us, test_name);
                $finish;
            end
        join_none

        repeat (2) @(negedge clk);
        case (test_name)
            "scan":  test_scan();
            "bist":  test_bist();
            default: fail({"unknown test ", test_name});
        endcase

        if (errors == 0)
            $display("GATE PASS");
        else
            $display("GATE FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
