// Classifies one FP64 lane and splits its LSB position into segment and offset.
module esu_unpack_lane (
    input  logic        enable,
    input  logic [63:0] element,
    output logic        deposit,
    output logic        sign,
    output logic [52:0] significand,
    output logic [5:0]  offset,
    output logic [2:0]  bank,
    output logic [2:0]  index,
    output logic        nan,
    output logic        signalling_nan,
    output logic        positive_inf,
    output logic        negative_inf,
    output logic        not_negative_zero,
    output logic        not_positive_zero
);

    logic [10:0] exponent;
    logic [51:0] fraction;
    logic        exponent_zero;
    logic        exponent_max;
    logic        fraction_zero;
    logic        zero;
    logic [10:0] position;      // LSB position p
    logic [7:0]  group;         // p / 8
    logic [2:0]  group_residue; // (p / 8) % 7

    // CLASS
    assign exponent = element[62:52];
    assign fraction = element[51:0];
    assign sign = element[63];
    assign exponent_zero = (exponent == 11'd0);
    assign exponent_max = (exponent == 11'h7FF);
    assign fraction_zero = (fraction == 52'd0);
    assign zero = exponent_zero & fraction_zero;

    assign deposit = enable & !exponent_max & !zero;
    assign nan = enable & exponent_max & !fraction_zero;
    assign signalling_nan = nan & !fraction[51];
    assign positive_inf = enable & exponent_max & fraction_zero & !sign;
    assign negative_inf = enable & exponent_max & fraction_zero & sign;
    assign not_negative_zero = enable & !(zero & sign);
    assign not_positive_zero = enable & !(zero & !sign);

    // SIGNIFICAND AND POSITION
    assign significand = {!exponent_zero, fraction};
    assign position = exponent_zero ? 11'd0 : exponent - 11'd1;
    assign group = position[10:3];

    // Segment k = p / 56 and offset p % 56 come from one table over p / 8,
    // because 56 = 7 * 8 leaves the low three bits of p untouched.
    always_comb begin
        bank = 3'd0;
        index = 3'd0;
        group_residue = 3'd0;
        for (int g = 0; g < 256; g++) begin
            if (group == g[7:0]) begin
                bank = 3'((g / 7) % 6);
                index = 3'((g / 7) / 6);
                group_residue = 3'(g % 7);
            end
        end
    end

    assign offset = {group_residue, position[2:0]};

endmodule
