// Two-stage rounder from the leading digits of an exact sum to an FP64 result.
module esu_rounder (
    input  logic        clk,
    input  logic        reset,

    input  logic        sum_valid,
    input  logic        sum_sign,
    input  logic [5:0]  sum_index,
    input  logic [55:0] sum_top,
    input  logic [55:0] sum_below,
    input  logic        sum_sticky,
    input  logic [5:0]  sum_context,
    input  logic [5:0]  sum_record,         // {not_all_pos_zero, not_all_neg_zero, neg_inf, pos_inf, snan, nan}
    input  logic [1:0]  sum_rmode,

    output logic        result_valid,
    output logic [63:0] result_data,
    output logic [2:0]  result_flags,       // {invalid, overflow, inexact}
    output logic [5:0]  result_context
);

    // Mode 1 (RTZ) never rounds up and needs no decode
    localparam logic [1:0] RNE = 2'd0;
    localparam logic [1:0] RDN = 2'd2;
    localparam logic [1:0] RUP = 2'd3;

    localparam logic [63:0] QUIET_NAN = 64'h7FF8_0000_0000_0000;
    localparam logic [62:0] INFINITY  = 63'h7FF0_0000_0000_0000;
    localparam logic [62:0] LARGEST   = 63'h7FEF_FFFF_FFFF_FFFF;

    // ALIGN STAGE
    logic [5:0]  leading_zeros;
    logic        subnormal;
    logic [5:0]  shift;
    logic [52:0] window;                    // fraction and round bit
    logic [57:0] sticky_mask;
    logic [11:0] index_weight;

    // The ones below the top digit hold the count at 56 when the top digit is zero,
    // which happens only with index 41 and then still yields an overflowing exponent.
    esu_leading_zeros u_leading_zeros (
        .value ({sum_top, 8'hFF}),
        .count (leading_zeros)
    );

    // Below 2^52 the sum is a subnormal and is taken exactly. The shift of three puts
    // its bit 51 at the top of the fraction, so rounding finds nothing to add.
    assign subnormal = (sum_index == 6'd0) & (sum_top[55:52] == 4'd0);
    assign shift     = subnormal ? 6'd3 : leading_zeros;

    assign window       = 53'(({sum_top, sum_below} << shift) >> 58);
    assign sticky_mask  = {58{1'b1}} >> shift;
    assign index_weight = ({6'd0, sum_index} << 6) - ({6'd0, sum_index} << 3) + 12'd4;

    logic        aligned_valid;
    logic        aligned_sign;
    logic        aligned_zero;
    logic [11:0] aligned_exponent;
    logic [51:0] aligned_fraction;
    logic        aligned_round;
    logic        aligned_sticky;
    logic [5:0]  aligned_context;
    logic [3:0]  aligned_record;
    logic        aligned_nearest;           // RNE
    logic        aligned_away;              // directed mode that rounds away from zero
    logic        aligned_zero_negative;

    always_ff @(posedge clk) begin
        if (reset) begin
            aligned_valid <= 1'b0;
        end else begin
            aligned_valid <= sum_valid;
        end
    end

    // An exact zero is negative when every element was -0, and under RDN when the
    // elements were mixed. An empty vector reads as all +0.
    always_ff @(posedge clk) begin
        if (sum_valid) begin
            aligned_sign          <= sum_sign;
            aligned_zero          <= (sum_index == 6'd0) & (sum_top == 56'd0);
            aligned_exponent      <= subnormal ? 12'd0 : index_weight - {6'd0, leading_zeros};
            aligned_fraction      <= window[52:1];
            aligned_round         <= window[0];
            aligned_sticky        <= sum_sticky | (|({sum_top[1:0], sum_below} & sticky_mask));
            aligned_context       <= sum_context;
            aligned_record        <= sum_record[3:0];
            aligned_nearest       <= (sum_rmode == RNE);
            aligned_away          <= ((sum_rmode == RUP) & !sum_sign) | ((sum_rmode == RDN) & sum_sign);
            aligned_zero_negative <= sum_record[5] & (!sum_record[4] | (sum_rmode == RDN));
        end
    end

    // ROUND STAGE
    logic        lost;
    logic        increment;
    logic [62:0] incremented;
    logic [62:0] rounded;
    logic        overflow;
    logic        any_nan;
    logic        both_infinities;
    logic [63:0] finite_data;

    assign lost = aligned_round | aligned_sticky;

    assign increment = (aligned_nearest & aligned_round & (aligned_sticky | aligned_fraction[0]))
                     | (aligned_away & lost);

    // The incremented word is formed without the increment, which only selects it, and
    // overflow is taken from the operands, to keep the rounding decision off the carry chain.
    assign incremented = {aligned_exponent[10:0], aligned_fraction} + 63'd1;
    assign rounded     = increment ? incremented : {aligned_exponent[10:0], aligned_fraction};
    assign overflow = (aligned_exponent > 12'd2046)
                    | ((aligned_exponent == 12'd2046) & increment & (&aligned_fraction));

    assign any_nan         = aligned_record[0] | aligned_record[1];
    assign both_infinities = aligned_record[2] & aligned_record[3];

    always_comb begin
        if (aligned_zero) begin
            finite_data = {aligned_zero_negative, 63'd0};
        end else if (overflow) begin
            finite_data = {aligned_sign, (aligned_nearest | aligned_away) ? INFINITY : LARGEST};
        end else begin
            finite_data = {aligned_sign, rounded};
        end
    end

    // RESULT REGISTER
    always_ff @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= aligned_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (aligned_valid) begin
            result_context <= aligned_context;
            if (any_nan | both_infinities) begin
                result_data  <= QUIET_NAN;
                result_flags <= {any_nan ? aligned_record[1] : 1'b1, 2'b00};
            end else if (aligned_record[2] | aligned_record[3]) begin
                result_data  <= {aligned_record[3], INFINITY};
                result_flags <= 3'b000;
            end else begin
                result_data  <= finite_data;
                result_flags <= {1'b0, overflow, lost | overflow};
            end
        end
    end

endmodule
