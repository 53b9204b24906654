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
    input  logic [SEGMENTS*56-1:0] sum,
    input  logic [SEGMENTS*56-1:0] carry,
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
    logic [9:0]          carry_in;

    logic        active;
    logic [55:0] sum_operand;
    logic [55:0] carry_operand;
    logic [7:0]  count_operand;
    logic [9:0]  pending_operand;
    logic [55:0] digit_next;
    logic [9:0]  count_out;

    // RING-IN REGISTERS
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
        carry_in <= ring_in_pass_valid ? ring_in_pass_carry : 10'd0;
    end

    // OPERAND SELECT
    always_comb begin
        sum_operand = '0;
        carry_operand = '0;
        count_operand = '0;
        pending_operand = '0;
        for (int n = 0; n < SEGMENTS; n++) begin
            if (target[n]) begin
                sum_operand = sum_operand | sum[56*n +: 56];
                carry_operand = carry_operand | carry[56*n +: 56];
                count_operand = count_operand | count[8*n +: 8];
                pending_operand = pending_operand | pending[10*n +: 10];
            end
        end
    end

    assign active = target != '0;
    assign clear = target;

    // RESOLVE
    // With no target every operand is zero and carry_in was loaded as zero, so
    // the digit and the carry come out as zero without further gating.
    esu_segment_resolve u_resolve (
        .sum       (sum_operand),
        .carry     (carry_operand),
        .count     (count_operand),
        .pending   (pending_operand),
        .carry_in  (carry_in),
        .digit     (digit_next),
        .count_out (count_out)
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
