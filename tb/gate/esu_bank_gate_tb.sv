`timescale 1ns/1ps

module esu_bank_gate_tb;

    // DUT PORTS
    logic         clk;
    logic         rst_n;
    logic         bank_first;
    logic         bank_last;
    logic         dep_valid;
    logic         dep_set;
    logic [3:0]   port_valid;
    logic [3:0]   port_neg;
    logic [11:0]  port_index;
    logic [223:0] port_chunk;
    logic         pass_start;
    logic         pass_set;
    logic         pass_slot;
    logic         mem_valid;
    logic         mem_write;
    logic         mem_set;
    logic [5:0]   mem_context;
    logic [1:0]   mem_step;
    logic         bist_start;
    logic         bist_select;
    logic         ring_in_pass_valid;
    logic         ring_in_pass_set;
    logic         ring_in_pass_slot;
    logic [2:0]   ring_in_pass_index;
    logic [9:0]   ring_in_pass_carry;
    logic         ring_in_drain_valid;
    logic         ring_in_drain_set;
    logic [2:0]   ring_in_drain_index;
    logic [7:0]   ring_in_drain_value;
    logic [3:0]   scan_in;
    logic         scan_en;
    logic         test_mode;
    logic         ring_out_pass_valid;
    logic         ring_out_pass_set;
    logic         ring_out_pass_slot;
    logic [2:0]   ring_out_pass_index;
    logic [9:0]   ring_out_pass_carry;
    logic         ring_out_drain_valid;
    logic         ring_out_drain_set;
    logic [2:0]   ring_out_drain_index;
    logic [7:0]   ring_out_drain_value;
    logic         digit_valid;
    logic         digit_slot;
    logic [55:0]  digit;
    logic         bist_done;
    logic         bist_fail;
    logic [7:0]   bist_fail_address;
    logic [5:0]   bist_fail_bit;
    logic [31:0]  bist_signature;
    logic [3:0]   scan_out;

    esu_bank dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .bank_first           (bank_first),
        .bank_last            (bank_last),
        .dep_valid            (dep_valid),
        .dep_set              (dep_set),
        .port_valid           (port_valid),
        .port_neg             (port_neg),
        .port_index           (port_index),
        .port_chunk           (port_chunk),
        .pass_start           (pass_start),
        .pass_set             (pass_set),
        .pass_slot            (pass_slot),
        .mem_valid            (mem_valid),
        .mem_write            (mem_write),
        .mem_set              (mem_set),
        .mem_context          (mem_context),
        .mem_step             (mem_step),
        .bist_start           (bist_start),
        .bist_select          (bist_select),
        .ring_in_pass_valid   (ring_in_pass_valid),
        .ring_in_pass_set     (ring_in_pass_set),
        .ring_in_pass_slot    (ring_in_pass_slot),
        .ring_in_pass_index   (ring_in_pass_index),
        .ring_in_pass_carry   (ring_in_pass_carry),
        .ring_in_drain_valid  (ring_in_drain_valid),
        .ring_in_drain_set    (ring_in_drain_set),
        .ring_in_drain_index  (ring_in_drain_index),
        .ring_in_drain_value  (ring_in_drain_value),
        .scan_in              (scan_in),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .ring_out_pass_valid  (ring_out_pass_valid),
        .ring_out_pass_set    (ring_out_pass_set),
        .ring_out_pass_slot   (ring_out_pass_slot),
        .ring_out_pass_index  (ring_out_pass_index),
        .ring_out_pass_carry  (ring_out_pass_carry),
        .ring_out_drain_valid (ring_out_drain_valid),
        .ring_out_drain_set   (ring_out_drain_set),
        .ring_out_drain_index (ring_out_drain_index),
        .ring_out_drain_value (ring_out_drain_value),
        .digit_valid          (digit_valid),
        .digit_slot           (digit_slot),
        .digit                (digit),
        .bist_done            (bist_done),
        .bist_fail            (bist_fail),
        .bist_fail_address    (bist_fail_address),
        .bist_fail_bit        (bist_fail_bit),
        .bist_signature       (bist_signature),
        .scan_out             (scan_out)
    );

    int    seed;
    real   period_ns;
    int    cycles;
    string trace_name;
    int    trace;
    bit    failed;

    // CLOCK
    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 10.0;
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    task automatic random_inputs();
        for (int word = 0; word < 7; word++)
            port_chunk[32 * word +: 32] = $urandom;
        rst_n = 1'($urandom);
        bank_first = 1'($urandom);
        bank_last = 1'($urandom);
        dep_valid = 1'($urandom);
        dep_set = 1'($urandom);
        port_valid = 4'($urandom);
        port_neg = 4'($urandom);
        port_index = 12'($urandom);
        pass_start = 1'($urandom);
        pass_set = 1'($urandom);
        pass_slot = 1'($urandom);
        mem_valid = 1'($urandom);
        mem_write = 1'($urandom);
        mem_set = 1'($urandom);
        mem_context = 6'($urandom);
        mem_step = 2'($urandom);
        bist_start = 1'($urandom);
        bist_select = 1'($urandom);
        ring_in_pass_valid = 1'($urandom);
        ring_in_pass_set = 1'($urandom);
        ring_in_pass_slot = 1'($urandom);
        ring_in_pass_index = 3'($urandom);
        ring_in_pass_carry = 10'($urandom);
        ring_in_drain_valid = 1'($urandom);
        ring_in_drain_set = 1'($urandom);
        ring_in_drain_index = 3'($urandom);
        ring_in_drain_value = 8'($urandom);
    endtask

    // SCAN FLUSH
    // Same timing as the top bench: scan_in moves after the falling edge, scan_out is sampled
    // before the rising edge, and the functional inputs toggle at random throughout.
    initial begin
        failed = 1'b0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        test_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = 4'd0;
        random_inputs();
        if (!$value$plusargs("scan_cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
            $display("ERROR: +scan_cycles and +trace are required");
            failed = 1'b1;
        end else begin
            trace = $fopen(trace_name, "w");
            if (trace == 0) begin
                $display("ERROR: cannot write %s", trace_name);
                failed = 1'b1;
            end
        end
        if (!failed) begin
            for (int line = 0; line < cycles; line++) begin
                @(negedge clk);
                #(period_ns * 0.1);
                scan_in = 4'($urandom);
                random_inputs();
                #(period_ns * 0.3);
                $fwrite(trace, "%01h %01h\n", scan_in, scan_out);
            end
            $fclose(trace);
            $display("%0d shift cycles written to %s", cycles, trace_name);
        end
        if (failed)
            $display("GATE FAIL");
        else
            $display("GATE PASS");
        $finish;
    end

endmodule
