// Pair stage: picks per group of four lanes the pairing with the fewest colliding pairs.
module esu_pairing (
    input  logic [7:0]  lane_deposit,
    input  logic [23:0] lane_bank,
    output logic [3:0]  pairing,       // per group {pick (03,12), pick (02,13)}
    output logic [7:0]  slot_deposit,
    output logic [3:0]  pair_collide,
    output logic        two_cycles
);

    logic [5:0] bank_onehot [8];
    logic [5:0] bank_reach [8];

    // BANK REACH
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        assign bank_onehot[lane] = 6'b000001 << lane_bank[3*lane +: 3];
        // Banks k%6 and its two ring neighbours: a second lane whose low bank
        // falls in here shares a bank with this lane.
        assign bank_reach[lane] = bank_onehot[lane]
                                | {bank_onehot[lane][4:0], bank_onehot[lane][5]}
                                | {bank_onehot[lane][0], bank_onehot[lane][5:1]};
    end

    // PAIRINGS PER GROUP
    for (genvar group = 0; group < 2; group++) begin : g_group
        localparam int L0 = 4 * group;
        localparam int L1 = 4 * group + 1;
        localparam int L2 = 4 * group + 2;
        localparam int L3 = 4 * group + 3;

        logic       collide_01;
        logic       collide_02;
        logic       collide_03;
        logic       collide_12;
        logic       collide_13;
        logic       collide_23;
        logic [1:0] count_a;
        logic [1:0] count_b;
        logic [1:0] count_c;
        logic       pick_a;
        logic       pick_b;
        logic       pick_c;

        assign collide_01 = lane_deposit[L0] & lane_deposit[L1] & |(bank_onehot[L0] & bank_reach[L1]);
        assign collide_02 = lane_deposit[L0] & lane_deposit[L2] & |(bank_onehot[L0] & bank_reach[L2]);
        assign collide_03 = lane_deposit[L0] & lane_deposit[L3] & |(bank_onehot[L0] & bank_reach[L3]);
        assign collide_12 = lane_deposit[L1] & lane_deposit[L2] & |(bank_onehot[L1] & bank_reach[L2]);
        assign collide_13 = lane_deposit[L1] & lane_deposit[L3] & |(bank_onehot[L1] & bank_reach[L3]);
        assign collide_23 = lane_deposit[L2] & lane_deposit[L3] & |(bank_onehot[L2] & bank_reach[L3]);

        // (01,23), then (02,13), then (03,12); ties go to the first listed
        assign count_a = {1'b0, collide_01} + {1'b0, collide_23};
        assign count_b = {1'b0, collide_02} + {1'b0, collide_13};
        assign count_c = {1'b0, collide_03} + {1'b0, collide_12};
        assign pick_a = (count_a <= count_b) & (count_a <= count_c);
        assign pick_b = !pick_a & (count_b <= count_c);
        assign pick_c = !pick_a & !pick_b;

        // Only the deposit bits are permuted here. The lanes travel to the
        // arbiter in input order, which keeps this stage's select fanout small.
        assign pairing[2*group] = pick_b;
        assign pairing[2*group+1] = pick_c;
        assign slot_deposit[L0] = lane_deposit[L0];
        assign slot_deposit[L1] = pick_a ? lane_deposit[L1] : (pick_b ? lane_deposit[L2] : lane_deposit[L3]);
        assign slot_deposit[L2] = pick_a ? lane_deposit[L2] : lane_deposit[L1];
        assign slot_deposit[L3] = pick_c ? lane_deposit[L2] : lane_deposit[L3];

        assign pair_collide[2*group] = pick_a ? collide_01 : (pick_b ? collide_02 : collide_03);
        assign pair_collide[2*group+1] = pick_a ? collide_23 : (pick_b ? collide_13 : collide_12);
    end

    assign two_cycles = |pair_collide;

endmodule
