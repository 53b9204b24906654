`timescale 1ns/1ps

module elorn_esu_tb;

    // RECORD LAYOUT
    localparam int BEAT_BITS = 552;
    localparam int RESULT_BITS = 80;
    localparam int LANE_ENABLE = 512;
    localparam int CONTEXT = 520;
    localparam int LAST = 526;
    localparam int MODE = 527;
    localparam int SYNC = 529;
    localparam int TWO_CYCLES = 530;
    localparam int FIRST = 531;
    localparam int WINDOW = 532;
    localparam int GAP = 536;
    localparam int ACTION = 544;
    localparam int RESULT_FLAGS = 64;
    localparam int RESULT_CONTEXT = 67;
    localparam int RESULT_END = 73;
    localparam int RESULT_TIMED = 74;
    localparam int RESULT_ALTERNATE = 75;

    localparam int ACTION_BEAT = 0;
    localparam int ACTION_END = 1;
    localparam int ACTION_RESET = 2;
    localparam int ACTION_TAP_RESET = 3;
    localparam int ACTION_BOTH_RESET = 4;
    localparam int ACTION_NOTIFY = 5;
    localparam int ACTION_HOLD = 6;

    localparam int MAX_BEATS = 8192;
    localparam int MAX_RESULTS = 1024;
    localparam int WINDOWS = 8;

    // TIMING RULES
    localparam int FRONT_LATENCY = 8;       // op_ handshake in cycle 0, deposit executes in cycle 8
    localparam int RELEASE_TO_DEPOSIT = 6;  // result taken at res_ to the earliest deposit of a held last beat
    localparam int SET_RECYCLE = 87;        // last deposit of a vector to the first deposit that can reuse its set
    localparam int PLANNED_SETS = 2;
    localparam int LATENCY_LIMIT = 96;
    localparam int RESET_CYCLES = 8;
    localparam int RESET_PIPELINE = 2;      // rst_n is registered twice before the logic sees it
    localparam int READY_AFTER_RESET = 12;  // bound on op_ready rising after rst_n rises
    localparam int BIST_OPERATIONS = 5120;
    localparam int UPDATE_TO_START = 5;     // falling TCK edge in Update-DR to op_ready low, TCK stopped
    localparam real TCK_HALF_NS = 10.0;

    // REGISTERS AND TAP
    localparam logic [5:0] ADDRESS_ID = 6'h00;
    localparam logic [5:0] ADDRESS_CTRL = 6'h01;
    localparam logic [5:0] ADDRESS_STATUS = 6'h02;
    localparam logic [31:0] ID_VALUE = 32'h4553_5501;
    localparam logic [31:0] IDCODE_VALUE = 32'h1E5A_0001;
    localparam logic [31:0] BIST_KEY = 32'hB15C_5A3C;
    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
    localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BYPASS = 4'b1111;
    localparam int MACROS = 12;
    localparam int MAX_FAULTS = 16;
    localparam logic [63:0] CHECKERBOARD = 64'h5555_5555_5555_5555;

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
    logic [BEAT_BITS-1:0]   beat_memory [0:MAX_BEATS-1];
    logic [RESULT_BITS-1:0] result_memory [0:MAX_RESULTS-1];
    logic [31:0]            signature_memory [0:0];
    longint accept_cycle [0:MAX_BEATS-1];
    longint deposit_bound [0:MAX_RESULTS-1];
    longint last_accept [0:MAX_RESULTS-1];
    longint leave_cycle [0:MAX_RESULTS-1];

    string  test_name;
    int     seed;
    real    period_ns;
    real    high_ns;
    real    low_ns;
    longint cycle;
    int     errors;
    bit     judging;

    int     beats_accepted;
    int     issued_results;
    int     result_index;
    int     results_before;     // results checked in earlier streams of this run
    bit     driver_done;
    int     notify_count;
    int     release_count;
    int     hold_count;
    logic [1:0] ctrl_mode;
    bit     reg_busy;
    bit     tap_busy;
    int     pressure;
    int     pressure_burst;
    bit     latency_checks;

    bit     reset_guard;
    bit     flush_request;
    int     flush_to;
    bit     ready_armed;
    bit     ready_check;
    longint ready_deadline;
    longint ready_low_since;
    longint last_ready_low;
    bit     valid_pending;
    longint valid_first;
    bit     held;
    bit     ack_before;
    bit     verbose;
    int     max_errors;
    logic [72:0] held_value;

    int     predict_beat;
    int     predict_result;
    int     phase_first_result;
    longint predict_chain;
    int     latency_count;
    int     latency_max;
    int     latency_min;

    longint window_first [0:WINDOWS-1];
    longint window_last [0:WINDOWS-1];
    longint window_elements [0:WINDOWS-1];
    longint window_last_elements [0:WINDOWS-1];

    // REPORTING
    task automatic fail(input string message);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, message);
        if (errors >= max_errors) begin
            $display("BENCH FAIL (%0d errors, stopped)", errors);
            $finish;
        end
    endtask

    function automatic int lanes_of(input logic [7:0] enable);
        int count;
        count = 0;
        for (int lane = 0; lane < 8; lane++)
            count += int'(enable[lane]);
        return count;
    endfunction

    // CLOCK
    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.943;
        high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        low_ns = period_ns - high_ns;
        forever begin
            #(low_ns);
            clk = 1'b1;
            #(high_ns);
            clk = 1'b0;
        end
    end

    // RESULT PRESSURE
    always @(negedge clk) begin
        if (pressure == 0) begin
            res_ready = 1'b1;
        end else if (pressure_burst > 0) begin
            pressure_burst--;
        end else if ($urandom_range(99) < pressure) begin
            res_ready = !res_ready;
            pressure_burst = (res_ready || $urandom_range(3) != 0) ? $urandom_range(6) : $urandom_range(150);
        end
    end

    // MONITOR
    function automatic bit result_matches(input logic [RESULT_BITS-1:0] expected);
        return res_data == expected[63:0] && res_flags == expected[RESULT_FLAGS +: 3] &&
               res_ctx == expected[RESULT_CONTEXT +: 6];
    endfunction

    // The ports don't show a deposit, so each beat's deposit cycle is bounded from below by the
    // specification's rules (front latency, beats in order, set reuse, held last beats). The latency
    // counted from that bound is never less than the real one.
    task automatic predict_until(input int target);
        logic [BEAT_BITS-1:0] record;
        longint deposit;
        int action;
        while (predict_result <= target) begin
            if (predict_beat >= beats_accepted) begin
                fail($sformatf("result %0d left before its last beat was accepted", target));
                return;
            end
            record = beat_memory[predict_beat];
            action = int'(record[ACTION +: 4]);
            if (action == ACTION_RESET || action == ACTION_BOTH_RESET) begin
                predict_result = int'(record[47:16]);
                phase_first_result = predict_result;
                predict_chain = 0;
            end else if (action == ACTION_BEAT) begin
                deposit = accept_cycle[predict_beat] + FRONT_LATENCY;
                if (predict_chain > deposit)
                    deposit = predict_chain;
                if (record[FIRST] && predict_result - PLANNED_SETS >= phase_first_result &&
                    deposit_bound[predict_result - PLANNED_SETS] + SET_RECYCLE > deposit)
                    deposit = deposit_bound[predict_result - PLANNED_SETS] + SET_RECYCLE;
                if (record[LAST] && predict_result - 2 >= phase_first_result &&
                    leave_cycle[predict_result - 2] + RELEASE_TO_DEPOSIT > deposit)
                    deposit = leave_cycle[predict_result - 2] + RELEASE_TO_DEPOSIT;
                predict_chain = deposit + (record[TWO_CYCLES] ? 2 : 1);
                if (record[LAST]) begin
                    deposit_bound[predict_result] = deposit + (record[TWO_CYCLES] ? 1 : 0);
                    last_accept[predict_result] = accept_cycle[predict_beat];
                    predict_result += result_memory[predict_result][RESULT_ALTERNATE] ? 2 : 1;
                end
            end
            predict_beat++;
        end
    endtask

    task automatic take_result();
        logic [RESULT_BITS-1:0] expected;
        logic [RESULT_BITS-1:0] other;
        bit matched;
        int step;
        int latency;
        expected = result_memory[result_index];
        if (expected[RESULT_END]) begin
            fail($sformatf("unexpected result %016h flags %03b context %0d", res_data, res_flags, res_ctx));
            return;
        end
        matched = result_matches(expected);
        step = 1;
        if (expected[RESULT_ALTERNATE]) begin
            other = result_memory[result_index + 1];
            matched = matched || result_matches(other);
            step = 2;
        end
        if (!matched)
            fail($sformatf("result %0d: got %016h flags %03b context %0d, expected %016h flags %03b context %0d",
                           result_index, res_data, res_flags, res_ctx, expected[63:0],
                           expected[RESULT_FLAGS +: 3], expected[RESULT_CONTEXT +: 6]));
        leave_cycle[result_index] = cycle;
        if (step == 2)
            leave_cycle[result_index + 1] = cycle;
        predict_until(result_index);
        if (expected[RESULT_TIMED] && latency_checks && last_ready_low < last_accept[result_index]) begin
            latency = int'(valid_first - deposit_bound[result_index]);
            if (verbose)
                $display("result %0d: last beat accepted in cycle %0d, deposit from cycle %0d, res_valid in cycle %0d",
                         result_index, last_accept[result_index], deposit_bound[result_index], valid_first);
            latency_count++;
            if (latency > latency_max)
                latency_max = latency;
            if (latency < latency_min)
                latency_min = latency;
            if (latency > LATENCY_LIMIT)
                fail($sformatf("result %0d: %0d cycles from the last deposit to res_valid (limit %0d)",
                               result_index, latency, LATENCY_LIMIT));
        end
        result_index += step;
    endtask

    always @(posedge clk) begin
        if (reset_guard) begin
            if (op_ready)
                fail("op_ready high while in reset");
            if (res_valid)
                fail("res_valid high while in reset");
            if (reg_ack)
                fail("reg_ack high while in reset");
        end
        if (ready_armed && op_ready) begin
            ready_armed = 1'b0;
        end else if (ready_armed && cycle > ready_deadline) begin
            ready_armed = 1'b0;
            fail("op_ready did not rise after reset");
        end
        if (!op_ready)
            ready_low_since = ready_low_since < 0 ? cycle : ready_low_since;
        else
            ready_low_since = -1;

        if (flush_request) begin
            flush_request = 1'b0;
            result_index = flush_to;
            valid_pending = 1'b0;
            held = 1'b0;
        end

        if (judging && rst_n && !reset_guard) begin
            if (reg_ack && !reg_req)
                fail("reg_ack without a request");
            if (reg_ack && ack_before)
                fail("reg_ack high in two cycles in a row");
            if (held && !res_valid)
                fail("res_valid dropped before res_ready");
            if (held && res_valid && {res_ctx, res_flags, res_data} != held_value)
                fail("result changed while waiting for res_ready");
        end
        if (!res_ready)
            last_ready_low = cycle;
        if (res_valid && judging && !reset_guard) begin
            if (!valid_pending) begin
                valid_pending = 1'b1;
                valid_first = cycle;
            end
            if (res_ready) begin
                take_result();
                valid_pending = 1'b0;
            end
        end
        ack_before = reg_ack && judging && rst_n && !reset_guard;
        held = res_valid && !res_ready && judging;
        held_value = {res_ctx, res_flags, res_data};
        cycle++;
    end

    // RESET
    task automatic reset_pulse(input int length);
        rst_n = 1'b0;
        for (int count = 0; count < length; count++) begin
            if (count == RESET_PIPELINE + 1)
                reset_guard = 1'b1;
            @(negedge clk);
        end
        rst_n = 1'b1;
        ctrl_mode = 2'd0;
        ready_armed = ready_check;
        ready_deadline = cycle + READY_AFTER_RESET;
        repeat (RESET_PIPELINE + 1) @(negedge clk);
        reset_guard = 1'b0;
    endtask

    task automatic idle_inputs();
        op_valid = 1'b0;
        op_last = 1'b0;
        op_lane_en = 8'h00;
        op_ctx = 6'd0;
        op_data = '0;
    endtask

    // REGISTER PORT
    // Called at a negedge with now set, the request goes out in that cycle. The request is held through
    // the ack cycle, as a master clocked on clk would hold it, and the task returns in the cycle after.
    task automatic register_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, input bit now = 1'b0);
        int waited;
        if (!now)
            @(negedge clk);
        while (reg_busy)
            @(negedge clk);
        reg_busy = 1'b1;
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        waited = 0;
        do begin
            @(negedge clk);
            waited++;
            if (waited > 20000) begin
                fail($sformatf("no reg_ack for address %0h", address));
                break;
            end
        end while (!reg_ack);
        read_data = reg_rdata;
        if (write && address == ADDRESS_CTRL)
            ctrl_mode = data[1:0];
        @(negedge clk);
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_busy = 1'b0;
    endtask

    task automatic register_write(input logic [5:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        register_access(1'b1, address, data, ignored);
    endtask

    task automatic register_expect(input logic [5:0] address, input logic [31:0] expected, input bit now = 1'b0);
        logic [31:0] value;
        register_access(1'b0, address, 32'h0, value, now);
        if (value !== expected)
            fail($sformatf("register %0h reads %08h, expected %08h", address, value, expected));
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

    // From Run-Test/Idle through Shift-DR. With pause set it stops in Pause-DR, else it updates and idles.
    task automatic tap_dr(input int length, input logic [63:0] data, output logic [63:0] captured, input bit pause);
        captured = '0;
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b0);
        for (int bit_index = 0; bit_index < length; bit_index++)
            tck_cycle(bit_index == length - 1, data[bit_index], captured[bit_index]);
        if (pause) begin
            tap_step(1'b0);
        end else begin
            tap_step(1'b1);
            tap_step(1'b0);
        end
    endtask

    task automatic tap_resume_update();
        tap_step(1'b1);
        tap_step(1'b1);
        tap_step(1'b0);
    endtask

    task automatic tap_lock();
        while (tap_busy)
            #(TCK_HALF_NS);
        tap_busy = 1'b1;
    endtask

    task automatic tap_reset_and_check();
        logic [63:0] captured;
        tap_lock();
        tap_reset();
        tap_dr(32, 64'h0, captured, 1'b0);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE after a TMS reset reads %08h", captured[31:0]));
        tap_busy = 1'b0;
    endtask

    // IDCODE through both pause states, with a pause in the middle of each shift
    task automatic tap_walk();
        logic [63:0] captured;
        logic [3:0] instruction;
        tap_step(1'b1);
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b0);
        tap_step(1'b1);
        tap_step(1'b0);
        for (int bit_index = 0; bit_index < 4; bit_index++)
            tck_cycle(bit_index == 3, IR_IDCODE[bit_index], instruction[bit_index]);
        tap_step(1'b0);
        tap_step(1'b1);
        tap_step(1'b1);
        tap_step(1'b0);
        if (instruction !== 4'b0001)
            fail($sformatf("IR shifted out %04b after a pause, expected 0001", instruction));
        captured = '0;
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b0);
        for (int bit_index = 0; bit_index < 16; bit_index++)
            tck_cycle(bit_index == 15, 1'b0, captured[bit_index]);
        tap_step(1'b0);
        tap_step(1'b1);
        tap_step(1'b0);
        for (int bit_index = 16; bit_index < 32; bit_index++)
            tck_cycle(bit_index == 31, 1'b0, captured[bit_index]);
        tap_step(1'b1);
        tap_step(1'b0);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE reads %08h through the pause states", captured[31:0]));
    endtask

    task automatic select_macro(input int macro);
        logic [63:0] captured;
        tap_ir(IR_BIST_CTRL);
        tap_dr(36, {28'h0, 4'(macro), 32'h0}, captured, 1'b0);
        if (captured[31:0] !== 32'h0)
            fail($sformatf("BIST_CTRL captured key field %08h", captured[31:0]));
    endtask

    task automatic read_status(output logic [47:0] status);
        logic [63:0] captured;
        tap_ir(IR_BIST_STATUS);
        tap_dr(48, 64'h0, captured, 1'b0);
        status = captured[47:0];
    endtask

    task automatic check_macro(input int macro);
        logic [47:0] status;
        select_macro(macro);
        read_status(status);
        if (status[47] !== 1'b1 || status[46] !== 1'b0 || status[45:32] !== 14'h0 ||
            status[31:0] !== signature_memory[0])
            fail($sformatf("macro %0d: done %b fail %b address %0d bit %0d signature %08h, expected %08h",
                           macro, status[47], status[46], status[39:32], status[45:40], status[31:0],
                           signature_memory[0]));
    endtask

    // BEAT DRIVER
    task automatic present_beat(input int index, input logic [BEAT_BITS-1:0] record);
        int window;
        if (record[SYNC]) begin
            if (verbose)
                $display("beat %0d waits for result %0d, at %0d", index, issued_results, result_index);
            op_valid = 1'b0;
            while (result_index < issued_results)
                @(negedge clk);
        end
        repeat (int'(record[GAP +: 8])) begin
            op_valid = 1'b0;
            @(negedge clk);
        end
        if (record[LAST] && record[MODE +: 2] != ctrl_mode) begin
            op_valid = 1'b0;
            register_write(ADDRESS_CTRL, {30'h0, record[MODE +: 2]});
        end
        op_valid = 1'b1;
        op_data = record[511:0];
        op_lane_en = record[LANE_ENABLE +: 8];
        op_ctx = record[CONTEXT +: 6];
        op_last = record[LAST];
        while (!op_ready)
            @(negedge clk);
        accept_cycle[index] = cycle;
        beats_accepted = index + 1;
        if (record[LAST])
            issued_results += result_memory[issued_results][RESULT_ALTERNATE] ? 2 : 1;
        window = int'(record[WINDOW +: 4]);
        if (window != 0) begin
            if (window_first[window] < 0)
                window_first[window] = cycle;
            window_last[window] = cycle;
            window_elements[window] += lanes_of(record[LANE_ENABLE +: 8]);
            window_last_elements[window] = lanes_of(record[LANE_ENABLE +: 8]);
        end
        @(negedge clk);
        op_valid = 1'b0;
    endtask

    // With access set the next beat and a register read wait for the first cycle after rst_n, else they are
    // offered while the logic is still in reset
    task automatic reset_in_traffic(input int length, input int resume, input bit access, input bit tap);
        op_valid = 1'b0;
        if (tap)
            fork
                tap_reset_and_check();
            join_none
        fork
            reset_pulse(length);
        join_none
        repeat (RESET_PIPELINE + 1) @(negedge clk);
        flush_to = resume;
        flush_request = 1'b1;
        issued_results = resume;
        if (access) begin
            wait (rst_n);
        end
        fork
            register_expect(ADDRESS_ID, ID_VALUE, 1'b1);
        join_none
    endtask

    task automatic drive_stream();
        logic [BEAT_BITS-1:0] record;
        int index;
        int action;
        index = 0;
        forever begin
            record = beat_memory[index];
            action = int'(record[ACTION +: 4]);
            if (action == ACTION_END)
                break;
            case (action)
                ACTION_RESET, ACTION_BOTH_RESET: begin
                    op_valid = 1'b0;
                    repeat (int'(record[GAP +: 8])) @(negedge clk);
                    reset_in_traffic(int'(record[7:0]), int'(record[47:16]), record[48], action == ACTION_BOTH_RESET);
                end
                ACTION_TAP_RESET:
                    fork
                        tap_reset_and_check();
                    join_none
                ACTION_NOTIFY:
                    notify_count++;
                ACTION_HOLD: begin
                    op_valid = 1'b0;
                    while (release_count <= hold_count)
                        @(negedge clk);
                    hold_count++;
                end
                default:
                    present_beat(index, record);
            endcase
            beats_accepted = index + 1;
            index++;
        end
        op_valid = 1'b0;
        driver_done = 1'b1;
    endtask

    task automatic load(input string name);
        $readmemh({"tb/vectors/", name, ".beats.hex"}, beat_memory);
        $readmemh({"tb/vectors/", name, ".results.hex"}, result_memory);
        results_before += result_index;
        result_index = 0;
        issued_results = 0;
        predict_beat = 0;
        predict_result = 0;
        phase_first_result = 0;
        predict_chain = 0;
        beats_accepted = 0;
        driver_done = 1'b0;
    endtask

    task automatic run_stream(input string name);
        load(name);
        fork
            drive_stream();
        join_none
    endtask

    task automatic finish_stream(input int limit);
        int waited;
        wait (driver_done);
        waited = 0;
        while (!result_memory[result_index][RESULT_END] && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        if (!result_memory[result_index][RESULT_END])
            fail($sformatf("%0d results received, more expected", result_index));
        repeat (200) @(negedge clk);
    endtask

    function automatic longint window_rate(input int window);
        if (window_first[window] < 0 || window_last[window] <= window_first[window])
            return 0;
        return (window_elements[window] - window_last_elements[window]) * 100 /
               (window_last[window] - window_first[window]);
    endfunction

    // TESTS
    task automatic test_workload();
        longint spread;
        longint segment;
        run_stream("workload");
        finish_stream(2000);
        spread = window_rate(1);
        segment = window_rate(2);
        $display("FIGURE spread_elements_per_100_cycles %0d", spread);
        $display("FIGURE segment_elements_per_100_cycles %0d", segment);
        $display("FIGURE random_elements_per_100_cycles %0d", window_rate(3));
        $display("FIGURE result_latency_cycles %0d", latency_max);
        if (spread < 800)
            fail($sformatf("spread data ran at %0d elements per 100 cycles", spread));
        if (segment < 400)
            fail($sformatf("one-segment data ran at %0d elements per 100 cycles", segment));
        if (latency_count == 0)
            fail("no result latency was measured");
    endtask

    task automatic test_stream(input string name, input int limit);
        run_stream(name);
        finish_stream(limit);
    endtask

    task automatic test_contexts();
        longint spread;
        longint segment;
        run_stream("contexts");
        finish_stream(4000);
        spread = window_rate(4) < window_rate(6) ? window_rate(4) : window_rate(6);
        segment = window_rate(5);
        $display("two contexts alternating: %0d elements per 100 cycles ascending, %0d pairable", window_rate(4),
                 window_rate(6));
        $display("FIGURE alternating_spread_elements_per_100_cycles %0d", spread);
        $display("FIGURE alternating_segment_elements_per_100_cycles %0d", segment);
        if (spread < 800)
            fail($sformatf("two contexts alternating on spread data ran at %0d elements per 100 cycles", spread));
        if (segment < 400)
            fail($sformatf("two contexts alternating in one segment ran at %0d elements per 100 cycles", segment));
    endtask

    task automatic test_back_to_back();
        run_stream("backtoback");
        wait (notify_count == 1);
        pressure = 30;
        finish_stream(20000);
        if (latency_count < 30)
            fail($sformatf("only %0d latencies measured", latency_count));
    endtask

    task automatic test_resets();
        logic [63:0] captured;
        run_stream("resets");
        finish_stream(4000);
        tap_lock();
        tap_dr(32, 64'h0, captured, 1'b0);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE reads %08h at the end", captured[31:0]));
        tap_busy = 1'b0;
    endtask

    // One beat of [1.0, 2^-53] on context 3, whose result tells which rounding mode it was given
    task automatic tie_beat(input int index, input logic [1:0] mode);
        logic [BEAT_BITS-1:0] record;
        record = '0;
        record[63:0] = 64'h3FF0_0000_0000_0000;
        record[127:64] = 64'h3CA0_0000_0000_0000;
        record[LANE_ENABLE +: 8] = 8'h03;
        record[CONTEXT +: 6] = 6'd3;
        record[LAST] = 1'b1;
        beat_memory[index] = record;
        result_memory[index] = {6'h0, 1'b0, 6'd3, 3'b001, mode == 2'd3 ? 64'h3FF0_0000_0000_0001 : 64'h3FF0_0000_0000_0000};
        result_memory[index + 1] = {6'h0, 1'b1, 73'h0};
    endtask

    task automatic test_registers();
        logic [31:0] value;
        int index;
        register_expect(ADDRESS_ID, ID_VALUE);
        register_expect(ADDRESS_CTRL, 32'h0);
        register_expect(ADDRESS_STATUS, 32'h0);
        for (int address = 3; address < 64; address++) begin
            register_write(6'(address), 32'hFFFF_FFFF);
            register_expect(6'(address), 32'h0);
        end
        register_write(ADDRESS_ID, 32'h0);
        register_expect(ADDRESS_ID, ID_VALUE);
        register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
        register_expect(ADDRESS_STATUS, 32'h0);
        register_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
        register_expect(ADDRESS_CTRL, 32'h3);
        register_write(ADDRESS_CTRL, 32'h0000_0006);
        register_expect(ADDRESS_CTRL, 32'h2);

        // back-to-back transfers with reg_req held high
        @(negedge clk);
        reg_busy = 1'b1;
        for (int transfer = 0; transfer < 6; transfer++) begin
            reg_req = 1'b1;
            reg_write = transfer % 2 == 0;
            reg_addr = transfer % 2 == 0 ? ADDRESS_CTRL : (transfer == 5 ? ADDRESS_ID : ADDRESS_CTRL);
            reg_wdata = 32'(transfer / 2);
            do @(negedge clk); while (!reg_ack);
            value = reg_rdata;
            @(negedge clk);
            if (transfer == 1 && value !== 32'h0)
                fail($sformatf("CTRL reads %08h after a back-to-back write of 0", value));
            if (transfer == 3 && value !== 32'h1)
                fail($sformatf("CTRL reads %08h after a back-to-back write of 1", value));
            if (transfer == 5 && value !== ID_VALUE)
                fail($sformatf("ID reads %08h in a back-to-back read", value));
        end
        reg_req = 1'b0;
        reg_write = 1'b0;
        ctrl_mode = 2'd2;
        reg_busy = 1'b0;
        register_write(ADDRESS_CTRL, 32'h0);
        repeat (20) @(negedge clk);

        // the mode is taken in the cycle the last beat is accepted
        load("registers");
        for (int trial = 0; trial < 4; trial++) begin
            index = 2 * trial;
            tie_beat(index, trial % 2 == 0 ? 2'd0 : 2'd3);
            tie_beat(index + 1, trial % 2 == 0 ? 2'd3 : 2'd0);
            @(negedge clk);
            reg_busy = 1'b1;
            reg_req = 1'b1;
            reg_write = 1'b1;
            reg_addr = ADDRESS_CTRL;
            reg_wdata = trial % 2 == 0 ? 32'h3 : 32'h0;
            do @(negedge clk); while (!reg_ack);
            if (!op_ready)
                fail("op_ready low while the unit is idle");
            op_valid = 1'b1;
            op_data = beat_memory[index][511:0];
            op_lane_en = beat_memory[index][LANE_ENABLE +: 8];
            op_ctx = 6'd3;
            op_last = 1'b1;
            ctrl_mode = reg_wdata[1:0];
            accept_cycle[index] = cycle;
            beats_accepted = index + 1;
            issued_results++;
            @(negedge clk);
            reg_req = 1'b0;
            reg_write = 1'b0;
            reg_busy = 1'b0;
            while (!op_ready)
                @(negedge clk);
            accept_cycle[index + 1] = cycle;
            beats_accepted = index + 2;
            issued_results++;
            @(negedge clk);
            op_valid = 1'b0;
            wait (result_index == issued_results);
        end
        load("registers");
        fork
            drive_stream();
        join_none
        while (!driver_done) begin
            register_expect(ADDRESS_ID, ID_VALUE);
            register_expect(ADDRESS_STATUS, 32'h0);
        end
        finish_stream(2000);
        repeat (50) @(negedge clk);
    endtask

    task automatic test_tap();
        logic [63:0] captured;
        logic [47:0] status;
        logic [31:0] value;
        longint started;
        longint acked;
        longint low_start;
        tap_lock();
        tap_reset();
        tap_dr(32, 64'h0, captured, 1'b0);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE reads %08h", captured[31:0]));
        tap_ir(IR_BYPASS);
        tap_dr(9, 64'h1A5, captured, 1'b0);
        if (captured[8:0] !== 9'h14A)
            fail($sformatf("BYPASS shifted out %03h for 1a5", captured[8:0]));
        tap_ir(IR_IDCODE);
        tap_dr(32, 64'h0, captured, 1'b0);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE reads %08h after IR load", captured[31:0]));
        tap_ir(IR_BYPASS);
        tap_walk();
        tap_ir(IR_BIST_STATUS);
        tap_dr(48, 64'h0, captured, 1'b0);
        if (captured[47:0] !== 48'h0)
            fail($sformatf("BIST_STATUS reads %012h before any BIST", captured[47:0]));
        select_macro(5);
        tap_ir(IR_BIST_CTRL);
        tap_dr(36, {28'h0, 4'd7, 32'h0}, captured, 1'b0);
        if (captured[35:0] !== {4'd5, 32'h0})
            fail($sformatf("BIST_CTRL captured %09h, expected select 5", captured[35:0]));
        tap_reset();
        tap_ir(IR_BIST_CTRL);
        tap_dr(36, {28'h0, 4'd0, BIST_KEY}, captured, 1'b1);
        if (captured[35:0] !== {4'd0, 32'h0})
            fail($sformatf("BIST_CTRL captured %09h after a TMS reset, expected select 0", captured[35:0]));

        // start in the middle of traffic, with contexts parked
        run_stream("tap");
        wait (notify_count == 1);
        tap_resume_update();
        started = cycle;
        wait (ready_low_since >= 0 && cycle - ready_low_since > 20);
        low_start = ready_low_since;
        tap_reset();
        register_access(1'b0, ADDRESS_STATUS, 32'h0, value);
        acked = cycle;
        wait (op_ready);
        if (cycle - low_start < BIST_OPERATIONS)
            fail($sformatf("op_ready low for only %0d cycles during BIST", cycle - low_start));
        if (acked - started < BIST_OPERATIONS)
            fail($sformatf("reg_ack came %0d cycles after the BIST start", acked - started));
        if (value !== 32'h1)
            fail($sformatf("STATUS reads %08h after BIST with parked contexts", value));
        repeat (20) @(negedge clk);
        for (int macro = 0; macro < MACROS; macro++)
            check_macro(macro);
        tap_busy = 1'b0;
        release_count++;
        finish_stream(4000);
        register_expect(ADDRESS_STATUS, 32'h1);
        register_write(ADDRESS_STATUS, 32'h1);
        register_expect(ADDRESS_STATUS, 32'h0);
    endtask

    // Expect no BIST start: op_ready stays up and the register port answers at once
    task automatic expect_idle(input string where);
        logic [31:0] value;
        longint asked;
        repeat (16) @(negedge clk);
        for (int count = 0; count < 100; count++) begin
            @(negedge clk);
            if (!op_ready) begin
                fail($sformatf("op_ready low %s", where));
                break;
            end
        end
        asked = cycle;
        register_access(1'b0, ADDRESS_ID, 32'h0, value);
        if (cycle - asked > 20)
            fail($sformatf("reg_ack took %0d cycles %s", cycle - asked, where));
    endtask

    // Whether op_ready stays low for a stretch that no reset or stall explains
    task automatic watch_start(input int cycles, output bit running);
        int low;
        running = 1'b0;
        low = 0;
        for (int count = 0; count < cycles; count++) begin
            @(negedge clk);
            low = op_ready ? 0 : low + 1;
            if (low > 16)
                running = 1'b1;
        end
    endtask

    task automatic test_tap_reset();
        logic [63:0] captured;
        logic [63:0] data;
        logic [47:0] status;
        logic ignored;
        int started;
        int request;
        bit running;
        tap_lock();

        // random TAP state with TCK stopped, then rst_n
        for (int step = 0; step < 40; step++)
            tck_cycle(1'($urandom_range(1)), 1'($urandom_range(1)), ignored);
        @(negedge clk);
        reset_pulse(RESET_CYCLES);
        expect_idle("after rst_n from a random TAP state");

        // a TMS reset from Shift-DR of BIST_CTRL with random data
        for (int trial = 0; trial < 4; trial++) begin
            tap_reset();
            tap_ir(IR_BIST_CTRL);
            tap_step(1'b1);
            tap_step(1'b0);
            tap_step(1'b0);
            data = {$urandom, $urandom};
            if (data[31:0] == BIST_KEY)
                data[0] = !data[0];
            for (int bit_index = 0; bit_index < 6 + 10 * trial; bit_index++)
                tck_cycle(1'b0, data[bit_index], ignored);
            repeat (5) tap_step(1'b1);
            expect_idle("after a TMS reset from Shift-DR");
            tap_step(1'b0);
        end
        tap_ir(IR_BIST_STATUS);
        tap_dr(48, 64'h0, captured, 1'b0);
        if (captured[47:0] !== 48'h0)
            fail($sformatf("BIST_STATUS reads %012h though no BIST ran", captured[47:0]));

        // find the cycle in which a start reaches op_ready, then abort that BIST with rst_n
        tap_ir(IR_BIST_CTRL);
        tap_dr(36, {28'h0, 4'd0, BIST_KEY}, captured, 1'b1);
        @(negedge clk);
        started = int'(cycle);
        fork
            tap_resume_update();
        join_none
        while (op_ready && int'(cycle) - started < 400)
            @(negedge clk);
        request = int'(cycle) - started;
        if (request >= 400)
            fail("no BIST start seen from BIST_CTRL");
        repeat (30) @(negedge clk);
        reset_pulse(RESET_CYCLES);
        expect_idle("after rst_n during BIST");

        // rst_n in each cycle of the start's crossing into clk; a start may hold op_ready low straight after
        ready_check = 1'b0;
        for (int offset = -18; offset <= 3; offset++) begin
            tap_dr(36, {28'h0, 4'd0, BIST_KEY}, captured, 1'b1);
            @(negedge clk);
            fork
                tap_resume_update();
                begin
                    repeat (request + offset) @(negedge clk);
                    reset_pulse(RESET_CYCLES);
                end
            join
            watch_start(150, running);
            if (running)
                $display("rst_n %0d cycles from the start reaching op_ready: BIST started", offset);
            else
                $display("rst_n %0d cycles from the start reaching op_ready: BIST not started", offset);
            if (offset <= -18 && !running)
                fail($sformatf("a start after rst_n was lost (offset %0d)", offset));
            if (offset >= 1 && running)
                fail($sformatf("BIST ran after an rst_n that followed its start (offset %0d)", offset));
            if (running) begin
                @(negedge clk);
                reset_pulse(RESET_CYCLES);
            end
            expect_idle($sformatf("after the rst_n at offset %0d", offset));
        end
        ready_check = 1'b1;

        // a whole BIST with nothing parked, then rst_n clears done
        tap_dr(36, {28'h0, 4'd11, BIST_KEY}, captured, 1'b0);
        wait (!op_ready);
        started = int'(ready_low_since);
        wait (op_ready);
        if (int'(cycle) - started < BIST_OPERATIONS)
            fail($sformatf("op_ready low for only %0d cycles during BIST", int'(cycle) - started));
        check_macro(11);
        check_macro(0);
        check_macro(13);
        register_expect(ADDRESS_STATUS, 32'h0);

        // a second BIST straight after the first, with done still high
        tap_ir(IR_BIST_CTRL);
        tap_dr(36, {28'h0, 4'd5, BIST_KEY}, captured, 1'b0);
        wait (!op_ready);
        wait (op_ready);
        check_macro(5);
        @(negedge clk);
        reset_pulse(RESET_CYCLES);
        repeat (20) @(negedge clk);
        read_status(status);
        if (status !== 48'h0)
            fail($sformatf("BIST_STATUS reads %012h after rst_n", status));
        tap_busy = 1'b0;
        test_stream("tapreset", 4000);
    endtask

    // FAULTY CELLS
    // The bench reads the SRAM model's +sram_fault list too, and takes the macro of each entry from
    // the bank and SRAM numbers in its instance pattern (u_bank4*sram1 is macro 9).
    int fault_count;
    int fault_macro [MAX_FAULTS];
    int fault_address [MAX_FAULTS];
    int fault_bit [MAX_FAULTS];
    int fault_value [MAX_FAULTS];

    function automatic int digit_after(input string text, input string key);
        for (int index = 0; index + key.len() < text.len(); index++)
            if (text.substr(index, index + key.len() - 1) == key && text[index + key.len()] >= "0" &&
                text[index + key.len()] <= "9")
                return int'(text[index + key.len()]) - int'("0");
        return -1;
    endfunction

    task automatic add_fault(input string entry);
        string fields [4];
        int field;
        int bank;
        int macro_sram;
        field = 0;
        foreach (fields[index])
            fields[index] = "";
        for (int index = 0; index < entry.len(); index++) begin
            if (entry[index] == ",")
                field++;
            else if (field < 4)
                fields[field] = $sformatf("%s%c", fields[field], entry[index]);
        end
        bank = digit_after(fields[0], "bank");
        macro_sram = digit_after(fields[0], "sram");
        if (field != 3 || bank < 0 || bank > 5 || macro_sram < 0 || macro_sram > 1 ||
            fault_count == MAX_FAULTS) begin
            fail({"cannot read the fault ", entry});
            return;
        end
        fault_macro[fault_count] = 2 * bank + macro_sram;
        void'($sscanf(fields[1], "%h", fault_address[fault_count]));
        void'($sscanf(fields[2], "%d", fault_bit[fault_count]));
        void'($sscanf(fields[3], "%d", fault_value[fault_count]));
        fault_count++;
    endtask

    task automatic read_faults();
        string setting;
        string entry;
        fault_count = 0;
        if (!$value$plusargs("sram_fault=%s", setting))
            return;
        entry = "";
        for (int index = 0; index <= setting.len(); index++) begin
            if (index < setting.len() && setting[index] != ";") begin
                entry = $sformatf("%s%c", entry, setting[index]);
            end else begin
                add_fault(entry);
                entry = "";
            end
        end
    endtask

    // First failing read of a macro in March C- order and the lowest bit that fails in it, or -1
    task automatic first_failure(input int macro, output int address, output int failing_bit);
        logic [63:0] expected;
        int word;
        bit one;
        address = -1;
        failing_bit = -1;
        for (int background = 0; background < 2; background++) begin
            for (int element = 1; element < 6; element++) begin
                for (int count = 0; count < 256; count++) begin
                    word = (element == 3 || element == 4) ? 255 - count : count;
                    one = element == 2 || element == 4;
                    expected = (background != 0 ? CHECKERBOARD : 64'h0) ^
                               {64{one ^ (background != 0 && word % 2 == 1)}};
                    for (int fault = 0; fault < fault_count; fault++) begin
                        if (fault_macro[fault] == macro && fault_address[fault] == word &&
                            int'(expected[fault_bit[fault]]) != fault_value[fault] &&
                            (failing_bit < 0 || fault_bit[fault] < failing_bit)) begin
                            address = word;
                            failing_bit = fault_bit[fault];
                        end
                    end
                    if (address >= 0)
                        return;
                end
            end
        end
    endtask

    // The run's +sram_fault list makes cells of some macros stuck, and every other macro must pass
    task automatic test_bist_fault();
        logic [63:0] captured;
        logic [47:0] status;
        longint started;
        int address;
        int failing_bit;
        read_faults();
        if (fault_count == 0)
            fail("bistfault needs +sram_fault");
        tap_lock();
        tap_reset();
        tap_ir(IR_BIST_CTRL);
        tap_dr(36, {28'h0, 4'(fault_macro[0]), BIST_KEY}, captured, 1'b0);
        wait (!op_ready);
        started = ready_low_since;
        wait (op_ready);
        if (cycle - started < BIST_OPERATIONS)
            fail($sformatf("op_ready low for only %0d cycles during BIST", cycle - started));
        for (int macro = 0; macro < MACROS; macro++) begin
            first_failure(macro, address, failing_bit);
            if (address < 0) begin
                check_macro(macro);
                continue;
            end
            select_macro(macro);
            read_status(status);
            if (status[47] !== 1'b1 || status[46] !== 1'b1 || status[39:32] !== 8'(address) ||
                status[45:40] !== 6'(failing_bit) || status[31:0] === signature_memory[0])
                fail({$sformatf("faulty macro %0d: done %b fail %b address %02h bit %0d signature %08h", macro,
                                status[47], status[46], status[39:32], status[45:40], status[31:0]),
                      $sformatf(", expected address %02h bit %0d", address, failing_bit)});
        end
        tap_busy = 1'b0;
        register_expect(ADDRESS_STATUS, 32'h0);
    endtask

    // TAP UPDATE
    bit     polling;
    longint gap_start;
    longint gap_end;
    bit     watching;
    longint reset_rise;
    longint start_seen;

    // reg_req stays high throughout, so each ack is followed by a new read of ID straight away
    task automatic poll_registers();
        longint previous;
        int waited;
        @(negedge clk);
        reg_busy = 1'b1;
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = ADDRESS_ID;
        reg_wdata = 32'h0;
        previous = -1;
        gap_start = -1;
        gap_end = -1;
        waited = 0;
        forever begin
            @(negedge clk);
            waited++;
            if (reg_ack) begin
                if (reg_rdata !== ID_VALUE)
                    fail($sformatf("ID reads %08h while polled", reg_rdata));
                if (previous >= 0 && cycle - previous > gap_end - gap_start) begin
                    gap_start = previous + 1;
                    gap_end = cycle;
                end
                previous = cycle;
                waited = 0;
                if (!polling)
                    break;
            end else if (waited > 20000) begin
                fail("no reg_ack for a polled read");
                break;
            end
        end
        @(negedge clk);
        reg_req = 1'b0;
        reg_busy = 1'b0;
    endtask

    // From Run-Test/Idle through the last shift into Exit1-DR
    task automatic tap_dr_to_exit(input int length, input logic [63:0] data);
        logic ignored;
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b0);
        for (int bit_index = 0; bit_index < length; bit_index++)
            tck_cycle(bit_index == length - 1, data[bit_index], ignored);
    endtask

    task automatic slow_step(input logic tms, input real half_ns);
        #(half_ns / 2.0);
        tap_tms = tms;
        #(half_ns / 2.0);
        tck = 1'b1;
        #(half_ns);
        tck = 1'b0;
    endtask

    // Position of the current time within the clk period, counted from the rising edge
    function automatic real clk_phase_ns();
        real since;
        since = $realtime - low_ns;
        return since - period_ns * $floor(since / period_ns);
    endfunction

    // First cycle with op_ready low once the ports are enabled after the next rst_n pulse
    task automatic watch_ready();
        start_seen = -1;
        wait (!rst_n);
        wait (rst_n);
        reset_rise = cycle;
        repeat (RESET_PIPELINE + READY_AFTER_RESET) @(negedge clk);
        while (watching) begin
            if (!op_ready && start_seen < 0)
                start_seen = cycle;
            @(negedge clk);
        end
    endtask

    // Update-DR of a start key inside an rst_n pulse of the given length, with its falling TCK edge
    // ahead cycles before rst_n rises. With stop set TCK stays low after it for 1,000 cycles past
    // the reset, else it keeps running at half period half_ns.
    task automatic update_in_reset(input int length, input int ahead, input real half_ns, input bit stop);
        logic [47:0] status;
        longint reset_fall;
        longint fall;
        longint waited;
        tap_reset();
        @(negedge clk);
        reset_fall = cycle;
        watching = 1'b1;
        fork
            reset_pulse(length);
            watch_ready();
            begin
                tap_ir(IR_BIST_CTRL);
                tap_dr_to_exit(36, {28'h0, 4'd3, BIST_KEY});
                while (cycle < reset_fall + length - ahead - longint'(half_ns / period_ns))
                    @(negedge clk);
                // into Update-DR, TMS still high
                tck = 1'b1;
                #(half_ns);
                tck = 1'b0;
                fall = cycle;
                if (stop) begin
                    wait (rst_n);
                    repeat (1000) @(negedge clk);
                    repeat (8) tap_step(1'b0);
                end else begin
                    while (!rst_n)
                        slow_step(1'b0, half_ns);
                    slow_step(1'b0, half_ns);
                end
                repeat (300) @(negedge clk);
                watching = 1'b0;
            end
        join
        $display("Update-DR %0d cycles before rst_n rises, TCK %s: %s", reset_rise - fall,
                 stop ? "stopped" : $sformatf("at %0.0f ns", 2.0 * half_ns),
                 start_seen < 0 ? "no BIST start" :
                                  $sformatf("BIST started %0d cycles after rst_n", start_seen - reset_rise));
        if (reset_rise <= fall)
            fail($sformatf("Update-DR came %0d cycles after rst_n rose", fall - reset_rise));
        if (start_seen >= 0) begin
            fail($sformatf("BIST started from an Update-DR %0d cycles before rst_n rose", reset_rise - fall));
            waited = 0;
            while (!op_ready && waited < BIST_OPERATIONS + 2000) begin
                @(negedge clk);
                waited++;
            end
        end else begin
            read_status(status);
            if (status !== 48'h0)
                fail($sformatf("BIST_STATUS reads %012h after an Update-DR in reset", status));
        end
    endtask

    task automatic test_tap_update();
        logic [47:0] status;
        logic [47:0] good;
        longint fall;
        longint low;
        longint high;
        real phase;
        bit stopped;
        int macro;
        int ready_min;
        int ready_max;
        int ack_min;
        int ack_max;
        tap_lock();
        good = {1'b1, 1'b0, 14'h0, signature_memory[0]};
        ready_min = 1 << 30;
        ready_max = -1;
        ack_min = 1 << 30;
        ack_max = -1;

        // start with TCK stopped low after Update-DR, over one clk period of phase
        for (int step = 0; step < 10; step++) begin
            macro = (5 * step) % MACROS;
            tap_reset();
            tap_ir(IR_BIST_CTRL);
            // phase of the TCK fall against clk
            @(posedge clk);
            #(0.1 + step * period_ns / 10.0);
            polling = 1'b1;
            fork
                poll_registers();
            join_none
            tap_dr_to_exit(36, {28'h0, 4'(macro), BIST_KEY});
            tap_step(1'b1);
            fall = cycle;
            phase = clk_phase_ns();

            low = -1;
            for (int count = 0; count < 200 && low < 0; count++) begin
                @(negedge clk);
                if (!op_ready)
                    low = cycle;
            end
            stopped = low >= 0;
            if (!stopped) begin
                fail($sformatf("no BIST start within 200 cycles of Update-DR with TCK stopped (macro %0d)", macro));
                tap_step(1'b0);
                for (int count = 0; count < 200 && op_ready; count++)
                    @(negedge clk);
                low = cycle;
            end

            high = -1;
            for (int count = 0; count < BIST_OPERATIONS + 2000 && high < 0; count++) begin
                @(negedge clk);
                if (op_ready)
                    high = cycle;
            end
            if (high < 0)
                fail($sformatf("op_ready still low %0d cycles after the BIST start", BIST_OPERATIONS + 2000));
            else if (high - low < BIST_OPERATIONS)
                fail($sformatf("op_ready low for only %0d cycles during BIST", high - low));
            polling = 1'b0;
            wait (!reg_busy);
            if (gap_start < 0 || gap_end - gap_start < BIST_OPERATIONS)
                fail($sformatf("reg_ack paused for only %0d cycles during BIST", gap_end - gap_start));
            if (gap_end < high)
                fail($sformatf("reg_ack came %0d cycles before op_ready rose after BIST", high - gap_end));

            // edges from the TCK fall
            if (stopped) begin
                if (tck !== 1'b0)
                    fail("TCK did not stay low through the run");
                $display("TCK falls %0d ps after clk rises: op_ready low at edge %0d for %0d cycles, %s %0d",
                         $rtoi(phase * 1000.0), low - fall, high - low, "reg_ack held low from edge", gap_start - fall);
                if (low - fall > UPDATE_TO_START || gap_start - fall > UPDATE_TO_START)
                    fail($sformatf("BIST start took more than %0d clk edges after Update-DR", UPDATE_TO_START));
                ready_min = int'(low - fall) < ready_min ? int'(low - fall) : ready_min;
                ready_max = int'(low - fall) > ready_max ? int'(low - fall) : ready_max;
                ack_min = int'(gap_start - fall) < ack_min ? int'(gap_start - fall) : ack_min;
                ack_max = int'(gap_start - fall) > ack_max ? int'(gap_start - fall) : ack_max;
                tap_step(1'b0);
            end

            read_status(status);
            if (status !== good)
                fail($sformatf("macro %0d: BIST_STATUS reads %012h after a run with TCK stopped, expected %012h",
                               macro, status, good));
        end
        if (ready_max >= 0) begin
            $display("TCK fall in Update-DR to op_ready low: %0d to %0d clk edges", ready_min, ready_max);
            $display("TCK fall in Update-DR to reg_ack held low: %0d to %0d clk edges", ack_min, ack_max);
        end

        // starts inside rst_n are ignored
        update_in_reset(2000, 900, TCK_HALF_NS, 1'b1);
        update_in_reset(3000, 400, 1000.0, 1'b0);
        update_in_reset(4000, 1500, 1000.0, 1'b0);
        tap_busy = 1'b0;
        expect_idle("at the end");
    endtask

    // STATUS ACROSS RESET
    task automatic tap_dr_to_capture();
        tap_step(1'b1);
        tap_step(1'b0);
    endtask

    // The capture happens at the first rising edge, and the scan ends in Run-Test/Idle
    task automatic tap_dr_from_capture(input int length, output logic [63:0] captured);
        captured = '0;
        tap_step(1'b0);
        for (int bit_index = 0; bit_index < length; bit_index++)
            tck_cycle(bit_index == length - 1, 1'b0, captured[bit_index]);
        tap_step(1'b1);
        tap_step(1'b0);
    endtask

    // Leaves BIST_STATUS in the IR, with done passed through to the TCK side
    task automatic run_bist(input int macro);
        logic [63:0] captured;
        int waited;
        tap_ir(IR_BIST_CTRL);
        tap_dr(36, {28'h0, 4'(macro), BIST_KEY}, captured, 1'b0);
        tap_ir(IR_BIST_STATUS);
        if (op_ready)
            fail($sformatf("no BIST start for macro %0d", macro));
        waited = 0;
        while (!op_ready && waited < BIST_OPERATIONS + 2000) begin
            @(negedge clk);
            waited++;
        end
        if (!op_ready)
            fail("BIST did not finish");
        repeat (3) tap_step(1'b0);
    endtask

    // A BIST_STATUS capture near an 8-cycle rst_n pulse, from done with result expected. With resume 0
    // rst_n falls ahead cycles before the capture edge, else TCK waits low in Capture-DR and the
    // capture comes resume cycles after rst_n rises.
    task automatic status_try(input int macro, input logic [47:0] expected, input int ahead, input int resume);
        logic [63:0] captured;
        real fall_ns;
        real capture_ns;
        run_bist(macro);
        @(negedge clk);
        fork
            begin
                tap_dr_to_capture();
                if (resume > 0) begin
                    wait (!rst_n);
                    wait (rst_n);
                    repeat (resume) @(negedge clk);
                end
                capture_ns = $realtime + TCK_HALF_NS;
                tap_dr_from_capture(48, captured);
            end
            begin
                if (resume > 0)
                    repeat (60) @(negedge clk);
                else
                    repeat ($rtoi(5.0 * TCK_HALF_NS / period_ns) - ahead) @(negedge clk);
                fall_ns = $realtime;
                reset_pulse(RESET_CYCLES);
            end
        join
        if (resume > 0)
            $display("macro %0d, capture %0d cycles after rst_n with TCK stopped: %012h", macro, resume,
                     captured[47:0]);
        else
            $display("macro %0d, rst_n %0.1f cycles before the capture: %012h", macro,
                     (capture_ns - fall_ns) / period_ns, captured[47:0]);
        if (captured[47:0] !== 48'h0 && captured[47:0] !== expected)
            fail($sformatf("BIST_STATUS captured %012h near rst_n, expected 0 or %012h", captured[47:0], expected));
    endtask

    task automatic test_status_reset();
        logic [63:0] captured;
        logic [47:0] good;
        logic [47:0] result;
        int macro;
        tap_lock();
        tap_reset();
        good = {1'b1, 1'b0, 14'h0, signature_memory[0]};
        run_bist(6);
        tap_dr(48, 64'h0, captured, 1'b0);
        if (captured[47:0] !== good)
            fail($sformatf("BIST_STATUS reads %012h after a run, expected %012h", captured[47:0], good));

        // Each try needs a whole BIST run, so one bench run takes every fourth offset and the seed
        // picks which.
        for (int ahead = seed % 4; ahead <= 47; ahead += 4)
            status_try(6, good, ahead, 0);
        for (int resume = 100; resume <= 1100; resume += 500)
            status_try(6, good, 0, resume);

        // a faulty macro from +sram_fault reads its own result
        read_faults();
        if (fault_count > 0) begin
            macro = fault_macro[0];
            run_bist(macro);
            tap_dr(48, 64'h0, captured, 1'b0);
            result = captured[47:0];
            if (result[47:46] !== 2'b11)
                fail($sformatf("faulty macro %0d: BIST_STATUS reads %012h", macro, result));
            status_try(macro, result, 20, 0);
            status_try(macro, result, 0, 600);
        end
        tap_busy = 1'b0;
        expect_idle("at the end");
    endtask

    // MAIN
    initial begin
        int watchdog_us;
        errors = 0;
        cycle = 0;
        result_index = 0;
        results_before = 0;
        judging = 1'b0;
        rst_n = 1'b0;
        idle_inputs();
        res_ready = 1'b0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 6'h0;
        reg_wdata = 32'h0;
        tck = 1'b0;
        tap_tms = 1'b1;
        tap_tdi = 1'b0;
        scan_in = 24'h0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        reg_busy = 1'b0;
        tap_busy = 1'b0;
        ctrl_mode = 2'd0;
        pressure = 0;
        pressure_burst = 0;
        latency_checks = 1'b1;
        reset_guard = 1'b0;
        flush_request = 1'b0;
        flush_to = 0;
        ready_armed = 1'b0;
        ready_check = 1'b1;
        ready_deadline = 0;
        ready_low_since = -1;
        last_ready_low = -1;
        valid_pending = 1'b0;
        valid_first = 0;
        held = 1'b0;
        held_value = '0;
        ack_before = 1'b0;
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("max_errors=%d", max_errors))
            max_errors = 50;
        notify_count = 0;
        release_count = 0;
        hold_count = 0;
        latency_count = 0;
        latency_max = 0;
        latency_min = 1 << 30;
        for (int window = 0; window < WINDOWS; window++) begin
            window_first[window] = -1;
            window_last[window] = -1;
            window_elements[window] = 0;
            window_last_elements[window] = 0;
        end
        load("workload");
        $readmemh("tb/vectors/bist.hex", signature_memory);

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        if (test_name inside {"tap", "tapreset"})
            watchdog_us = 500;
        else if (test_name inside {"tapupdate", "statusreset"})
            watchdog_us = 300;
        else
            watchdog_us = 100;
        fork
            begin
                #(watchdog_us * 1000.0);
                $display("BENCH FAIL watchdog after %0d us in test %s", watchdog_us, test_name);
                $finish;
            end
        join_none

        // power-up reset with the inputs moving at random
        repeat (RESET_PIPELINE + 1) @(negedge clk);
        if (test_name == "resets") begin
            fork
                reset_pulse(RESET_CYCLES);
            join_none
            for (int count = 0; count < RESET_CYCLES; count++) begin
                op_valid = 1'($urandom_range(1));
                op_data = {16{$urandom}};
                op_lane_en = 8'($urandom);
                op_ctx = 6'($urandom);
                op_last = 1'($urandom_range(1));
                res_ready = 1'($urandom_range(1));
                @(negedge clk);
            end
            idle_inputs();
            wait (!reset_guard);
        end else begin
            reset_pulse(RESET_CYCLES);
        end
        judging = 1'b1;

        case (test_name)
            "workload":   test_workload();
            // Sign-off takes at most twelve runs, so the directed run carries the bank cases too
            "directed":   begin
                              test_stream("directed", 4000);
                              test_stream("bank", 4000);
                          end
            "bank":       test_stream("bank", 4000);
            "random":     begin
                              pressure = 25;
                              latency_checks = 1'b0;
                              test_stream($sformatf("random_%0d", seed), 20000);
                          end
            "contexts":   test_contexts();
            "interleaved": begin
                              pressure = 20;
                              latency_checks = 1'b0;
                              test_stream($sformatf("interleaved_%0d", seed), 20000);
                          end
            "backtoback": test_back_to_back();
            "resets":     test_resets();
            "registers":  test_registers();
            // The update-edge and status-across-reset cases ride on the TAP runs, for the same reason
            "tap":        begin
                              test_tap();
                              test_tap_update();
                          end
            "tapreset":   begin
                              test_tap_reset();
                              test_status_reset();
                          end
            "bistfault":  test_bist_fault();
            "tapupdate":  test_tap_update();
            "statusreset": test_status_reset();
            default:      fail({"unknown test ", test_name});
        endcase

        if (latency_count > 0)
            $display("latency from the last deposit: %0d to %0d cycles over %0d results", latency_min, latency_max,
                     latency_count);
        $display("%0d results checked, %0d cycles", results_before + result_index, cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
