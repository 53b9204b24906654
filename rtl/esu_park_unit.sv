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
    input  logic [SEGMENTS*59-1:0] sum,
    input  logic [SEGMENTS*59-1:0] carry,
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

    logic [58:0] low_sum_operand;
    logic [58:0] low_carry_operand;
    logic [7:0]  low_count_operand;
    logic [9:0]  low_pending_operand;
    logic [58:0] high_sum_operand;
    logic [58:0] high_carry_operand;
    logic [7:0]  high_count_operand;
    logic [9:0]  high_pending_operand;
    logic [57:0] low_partial_sum_next;
    logic [57:0] low_partial_carry_next;
    logic [57:0] high_partial_sum_next;
    logic [57:0] high_partial_carry_next;

    logic [57:0] low_partial_sum;
    logic [57:0] low_partial_carry;
    logic [7:0]  low_count;
    logic [2:0]  low_sum_top;
    logic [2:0]  low_carry_top;
    logic [57:0] high_partial_sum;
    logic [57:0] high_partial_carry;
    logic [7:0]  high_count;
    logic [2:0]  high_sum_top;
    logic [2:0]  high_carry_top;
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
        low_sum_operand = '0;
        low_carry_operand = '0;
        low_count_operand = '0;
        low_pending_operand = '0;
        high_sum_operand = '0;
        high_carry_operand = '0;
        high_count_operand = '0;
        high_pending_operand = '0;
        for (int s = 0; s < ACTIVE_SETS; s++) begin
            for (int j = 0; j < 7; j++) begin
                if (park[7*s+j] && j < 4) begin
                    low_sum_operand = low_sum_operand | sum[59*(7*s+j) +: 59];
                    low_carry_operand = low_carry_operand | carry[59*(7*s+j) +: 59];
                    low_count_operand = low_count_operand | count[8*(7*s+j) +: 8];
                    low_pending_operand = low_pending_operand | pending[10*(7*s+j) +: 10];
                end
                if (park[7*s+j] && j >= 4) begin
                    high_sum_operand = high_sum_operand | sum[59*(7*s+j) +: 59];
                    high_carry_operand = high_carry_operand | carry[59*(7*s+j) +: 59];
                    high_count_operand = high_count_operand | count[8*(7*s+j) +: 8];
                    high_pending_operand = high_pending_operand | pending[10*(7*s+j) +: 10];
                end
            end
        end
    end

    esu_csa #(.WIDTH(58)) u_merge_low (
        .a        ({2'b00, low_sum_operand[55:0]}),
        .b        ({2'b00, low_carry_operand[55:0]}),
        .c        ({{48{low_pending_operand[9]}}, low_pending_operand}),
        .carry_in (1'b0),
        .sum      (low_partial_sum_next),
        .carry    (low_partial_carry_next)
    );

    esu_csa #(.WIDTH(58)) u_merge_high (
        .a        ({2'b00, high_sum_operand[55:0]}),
        .b        ({2'b00, high_carry_operand[55:0]}),
        .c        ({{48{high_pending_operand[9]}}, high_pending_operand}),
        .carry_in (1'b0),
        .sum      (high_partial_sum_next),
        .carry    (high_partial_carry_next)
    );

    // SRAM REGISTERS
    // The write word is held in carry-save form and resolved in the SRAM
    // access cycle, because the read, compress and wide add do not fit in one
    // cycle. Address 4c+3 of SRAM 1 is never used, so step 3 leaves that macro idle.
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
        sram1_write <= step_write;
        sram1_address <= {step_context, step_index};
        low_partial_sum <= low_partial_sum_next;
        low_partial_carry <= low_partial_carry_next;
        low_count <= low_count_operand;
        low_sum_top <= low_sum_operand[58:56];
        low_carry_top <= low_carry_operand[58:56];
        high_partial_sum <= high_partial_sum_next;
        high_partial_carry <= high_partial_carry_next;
        high_count <= high_count_operand;
        high_sum_top <= high_sum_operand[58:56];
        high_carry_top <= high_carry_operand[58:56];
    end

    // PARK ADDERS
    esu_segment_resolve u_resolve_low (
        .partial_sum   (low_partial_sum),
        .partial_carry (low_partial_carry),
        .count         (low_count),
        .sum_top       (low_sum_top),
        .carry_top     (low_carry_top),
        .digit         (low_digit),
        .count_out     (low_count_out)
    );

    esu_segment_resolve u_resolve_high (
        .partial_sum   (high_partial_sum),
        .partial_carry (high_partial_carry),
        .count         (high_count),
        .sum_top       (high_sum_top),
        .carry_top     (high_carry_top),
        .digit         (high_digit),
        .count_out     (high_count_out)
    );

    assign sram0_write_data = {low_count_out[7:0], low_digit};
    assign sram1_write_data = {high_count_out[7:0], high_digit};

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
