`timescale 1ns/1ps

module cell_check_tb;

    logic clock;
    logic data;
    logic scan_data;
    logic scan_enable;
    logic enable;

    logic low_latch_q;
    logic high_latch_q;
    logic rising_flop_qn;
    logic falling_flop_qn;
    logic gated_clock;
    logic tie_high;
    logic tie_low;

    DLLx1_ASAP7_75t_L u_low_latch (
        .CLK (clock),
        .D   (data),
        .Q   (low_latch_q)
    );

    DHLx1_ASAP7_75t_L u_high_latch (
        .CLK (clock),
        .D   (data),
        .Q   (high_latch_q)
    );

    SDFHx1_ASAP7_75t_L u_rising_flop (
        .CLK (clock),
        .D   (data),
        .SI  (scan_data),
        .SE  (scan_enable),
        .QN  (rising_flop_qn)
    );

    SDFLx1_ASAP7_75t_L u_falling_flop (
        .CLK (clock),
        .D   (data),
        .SI  (scan_data),
        .SE  (scan_enable),
        .QN  (falling_flop_qn)
    );

    ICGx1_ASAP7_75t_R u_clock_gate (
        .CLK  (clock),
        .ENA  (enable),
        .SE   (scan_enable),
        .GCLK (gated_clock)
    );

    TIEHIx1_ASAP7_75t_L u_tie_high (
        .H (tie_high)
    );

    TIELOx1_ASAP7_75t_L u_tie_low (
        .L (tie_low)
    );

    // REFERENCE STATE
    // Each element is judged only once the stimulus has set it, since it powers up unknown.
    logic low_latch_state;
    logic high_latch_state;
    logic rising_flop_state;
    logic falling_flop_state;
    logic gate_state;
    bit   low_latch_known;
    bit   high_latch_known;
    bit   rising_flop_known;
    bit   falling_flop_known;
    bit   gate_known;
    int   errors;
    int   seed;

    task automatic compare(input string name, input logic actual, input logic expected, input bit known);
        if (known && actual !== expected) begin
            errors++;
            if (errors <= 20)
                $display("ERROR at %0t: %s is %b, expected %b", $time, name, actual, expected);
        end
    endtask

    task automatic check_all();
        compare("DLLx1 Q", low_latch_q, low_latch_state, low_latch_known);
        compare("DHLx1 Q", high_latch_q, high_latch_state, high_latch_known);
        compare("SDFHx1 QN", rising_flop_qn, rising_flop_state, rising_flop_known);
        compare("SDFLx1 QN", falling_flop_qn, falling_flop_state, falling_flop_known);
        compare("ICGx1 GCLK", gated_clock, clock & gate_state, gate_known);
        compare("TIEHIx1 H", tie_high, 1'b1, 1'b1);
        compare("TIELOx1 L", tie_low, 1'b0, 1'b1);
    endtask

    // Data and clock never move together, so every edge samples settled inputs.
    task automatic follow_levels();
        if (!clock) begin
            low_latch_state = data;
            low_latch_known = 1'b1;
            gate_state = enable | scan_enable;
            gate_known = 1'b1;
        end else begin
            high_latch_state = data;
            high_latch_known = 1'b1;
        end
    endtask

    initial begin
        errors = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        low_latch_known = 1'b0;
        high_latch_known = 1'b0;
        rising_flop_known = 1'b0;
        falling_flop_known = 1'b0;
        gate_known = 1'b0;
        clock = 1'b0;
        data = 1'b0;
        scan_data = 1'b0;
        scan_enable = 1'b0;
        enable = 1'b0;
        #1;

        for (int step = 0; step < 4000; step++) begin
            data = 1'($urandom);
            scan_data = 1'($urandom);
            scan_enable = 1'($urandom);
            enable = 1'($urandom);
            #1;
            follow_levels();
            check_all();

            if ($urandom_range(1) == 1) begin
                clock = !clock;
                #1;
                if (clock) begin
                    rising_flop_state = !(scan_enable ? scan_data : data);
                    rising_flop_known = 1'b1;
                end else begin
                    falling_flop_state = !(scan_enable ? scan_data : data);
                    falling_flop_known = 1'b1;
                end
                follow_levels();
                check_all();
            end
        end

        if (!(low_latch_known && high_latch_known && rising_flop_known && falling_flop_known && gate_known))
            $display("CELL CHECK FAIL: an element was never set");
        else if (errors == 0)
            $display("CELL CHECK PASS");
        else
            $display("CELL CHECK FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
