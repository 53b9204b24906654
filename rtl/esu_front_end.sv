// Operand front end: input, unpack, pairing, beat queue, arbiter, transport and bank columns.
module esu_front_end #(
    parameter int ACTIVE_SETS = 2,
    localparam int SET_BITS = (ACTIVE_SETS > 2) ? 2 : 1
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  ports_enabled,
    input  logic [1:0]            rmode,

    input  logic                  op_valid,
    output logic                  op_ready,
    input  logic [511:0]          op_data,
    input  logic [7:0]            op_lane_en,
    input  logic [5:0]            op_ctx,
    input  logic                  op_last,

    input  logic                  result_taken,
    input  logic                  bist_request,
    output logic                  bist_quiet,
    output logic                  contexts_lost_set,

    output logic                  pass_info_valid,
    output logic                  pass_info_slot,
    output logic [5:0]            pass_info_context,
    output logic [5:0]            pass_info_record,
    output logic [1:0]            pass_info_rmode,

    // bank b in bits of the matching slice
    output logic [5:0]            bank_dep_valid,
    output logic [6*SET_BITS-1:0] bank_dep_set,
    output logic [23:0]           bank_port_valid,
    output logic [23:0]           bank_port_neg,
    output logic [71:0]           bank_port_index,
    output logic [1343:0]         bank_port_chunk,
    output logic [5:0]            bank_pass_start,
    output logic [6*SET_BITS-1:0] bank_pass_set,
    output logic [5:0]            bank_pass_slot,
    output logic [5:0]            bank_mem_valid,
    output logic [5:0]            bank_mem_write,
    output logic [6*SET_BITS-1:0] bank_mem_set,
    output logic [35:0]           bank_mem_context,
    output logic [11:0]           bank_mem_step
);

    localparam int QUEUE_DEPTH = 4;
    localparam int CONTROL_BITS = 1 + 4 + 6 + 2 + 1 + 6 + 8;
    localparam int DATA_BITS = 4 + 8 + 424 + 48 + 24 + 24;

    // INPUT
    logic         beat_pop;
    logic         beat_valid;
    logic [511:0] beat_data;
    logic [7:0]   beat_lane_en;
    logic [5:0]   beat_context;
    logic         beat_last;
    logic [1:0]   beat_rmode;
    logic         front_end_empty;

    esu_operand_input #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_operand_input (
        .clk             (clk),
        .reset           (reset),
        .ports_enabled   (ports_enabled),
        .bist_request    (bist_request),
        .beat_popped     (beat_pop),
        .rmode           (rmode),
        .op_valid        (op_valid),
        .op_ready        (op_ready),
        .op_data         (op_data),
        .op_lane_en      (op_lane_en),
        .op_ctx          (op_ctx),
        .op_last         (op_last),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_lane_en    (beat_lane_en),
        .beat_context    (beat_context),
        .beat_last       (beat_last),
        .beat_rmode      (beat_rmode),
        .front_end_empty (front_end_empty)
    );

    // UNPACK
    logic         unpacked_valid;
    logic [5:0]   unpacked_context;
    logic         unpacked_last;
    logic [1:0]   unpacked_rmode;
    logic [5:0]   unpacked_record;
    logic [7:0]   lane_deposit;
    logic [7:0]   lane_sign;
    logic [423:0] lane_significand;
    logic [47:0]  lane_offset;
    logic [23:0]  lane_bank;
    logic [23:0]  lane_index;

    esu_unpack u_unpack (
        .clk              (clk),
        .reset            (reset),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .beat_lane_en     (beat_lane_en),
        .beat_context     (beat_context),
        .beat_last        (beat_last),
        .beat_rmode       (beat_rmode),
        .unpacked_valid   (unpacked_valid),
        .unpacked_context (unpacked_context),
        .unpacked_last    (unpacked_last),
        .unpacked_rmode   (unpacked_rmode),
        .unpacked_record  (unpacked_record),
        .lane_deposit     (lane_deposit),
        .lane_sign        (lane_sign),
        .lane_significand (lane_significand),
        .lane_offset      (lane_offset),
        .lane_bank        (lane_bank),
        .lane_index       (lane_index)
    );

    // PAIR
    logic [3:0] pairing;
    logic [7:0] slot_deposit;
    logic [3:0] pair_collide;
    logic       two_cycles;

    esu_pairing u_pairing (
        .lane_deposit (lane_deposit),
        .lane_bank    (lane_bank),
        .pairing      (pairing),
        .slot_deposit (slot_deposit),
        .pair_collide (pair_collide),
        .two_cycles   (two_cycles)
    );

    // BEAT QUEUE
    logic                    head_valid;
    logic [CONTROL_BITS-1:0] head_control;
    logic [DATA_BITS-1:0]    head_data;
    logic                    head_two_cycles;
    logic [3:0]              head_collide;
    logic [5:0]              head_record;
    logic [1:0]              head_rmode;
    logic                    head_last;
    logic [5:0]              head_context;
    logic [7:0]              head_deposit;
    logic [3:0]              head_pairing;
    logic [7:0]              head_lane_sign;
    logic [423:0]            head_lane_significand;
    logic [47:0]             head_lane_offset;
    logic [23:0]             head_lane_bank;
    logic [23:0]             head_lane_index;

    esu_beat_queue #(
        .CONTROL_WIDTH (CONTROL_BITS),
        .DATA_WIDTH    (DATA_BITS),
        .DEPTH         (QUEUE_DEPTH)
    ) u_beat_queue (
        .clk          (clk),
        .reset        (reset),
        .push         (unpacked_valid),
        .push_control ({two_cycles, pair_collide, unpacked_record, unpacked_rmode, unpacked_last,
                        unpacked_context, slot_deposit}),
        .push_data    ({pairing, lane_sign, lane_significand, lane_offset, lane_bank, lane_index}),
        .pop          (beat_pop),
        .head_valid   (head_valid),
        .head_control (head_control),
        .head_data    (head_data)
    );

    assign {head_two_cycles, head_collide, head_record, head_rmode, head_last, head_context,
            head_deposit} = head_control;
    assign {head_pairing, head_lane_sign, head_lane_significand, head_lane_offset, head_lane_bank,
            head_lane_index} = head_data;

    // SLOTS
    logic [7:0]   head_sign;
    logic [423:0] head_significand;
    logic [47:0]  head_offset;
    logic [23:0]  head_bank;
    logic [23:0]  head_index;

    esu_slot_permute u_slot_permute (
        .pairing          (head_pairing),
        .lane_sign        (head_lane_sign),
        .lane_significand (head_lane_significand),
        .lane_offset      (head_lane_offset),
        .lane_bank        (head_lane_bank),
        .lane_index       (head_lane_index),
        .slot_sign        (head_sign),
        .slot_significand (head_significand),
        .slot_offset      (head_offset),
        .slot_bank        (head_bank),
        .slot_index       (head_index)
    );

    // ARBITER
    logic                command_deposit;
    logic [SET_BITS-1:0] command_deposit_set;
    logic [7:0]          command_slot_valid;
    logic                command_pass_start;
    logic [SET_BITS-1:0] command_pass_set;
    logic                command_pass_slot;
    logic                command_mem_valid;
    logic                command_mem_write;
    logic [SET_BITS-1:0] command_mem_set;
    logic [5:0]          command_mem_context;
    logic [1:0]          command_mem_step;

    esu_context_control #(
        .ACTIVE_SETS (ACTIVE_SETS)
    ) u_context_control (
        .clk                 (clk),
        .reset               (reset),
        .head_valid          (head_valid),
        .head_context        (head_context),
        .head_last           (head_last),
        .head_rmode          (head_rmode),
        .head_record         (head_record),
        .head_deposit        (head_deposit),
        .head_collide        (head_collide),
        .head_two_cycles     (head_two_cycles),
        .beat_pop            (beat_pop),
        .front_end_empty     (front_end_empty),
        .result_taken        (result_taken),
        .bist_request        (bist_request),
        .bist_quiet          (bist_quiet),
        .contexts_lost_set   (contexts_lost_set),
        .command_deposit     (command_deposit),
        .command_deposit_set (command_deposit_set),
        .command_slot_valid  (command_slot_valid),
        .command_pass_start  (command_pass_start),
        .command_pass_set    (command_pass_set),
        .command_pass_slot   (command_pass_slot),
        .command_mem_valid   (command_mem_valid),
        .command_mem_write   (command_mem_write),
        .command_mem_set     (command_mem_set),
        .command_mem_context (command_mem_context),
        .command_mem_step    (command_mem_step),
        .pass_info_valid     (pass_info_valid),
        .pass_info_slot      (pass_info_slot),
        .pass_info_context   (pass_info_context),
        .pass_info_record    (pass_info_record),
        .pass_info_rmode     (pass_info_rmode)
    );

    // TRANSPORT
    logic                spine_deposit;
    logic [SET_BITS-1:0] spine_deposit_set;
    logic [7:0]          spine_slot_valid;
    logic [7:0]          spine_sign;
    logic [423:0]        spine_significand;
    logic [47:0]         spine_offset;
    logic [23:0]         spine_bank;
    logic [23:0]         spine_index;
    logic                spine_pass_start;
    logic [SET_BITS-1:0] spine_pass_set;
    logic                spine_pass_slot;
    logic                spine_mem_valid;
    logic                spine_mem_write;
    logic [SET_BITS-1:0] spine_mem_set;
    logic [5:0]          spine_mem_context;
    logic [1:0]          spine_mem_step;

    esu_transport #(
        .ACTIVE_SETS (ACTIVE_SETS)
    ) u_transport (
        .clk                 (clk),
        .reset               (reset),
        .head_sign           (head_sign),
        .head_significand    (head_significand),
        .head_offset         (head_offset),
        .head_bank           (head_bank),
        .head_index          (head_index),
        .command_deposit     (command_deposit),
        .command_deposit_set (command_deposit_set),
        .command_slot_valid  (command_slot_valid),
        .command_pass_start  (command_pass_start),
        .command_pass_set    (command_pass_set),
        .command_pass_slot   (command_pass_slot),
        .command_mem_valid   (command_mem_valid),
        .command_mem_write   (command_mem_write),
        .command_mem_set     (command_mem_set),
        .command_mem_context (command_mem_context),
        .command_mem_step    (command_mem_step),
        .spine_deposit       (spine_deposit),
        .spine_deposit_set   (spine_deposit_set),
        .spine_slot_valid    (spine_slot_valid),
        .spine_sign          (spine_sign),
        .spine_significand   (spine_significand),
        .spine_offset        (spine_offset),
        .spine_bank          (spine_bank),
        .spine_index         (spine_index),
        .spine_pass_start    (spine_pass_start),
        .spine_pass_set      (spine_pass_set),
        .spine_pass_slot     (spine_pass_slot),
        .spine_mem_valid     (spine_mem_valid),
        .spine_mem_write     (spine_mem_write),
        .spine_mem_set       (spine_mem_set),
        .spine_mem_context   (spine_mem_context),
        .spine_mem_step      (spine_mem_step)
    );

    // BANK COLUMNS
    for (genvar column = 0; column < 3; column++) begin : g_column
        localparam int SOUTH = column;
        localparam int NORTH = 5 - column;

        logic [1:0]            dep_valid;
        logic [2*SET_BITS-1:0] dep_set;
        logic [7:0]            port_valid;
        logic [7:0]            port_neg;
        logic [23:0]           port_index;
        logic [447:0]          port_chunk;
        logic [1:0]            pass_start;
        logic [2*SET_BITS-1:0] pass_set;
        logic [1:0]            pass_slot;
        logic [1:0]            mem_valid;
        logic [1:0]            mem_write;
        logic [2*SET_BITS-1:0] mem_set;
        logic [11:0]           mem_context;
        logic [3:0]            mem_step;

        esu_align_column #(
            .ACTIVE_SETS (ACTIVE_SETS),
            .COLUMN      (column)
        ) u_align_column (
            .clk               (clk),
            .reset             (reset),
            .spine_deposit     (spine_deposit),
            .spine_deposit_set (spine_deposit_set),
            .spine_slot_valid  (spine_slot_valid),
            .spine_sign        (spine_sign),
            .spine_significand (spine_significand),
            .spine_offset      (spine_offset),
            .spine_bank        (spine_bank),
            .spine_index       (spine_index),
            .spine_pass_start  (spine_pass_start),
            .spine_pass_set    (spine_pass_set),
            .spine_pass_slot   (spine_pass_slot),
            .spine_mem_valid   (spine_mem_valid),
            .spine_mem_write   (spine_mem_write),
            .spine_mem_set     (spine_mem_set),
            .spine_mem_context (spine_mem_context),
            .spine_mem_step    (spine_mem_step),
            .dep_valid         (dep_valid),
            .dep_set           (dep_set),
            .port_valid        (port_valid),
            .port_neg          (port_neg),
            .port_index        (port_index),
            .port_chunk        (port_chunk),
            .pass_start        (pass_start),
            .pass_set          (pass_set),
            .pass_slot         (pass_slot),
            .mem_valid         (mem_valid),
            .mem_write         (mem_write),
            .mem_set           (mem_set),
            .mem_context       (mem_context),
            .mem_step          (mem_step)
        );

        assign bank_dep_valid[SOUTH] = dep_valid[0];
        assign bank_dep_valid[NORTH] = dep_valid[1];
        assign bank_dep_set[SET_BITS*SOUTH +: SET_BITS] = dep_set[0 +: SET_BITS];
        assign bank_dep_set[SET_BITS*NORTH +: SET_BITS] = dep_set[SET_BITS +: SET_BITS];
        assign bank_port_valid[4*SOUTH +: 4] = port_valid[3:0];
        assign bank_port_valid[4*NORTH +: 4] = port_valid[7:4];
        assign bank_port_neg[4*SOUTH +: 4] = port_neg[3:0];
        assign bank_port_neg[4*NORTH +: 4] = port_neg[7:4];
        assign bank_port_index[12*SOUTH +: 12] = port_index[11:0];
        assign bank_port_index[12*NORTH +: 12] = port_index[23:12];
        assign bank_port_chunk[224*SOUTH +: 224] = port_chunk[223:0];
        assign bank_port_chunk[224*NORTH +: 224] = port_chunk[447:224];
        assign bank_pass_start[SOUTH] = pass_start[0];
        assign bank_pass_start[NORTH] = pass_start[1];
        assign bank_pass_set[SET_BITS*SOUTH +: SET_BITS] = pass_set[0 +: SET_BITS];
        assign bank_pass_set[SET_BITS*NORTH +: SET_BITS] = pass_set[SET_BITS +: SET_BITS];
        assign bank_pass_slot[SOUTH] = pass_slot[0];
        assign bank_pass_slot[NORTH] = pass_slot[1];
        assign bank_mem_valid[SOUTH] = mem_valid[0];
        assign bank_mem_valid[NORTH] = mem_valid[1];
        assign bank_mem_write[SOUTH] = mem_write[0];
        assign bank_mem_write[NORTH] = mem_write[1];
        assign bank_mem_set[SET_BITS*SOUTH +: SET_BITS] = mem_set[0 +: SET_BITS];
        assign bank_mem_set[SET_BITS*NORTH +: SET_BITS] = mem_set[SET_BITS +: SET_BITS];
        assign bank_mem_context[6*SOUTH +: 6] = mem_context[5:0];
        assign bank_mem_context[6*NORTH +: 6] = mem_context[11:6];
        assign bank_mem_step[2*SOUTH +: 2] = mem_step[1:0];
        assign bank_mem_step[2*NORTH +: 2] = mem_step[3:2];
    end

endmodule
