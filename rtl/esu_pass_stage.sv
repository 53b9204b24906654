// Final-pass stage: ring-in capture, segment resolve, digit and ring-out registers.
module esu_pass_stage #(
    parameter int ACTIVE_SETS = 2,
    localparam int SET_BITS = (ACTIVE_SETS > 2) ? 2 : 1,
    localparam int SEGMENTS = ACTIVE_SETS * 7
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   bank_first,
    input  logic                   bank_last,
    input  logic                   pass_start,
    input  logic [SET_BITS-1:0]    pass_set,
    input  logic                   pass_slot,
    input  logic                   ring_in_pass_valid,
    input  logic [SET_BITS-1:0]    ring_in_pass_set,
    input  logic                   ring_in_pass_slot,
    input  logic [2:0]             ring_in_pass_index,
    input  logic [9:0]             ring_in_pass_carry,
    input  logic [SEGMENTS*59-1:0] sum,
    input  logic [SEGMENTS*59-1:0] carry,
    input  logic [SEGMENTS*8-1:0]  count,
    input  logic [SEGMENTS*10-1:0] pending,
    output logic [SEGMENTS-1:0]    clear,
    output logic                   ring_out_pass_valid,
    output logic [SET_BITS-1:0]    ring_out_pass_set,
    output logic                   ring_out_pass_slot,
    output logic [2:0]             ring_out_pass_index,
    output logic [9:0]             ring_out_pass_carry,
    output logic                   digit_valid,
    output logic                   digit_slot,
    output logic [55:0]            digit
);

    logic                start;
    logic [SEGMENTS-1:0] target_next;
    logic [SEGMENTS-1:0] target;          // one-hot (set, index) executing now
    logic [SET_BITS-1:0] set_in;
    logic                slot_in;
    logic [2:0]          index_in;

    logic [58:0] sum_operand;
    logic [58:0] carry_operand;
    logic [7:0]  count_operand;
    logic [9:0]  pending_operand;
    logic [9:0]  carry_in;
    logic [57:0] merge_sum;
    logic [57:0] merge_carry;
    logic [57:0] partial_sum_next;
    logic [57:0] partial_carry_next;

    logic        active;
    logic [57:0] partial_sum;
    logic [57:0] partial_carry;
    logic [7:0]  count_in;
    logic [2:0]  sum_top;
    logic [2:0]  carry_top;
    logic [55:0] digit_next;
    logic [9:0]  count_out;

    // RING-IN DECODE
    // Only the first bank starts a pass, at index 0 with no carry in. The top
    // never lets a start meet a ring carry, so the two share these registers.
    assign start = bank_first & pass_start;

    always_comb begin
        for (int s = 0; s < ACTIVE_SETS; s++) begin
            for (int j = 0; j < 7; j++) begin
                target_next[7*s+j] = (ring_in_pass_valid && ring_in_pass_set == SET_BITS'(s) && ring_in_pass_index == 3'(j))
                                   || (start && pass_set == SET_BITS'(s) && j == 0);
            end
        end
    end

    assign carry_in = ring_in_pass_valid ? ring_in_pass_carry : 10'd0;

    // OPERAND SELECT AND COMPRESS
    // The segment is read and compressed with the carry in while the pass is
    // still in the ring-in register, so the execution cycle only holds the
    // wide add. The segment cannot change in between: its set stopped
    // depositing, its drains have landed, and segment 0 never receives one.
    always_comb begin
        sum_operand = '0;
        carry_operand = '0;
        count_operand = '0;
        pending_operand = '0;
        for (int n = 0; n < SEGMENTS; n++) begin
            if (target_next[n]) begin
                sum_operand = sum_operand | sum[59*n +: 59];
                carry_operand = carry_operand | carry[59*n +: 59];
                count_operand = count_operand | count[8*n +: 8];
                pending_operand = pending_operand | pending[10*n +: 10];
            end
        end
    end

    esu_csa #(.WIDTH(58)) u_merge_pending (
        .a        ({2'b00, sum_operand[55:0]}),
        .b        ({2'b00, carry_operand[55:0]}),
        .c        ({{48{pending_operand[9]}}, pending_operand}),
        .carry_in (1'b0),
        .sum      (merge_sum),
        .carry    (merge_carry)
    );

    esu_csa #(.WIDTH(58)) u_merge_carry_in (
        .a        (merge_sum),
        .b        (merge_carry),
        .c        ({{48{carry_in[9]}}, carry_in}),
        .carry_in (1'b0),
        .sum      (partial_sum_next),
        .carry    (partial_carry_next)
    );

    // RING-IN REGISTERS
    always_ff @(posedge clk) begin
        if (reset) begin
            target <= '0;
        end else begin
            target <= target_next;
        end
    end

    always_ff @(posedge clk) begin
        set_in <= ring_in_pass_valid ? ring_in_pass_set : pass_set;
        slot_in <= ring_in_pass_valid ? ring_in_pass_slot : pass_slot;
        index_in <= ring_in_pass_valid ? ring_in_pass_index : 3'd0;
        partial_sum <= partial_sum_next;
        partial_carry <= partial_carry_next;
        count_in <= count_operand;
        sum_top <= sum_operand[58:56];
        carry_top <= carry_operand[58:56];
    end

    assign active = target != '0;
    assign clear = target;

    // RESOLVE
    // With no target every operand was loaded as zero, so the digit and the
    // carry come out as zero without further gating.
    esu_segment_resolve u_resolve (
        .partial_sum   (partial_sum),
        .partial_carry (partial_carry),
        .count         (count_in),
        .sum_top       (sum_top),
        .carry_top     (carry_top),
        .digit         (digit_next),
        .count_out     (count_out)
    );

    // DIGIT AND RING-OUT REGISTERS
    // The last bank wraps to the next local index and ends the pass after index 6.
    always_ff @(posedge clk) begin
        if (reset) begin
            ring_out_pass_valid <= 1'b0;
            digit_valid <= 1'b0;
            digit_slot <= 1'b0;
        end else begin
            ring_out_pass_valid <= active && !(bank_last && index_in == 3'd6);
            digit_valid <= active;
            digit_slot <= active & slot_in;
        end
    end

    always_ff @(posedge clk) begin
        ring_out_pass_set <= set_in;
        ring_out_pass_slot <= slot_in;
        ring_out_pass_index <= index_in + {2'b00, bank_last};
        ring_out_pass_carry <= count_out;
        digit <= digit_next;
    end

endmodule
