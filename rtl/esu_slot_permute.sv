// Moves the lanes of each group of four into the slots of the chosen pairing.
module esu_slot_permute (
    input  logic [3:0]   pairing,
    input  logic [7:0]   lane_sign,
    input  logic [423:0] lane_significand,
    input  logic [47:0]  lane_offset,
    input  logic [23:0]  lane_bank,
    input  logic [23:0]  lane_index,
    output logic [7:0]   slot_sign,
    output logic [423:0] slot_significand,
    output logic [47:0]  slot_offset,
    output logic [23:0]  slot_bank,
    output logic [23:0]  slot_index
);

    localparam int LANE_BITS = 1 + 53 + 6 + 3 + 3;

    logic [LANE_BITS-1:0] lane_record [8];
    logic [LANE_BITS-1:0] slot_record [8];

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        assign lane_record[lane] = {
            lane_sign[lane],
            lane_significand[53*lane +: 53],
            lane_offset[6*lane +: 6],
            lane_bank[3*lane +: 3],
            lane_index[3*lane +: 3]
        };
    end

    // (01,23) keeps the order, (02,13) and (03,12) move lanes 1 to 3
    for (genvar group = 0; group < 2; group++) begin : g_group
        localparam int L0 = 4 * group;
        localparam int L1 = 4 * group + 1;
        localparam int L2 = 4 * group + 2;
        localparam int L3 = 4 * group + 3;

        logic pick_b;
        logic pick_c;

        assign pick_b = pairing[2*group];
        assign pick_c = pairing[2*group+1];

        assign slot_record[L0] = lane_record[L0];
        assign slot_record[L1] = pick_c ? lane_record[L3] : (pick_b ? lane_record[L2] : lane_record[L1]);
        assign slot_record[L2] = (pick_b | pick_c) ? lane_record[L1] : lane_record[L2];
        assign slot_record[L3] = pick_c ? lane_record[L2] : lane_record[L3];
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
        assign slot_sign[slot] = slot_record[slot][65];
        assign slot_significand[53*slot +: 53] = slot_record[slot][64:12];
        assign slot_offset[6*slot +: 6] = slot_record[slot][11:6];
        assign slot_bank[3*slot +: 3] = slot_record[slot][5:3];
        assign slot_index[3*slot +: 3] = slot_record[slot][2:0];
    end

endmodule
