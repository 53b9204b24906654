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

    logic [57:0] total;
    logic [9:0]  count_base;
    logic [9:0]  count_minus_one;
    logic [9:0]  count_plus_one;
    logic [9:0]  count_plus_two;

    // SEGMENT ADD
    // The total lies in [-2^10, 2^57 + 2^10), so bits 57:56 give its floor
    // quotient by 2^56 exactly: 0, 1, 2, or -1 for the pattern 11.
    assign total = partial_sum + partial_carry;
    assign digit = total[55:0];

    // OUTGOING COUNT
    // The candidates are formed beside the wide add and picked by its top bits.
    assign count_base = {{2{count[7]}}, count} + {7'd0, sum_top} + {7'd0, carry_top};
    assign count_minus_one = count_base - 10'd1;
    assign count_plus_one = count_base + 10'd1;
    assign count_plus_two = count_base + 10'd2;

    always_comb begin
        case (total[57:56])
            2'b00:   count_out = count_base;
            2'b01:   count_out = count_plus_one;
            2'b10:   count_out = count_plus_two;
            default: count_out = count_minus_one;
        endcase
    end

endmodule
