// Resolves a compressed segment into one digit and its outgoing carry count.
module esu_segment_resolve (
    input  logic [57:0] partial_sum,
    input  logic [57:0] partial_carry,
    input  logic [7:0]  count,
    input  logic [2:0]  sum_top,        // overflow still held in S
    input  logic [2:0]  carry_top,      // overflow still held in C
    output logic [55:0] digit,
    output logic [9:0]  count_out
);

    logic [56:0] low;
    logic [1:0]  top_without_carry;
    logic [1:0]  top_with_carry;
    logic [9:0]  count_base;
    logic [9:0]  count_minus_one;
    logic [9:0]  count_plus_one;
    logic [9:0]  count_plus_two;
    logic [9:0]  count_without_carry;
    logic [9:0]  count_with_carry;

    // SEGMENT ADD
    // The total lies in [-2^10, 2^57 + 2^10), so its bits 57:56 give the floor
    // quotient by 2^56 exactly: 0, 1, 2, or -1 for the pattern 11. Only the
    // carry out of bit 55 arrives late, so both outcomes are prepared.
    assign low = {1'b0, partial_sum[55:0]} + {1'b0, partial_carry[55:0]};
    assign digit = low[55:0];
    assign top_without_carry = partial_sum[57:56] + partial_carry[57:56];
    assign top_with_carry = top_without_carry + 2'd1;

    // OUTGOING COUNT
    assign count_base = {{2{count[7]}}, count} + {7'd0, sum_top} + {7'd0, carry_top};
    assign count_minus_one = count_base - 10'd1;
    assign count_plus_one = count_base + 10'd1;
    assign count_plus_two = count_base + 10'd2;

    always_comb begin
        case (top_without_carry)
            2'b00:   count_without_carry = count_base;
            2'b01:   count_without_carry = count_plus_one;
            2'b10:   count_without_carry = count_plus_two;
            default: count_without_carry = count_minus_one;
        endcase
        case (top_with_carry)
            2'b00:   count_with_carry = count_base;
            2'b01:   count_with_carry = count_plus_one;
            2'b10:   count_with_carry = count_plus_two;
            default: count_with_carry = count_minus_one;
        endcase
    end

    assign count_out = low[56] ? count_with_carry : count_without_carry;

endmodule
