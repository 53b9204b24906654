// Unpack stage: eight lane decoders, the beat's special-value summary and the stage register.
module esu_unpack (
    input  logic         clk,
    input  logic         reset,
    input  logic         beat_valid,
    input  logic [511:0] beat_data,
    input  logic [7:0]   beat_lane_en,
    input  logic [5:0]   beat_context,
    input  logic         beat_last,
    input  logic [1:0]   beat_rmode,
    output logic         unpacked_valid,
    output logic [5:0]   unpacked_context,
    output logic         unpacked_last,
    output logic [1:0]   unpacked_rmode,
    output logic [5:0]   unpacked_record,
    output logic [7:0]   lane_deposit,
    output logic [7:0]   lane_sign,
    output logic [423:0] lane_significand,
    output logic [47:0]  lane_offset,
    output logic [23:0]  lane_bank,
    output logic [23:0]  lane_index
);

    logic [7:0]   deposit;
    logic [7:0]   sign;
    logic [423:0] significand;
    logic [47:0]  offset;
    logic [23:0]  bank;
    logic [23:0]  index;
    logic [7:0]   nan;
    logic [7:0]   signalling_nan;
    logic [7:0]   positive_inf;
    logic [7:0]   negative_inf;
    logic [7:0]   not_negative_zero;
    logic [7:0]   not_positive_zero;
    logic [5:0]   record;

    // LANES
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        esu_unpack_lane u_lane (
            .enable            (beat_lane_en[lane]),
            .element           (beat_data[64*lane +: 64]),
            .deposit           (deposit[lane]),
            .sign              (sign[lane]),
            .significand       (significand[53*lane +: 53]),
            .offset            (offset[6*lane +: 6]),
            .bank              (bank[3*lane +: 3]),
            .index             (index[3*lane +: 3]),
            .nan               (nan[lane]),
            .signalling_nan    (signalling_nan[lane]),
            .positive_inf      (positive_inf[lane]),
            .negative_inf      (negative_inf[lane]),
            .not_negative_zero (not_negative_zero[lane]),
            .not_positive_zero (not_positive_zero[lane])
        );
    end

    // BEAT SUMMARY
    assign record[0] = |nan;
    assign record[1] = |signalling_nan;
    assign record[2] = |positive_inf;
    assign record[3] = |negative_inf;
    assign record[4] = |not_negative_zero;
    assign record[5] = |not_positive_zero;

    // STAGE REGISTER
    always_ff @(posedge clk) begin
        if (reset) begin
            unpacked_valid <= 1'b0;
        end else begin
            unpacked_valid <= beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        unpacked_context <= beat_context;
        unpacked_last <= beat_last;
        unpacked_rmode <= beat_rmode;
        unpacked_record <= record;
        lane_deposit <= deposit;
        lane_sign <= sign;
        lane_significand <= significand;
        lane_offset <= offset;
        lane_bank <= bank;
        lane_index <= index;
    end

endmodule
