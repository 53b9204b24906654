// Carry-save deposit compressor of one local segment, shared by the sets.
module esu_segment_deposit #(
    parameter int ACTIVE_SETS = 2
) (
    input  logic [ACTIVE_SETS-1:0]    set_select,     // one-hot depositing set, zero if none
    input  logic [ACTIVE_SETS*59-1:0] sum,
    input  logic [ACTIVE_SETS*59-1:0] carry,
    input  logic [ACTIVE_SETS*8-1:0]  count,
    input  logic [ACTIVE_SETS*10-1:0] pending,
    input  logic [223:0]              chunk,          // already complemented for negative chunks
    input  logic [3:0]                chunk_select,   // port p targets this segment
    input  logic [3:0]                chunk_negative,
    input  logic [2:0]                negative_chunks, // negative chunks aimed at this segment
    input  logic                      drain,
    output logic [58:0]               sum_next,
    output logic [58:0]               carry_next,
    output logic [7:0]                count_next,
    output logic [7:0]                count_current
);

    logic [58:0] sum_operand;
    logic [58:0] carry_operand;
    logic [9:0]  pending_operand;
    logic [3:0]  negative;
    logic [2:0]  negative_count;

    logic [58:0] operand [7];
    logic [58:0] sum1;
    logic [58:0] carry1;
    logic [58:0] sum2;
    logic [58:0] carry2;
    logic [58:0] sum3;
    logic [58:0] carry3;
    logic [58:0] sum4;
    logic [58:0] carry4;
    logic [58:0] sum5;
    logic [58:0] carry5;

    logic [4:0] adjust;
    logic [7:0] count_kept;

    // SET SELECT
    always_comb begin
        sum_operand = '0;
        carry_operand = '0;
        count_current = '0;
        pending_operand = '0;
        for (int s = 0; s < ACTIVE_SETS; s++) begin
            if (set_select[s]) begin
                sum_operand = sum_operand | sum[59*s +: 59];
                carry_operand = carry_operand | carry[59*s +: 59];
                count_current = count_current | count[8*s +: 8];
                pending_operand = pending_operand | pending[10*s +: 10];
            end
        end
    end

    // OPERANDS
    // The top bits of S and C are folded into K below, one deposit late.
    assign operand[0] = {3'b000, sum_operand[55:0]};
    assign operand[1] = {3'b000, carry_operand[55:0]};
    assign operand[2] = {3'b000, {46{pending_operand[9]}}, pending_operand};

    for (genvar p = 0; p < 4; p++) begin : g_port
        assign operand[3+p] = {3'b000, chunk[56*p +: 56] & {56{chunk_select[p]}}};
    end

    assign negative = chunk_negative & chunk_select;

    // COMPRESSOR TREE
    // Each negative chunk needs a +1, which goes into the free LSB of one carry vector.
    esu_csa #(.WIDTH(59)) u_level1_a (
        .a        (operand[0]),
        .b        (operand[1]),
        .c        (operand[3]),
        .carry_in (negative[0]),
        .sum      (sum1),
        .carry    (carry1)
    );

    esu_csa #(.WIDTH(59)) u_level1_b (
        .a        (operand[4]),
        .b        (operand[5]),
        .c        (operand[6]),
        .carry_in (negative[1]),
        .sum      (sum2),
        .carry    (carry2)
    );

    esu_csa #(.WIDTH(59)) u_level2 (
        .a        (sum1),
        .b        (carry1),
        .c        (sum2),
        .carry_in (negative[2]),
        .sum      (sum3),
        .carry    (carry3)
    );

    esu_csa #(.WIDTH(59)) u_level3 (
        .a        (carry2),
        .b        (operand[2]),
        .c        (sum3),
        .carry_in (negative[3]),
        .sum      (sum4),
        .carry    (carry4)
    );

    esu_csa #(.WIDTH(59)) u_level4 (
        .a        (sum4),
        .b        (carry4),
        .c        (carry3),
        .carry_in (1'b0),
        .sum      (sum5),
        .carry    (carry5)
    );

    assign sum_next = sum5;
    assign carry_next = carry5;

    // CARRY COUNT
    // K takes the overflow that the previous deposit left in the top bits of
    // S and C, so its adder starts from registers and runs beside the tree.
    // A complemented chunk and a sign-extended negative pending value each
    // add 2^56 too much and take one off.
    assign negative_count = negative_chunks + {2'b00, pending_operand[9]};

    assign adjust = {2'b00, sum_operand[58:56]} + {2'b00, carry_operand[58:56]} - {2'b00, negative_count};
    assign count_kept = count_current + {{3{adjust[4]}}, adjust};
    assign count_next = drain ? {{3{adjust[4]}}, adjust} : count_kept;

endmodule
