// Streaming normalizer that keeps the leading digits of each pass for the rounder.
module esu_normalizer (
    input  logic        clk,
    input  logic        reset,

    input  logic        digit_bus_valid,
    input  logic        digit_bus_slot,
    input  logic [55:0] digit_bus_digit,

    input  logic        pass_info_valid,
    input  logic        pass_info_slot,
    input  logic [5:0]  pass_info_context,
    input  logic [5:0]  pass_info_record,
    input  logic [1:0]  pass_info_rmode,

    output logic        sum_valid,
    output logic        sum_sign,
    output logic [5:0]  sum_index,          // digit of the leading one, or 41 when the sum overflows
    output logic [55:0] sum_top,
    output logic [55:0] sum_below,
    output logic        sum_sticky,         // OR of every magnitude bit under sum_below
    output logic [5:0]  sum_context,
    output logic [5:0]  sum_record,
    output logic [1:0]  sum_rmode
);

    localparam logic [5:0] LAST_DIGIT = 6'd41;

    // SLOT STATE
    logic [5:0]  digit_count      [2];
    logic [55:0] previous         [2];      // digit i-1
    logic        previous_nonzero [2];
    logic        lower_nonzero    [2];      // OR of digits 0 to i-2

    // The positive hypothesis reads the digits as they are.
    logic [5:0]  positive_index  [2];
    logic [55:0] positive_top    [2];
    logic [55:0] positive_below  [2];
    logic        positive_sticky [2];

    // The negative hypothesis keeps raw digits and the carry of the negation into the
    // top digit. The carry into the digit below is the inverse of the sticky bit,
    // because the low part of the magnitude is zero exactly when the raw low part is.
    logic [5:0]  negative_index  [2];
    logic [55:0] negative_top    [2];
    logic [55:0] negative_below  [2];
    logic        negative_sticky [2];
    logic        negative_carry  [2];

    logic [5:0]  info_context [2];
    logic [5:0]  info_record  [2];
    logic [1:0]  info_rmode   [2];

    // DIGIT CLASS
    logic digit_zero;
    logic digit_ones;

    assign digit_zero = (digit_bus_digit == 56'd0);
    assign digit_ones = (digit_bus_digit == {56{1'b1}});

    // PER SLOT UPDATE
    logic        active        [2];
    logic        first         [2];
    logic [55:0] previous_used [2];
    logic        lower_used    [2];
    logic        carry_in      [2];
    logic        positive_load [2];
    logic        negative_load [2];

    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            active[slot]        = digit_bus_valid & (digit_bus_slot == slot[0]);
            first[slot]         = (digit_count[slot] == 6'd0);
            previous_used[slot] = first[slot] ? 56'd0 : previous[slot];
            lower_used[slot]    = !first[slot] & lower_nonzero[slot];
            carry_in[slot]      = first[slot] | !(lower_nonzero[slot] | previous_nonzero[slot]);
            positive_load[slot] = first[slot] | !digit_zero;
            negative_load[slot] = first[slot] | !(carry_in[slot] ? digit_zero : digit_ones);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int slot = 0; slot < 2; slot++) begin
                digit_count[slot] <= 6'd0;
            end
        end else begin
            for (int slot = 0; slot < 2; slot++) begin
                if (active[slot]) begin
                    digit_count[slot] <= (digit_count[slot] == LAST_DIGIT) ? 6'd0 : digit_count[slot] + 6'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (active[slot]) begin
                previous[slot]         <= digit_bus_digit;
                previous_nonzero[slot] <= !digit_zero;
                lower_nonzero[slot]    <= lower_used[slot] | (!first[slot] & previous_nonzero[slot]);
            end
            if (active[slot] & positive_load[slot]) begin
                positive_index[slot]  <= digit_count[slot];
                positive_top[slot]    <= digit_bus_digit;
                positive_below[slot]  <= previous_used[slot];
                positive_sticky[slot] <= lower_used[slot];
            end
            if (active[slot] & negative_load[slot]) begin
                negative_index[slot]  <= digit_count[slot];
                negative_top[slot]    <= digit_bus_digit;
                negative_below[slot]  <= previous_used[slot];
                negative_sticky[slot] <= lower_used[slot];
                negative_carry[slot]  <= carry_in[slot];
            end
        end
    end

    // PASS INFORMATION
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (pass_info_valid & (pass_info_slot == slot[0])) begin
                info_context[slot] <= pass_info_context;
                info_record[slot]  <= pass_info_record;
                info_rmode[slot]   <= pass_info_rmode;
            end
        end
    end

    // FINAL DIGIT
    // Digit 41 sets the sign. When it also holds the leading digit of the magnitude, the
    // sum is at least 2^1222 and overflows in every mode. Only the index moves to 41 then
    // and the kept digits stay, to keep the bus digit out of the negation path.
    logic        final_slot;
    logic        final_digit;
    logic        sign;
    logic        positive_take;
    logic        negative_take;
    logic [55:0] magnitude_top;
    logic [55:0] magnitude_below;

    assign final_slot  = digit_bus_slot;
    assign final_digit = digit_bus_valid & (digit_count[final_slot] == LAST_DIGIT);
    assign sign        = digit_bus_digit[55];

    assign positive_take = !digit_zero;
    assign negative_take = !(carry_in[final_slot] ? digit_zero : digit_ones);

    // Negation of the two kept digits
    assign magnitude_top   = ~negative_top[final_slot] + {55'd0, negative_carry[final_slot]};
    assign magnitude_below = ~negative_below[final_slot] + {55'd0, !negative_sticky[final_slot]};

    // HANDOFF REGISTER
    always_ff @(posedge clk) begin
        if (reset) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= final_digit;
        end
    end

    always_ff @(posedge clk) begin
        if (final_digit) begin
            sum_sign    <= sign;
            if (sign) begin
                sum_index  <= negative_take ? LAST_DIGIT : negative_index[final_slot];
                sum_top    <= magnitude_top;
                sum_below  <= magnitude_below;
                sum_sticky <= negative_sticky[final_slot];
            end else begin
                sum_index  <= positive_take ? LAST_DIGIT : positive_index[final_slot];
                sum_top    <= positive_top[final_slot];
                sum_below  <= positive_below[final_slot];
                sum_sticky <= positive_sticky[final_slot];
            end
            sum_context <= info_context[final_slot];
            sum_record  <= info_record[final_slot];
            sum_rmode   <= info_rmode[final_slot];
        end
    end

endmodule
