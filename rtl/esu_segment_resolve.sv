// Resolves a carry-save segment into one digit and its outgoing carry count.
module esu_segment_resolve (
    input  logic [55:0] sum,
    input  logic [55:0] carry,
    input  logic [7:0]  count,
    input  logic [9:0]  pending,
    input  logic [9:0]  carry_in,
    output logic [55:0] digit,
    output logic [9:0]  count_out
);

    logic [10:0] offset;
    logic [57:0] partial_sum;
    logic [57:0] partial_carry;
    logic [57:0] total;
    logic [9:0]  count_wide;
    logic [9:0]  count_minus_one;
    logic [9:0]  count_plus_one;
    logic [9:0]  count_plus_two;

    // SMALL TERMS
    assign offset = {pending[9], pending} + {carry_in[9], carry_in};

    // SEGMENT ADD
    esu_csa #(.WIDTH(58)) u_merge (
        .a        ({2'b00, sum}),
        .b        ({2'b00, carry}),
        .c        ({{47{offset[10]}}, offset}),
        .carry_in (1'b0),
        .sum      (partial_sum),
        .carry    (partial_carry)
    );

    // The total lies in [-2^10, 2^57 + 2^10), so bits 57:56 give its floor
    // quotient by 2^56 exactly: 0, 1, 2, or -1 for the pattern 11.
    assign total = partial_sum + partial_carry;
    assign digit = total[55:0];

    // OUTGOING COUNT
    // The candidates are formed in parallel with the wide add and picked by its top bits.
    assign count_wide = {{2{count[7]}}, count};
    assign count_minus_one = count_wide - 10'd1;
    assign count_plus_one = count_wide + 10'd1;
    assign count_plus_two = count_wide + 10'd2;

    always_comb begin
        case (total[57:56])
            2'b00:   count_out = count_wide;
            2'b01:   count_out = count_plus_one;
            2'b10:   count_out = count_plus_two;
            default: count_out = count_minus_one;
        endcase
    end

endmodule
