// Park and restore sequencing between the segments and the two SRAMs.
module esu_park_unit #(
    parameter int ACTIVE_SETS = 2,
    localparam int SET_BITS = (ACTIVE_SETS > 2) ? 2 : 1,
    localparam int SEGMENTS = ACTIVE_SETS * 7
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   mem_valid,
    input  logic                   mem_write,
    input  logic [SET_BITS-1:0]    mem_set,
    input  logic [5:0]             mem_context,
    input  logic [1:0]             mem_step,
    input  logic [SEGMENTS*56-1:0] sum,
    input  logic [SEGMENTS*56-1:0] carry,
    input  logic [SEGMENTS*8-1:0]  count,
    input  logic [SEGMENTS*10-1:0] pending,
    output logic [SEGMENTS-1:0]    clear,
    output logic [SEGMENTS-1:0]    restore,
    output logic                   sram0_enable,
    output logic                   sram0_write,
    output logic [7:0]             sram0_address,
    output logic [63:0]            sram0_write_data,
    output logic                   sram1_enable,
    output logic                   sram1_write,
    output logic [7:0]             sram1_address,
    output logic [63:0]            sram1_write_data
);

    logic [SEGMENTS-1:0] park_next;
    logic [SEGMENTS-1:0] park;            // one-hot per SRAM half: j = step and j = 4 + step
    logic                step_valid;
    logic                step_write;
    logic [SET_BITS-1:0] step_set;
    logic [5:0]          step_context;
    logic [1:0]          step_index;

    logic                read_valid [2];  // restore read in flight, one entry per cycle of SRAM latency
    logic [SET_BITS-1:0] read_set [2];
    logic [1:0]          read_index [2];

    logic [55:0] low_sum;
    logic [55:0] low_carry;
    logic [7:0]  low_count;
    logic [9:0]  low_pending;
    logic [55:0] high_sum;
    logic [55:0] high_carry;
    logic [7:0]  high_count;
    logic [9:0]  high_pending;
    logic [55:0] low_digit;
    logic [9:0]  low_count_out;
    logic [55:0] high_digit;
    logic [9:0]  high_count_out;

    // STEP REGISTERS
    always_comb begin
        for (int s = 0; s < ACTIVE_SETS; s++) begin
            for (int j = 0; j < 7; j++) begin
                park_next[7*s+j] = mem_valid && mem_write && mem_set == SET_BITS'(s)
                                && (j == 32'(mem_step) || j == 32'(mem_step) + 4);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            park <= '0;
            step_valid <= 1'b0;
        end else begin
            park <= park_next;
            step_valid <= mem_valid;
        end
    end

    always_ff @(posedge clk) begin
        step_write <= mem_write;
        step_set <= mem_set;
        step_context <= mem_context;
        step_index <= mem_step;
    end

    assign clear = park;

    // PARK OPERANDS
    // SRAM 0 takes local segments 0 to 3, SRAM 1 takes 4 to 6.
    always_comb begin
        low_sum = '0;
        low_carry = '0;
        low_count = '0;
        low_pending = '0;
        high_sum = '0;
        high_carry = '0;
        high_count = '0;
        high_pending = '0;
        for (int s = 0; s < ACTIVE_SETS; s++) begin
            for (int j = 0; j < 7; j++) begin
                if (park[7*s+j] && j < 4) begin
                    low_sum = low_sum | sum[56*(7*s+j) +: 56];
                    low_carry = low_carry | carry[56*(7*s+j) +: 56];
                    low_count = low_count | count[8*(7*s+j) +: 8];
                    low_pending = low_pending | pending[10*(7*s+j) +: 10];
                end
                if (park[7*s+j] && j >= 4) begin
                    high_sum = high_sum | sum[56*(7*s+j) +: 56];
                    high_carry = high_carry | carry[56*(7*s+j) +: 56];
                    high_count = high_count | count[8*(7*s+j) +: 8];
                    high_pending = high_pending | pending[10*(7*s+j) +: 10];
                end
            end
        end
    end

    // PARK ADDERS
    esu_segment_resolve u_resolve_low (
        .sum       (low_sum),
        .carry     (low_carry),
        .count     (low_count),
        .pending   (low_pending),
        .carry_in  (10'd0),
        .digit     (low_digit),
        .count_out (low_count_out)
    );

    esu_segment_resolve u_resolve_high (
        .sum       (high_sum),
        .carry     (high_carry),
        .count     (high_count),
        .pending   (high_pending),
        .carry_in  (10'd0),
        .digit     (high_digit),
        .count_out (high_count_out)
    );

    // SRAM REGISTERS
    // Address 4c+3 of SRAM 1 is never used, so step 3 leaves that macro idle.
    always_ff @(posedge clk) begin
        if (reset) begin
            sram0_enable <= 1'b0;
            sram1_enable <= 1'b0;
        end else begin
            sram0_enable <= step_valid;
            sram1_enable <= step_valid && step_index != 2'd3;
        end
    end

    always_ff @(posedge clk) begin
        sram0_write <= step_write;
        sram0_address <= {step_context, step_index};
        sram0_write_data <= {low_count_out[7:0], low_digit};
        sram1_write <= step_write;
        sram1_address <= {step_context, step_index};
        sram1_write_data <= {high_count_out[7:0], high_digit};
    end

    // RESTORE READS
    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid[0] <= 1'b0;
            read_valid[1] <= 1'b0;
        end else begin
            read_valid[0] <= step_valid && !step_write;
            read_valid[1] <= read_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        read_set[0] <= step_set;
        read_index[0] <= step_index;
        read_set[1] <= read_set[0];
        read_index[1] <= read_index[0];
    end

    always_comb begin
        for (int s = 0; s < ACTIVE_SETS; s++) begin
            for (int j = 0; j < 7; j++) begin
                restore[7*s+j] = read_valid[1] && read_set[1] == SET_BITS'(s)
                              && (j == 32'(read_index[1]) || j == 32'(read_index[1]) + 4);
            end
        end
    end

endmodule
