// Exact FP64 vector-sum unit: front end, six accumulator banks on a ring, back end and test access.
module elorn_esu (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         op_valid,
    output logic         op_ready,
    input  logic [511:0] op_data,
    input  logic [7:0]   op_lane_en,
    input  logic [5:0]   op_ctx,
    input  logic         op_last,

    output logic         res_valid,
    input  logic         res_ready,
    output logic [63:0]  res_data,
    output logic [2:0]   res_flags,
    output logic [5:0]   res_ctx,

    input  logic         reg_req,
    output logic         reg_ack,
    input  logic         reg_write,
    input  logic [5:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic [31:0]  reg_rdata,

    input  logic         tck,
    input  logic         tap_tms,
    input  logic         tap_tdi,
    output logic         tap_tdo,

    input  logic [23:0]  scan_in,
    output logic [23:0]  scan_out,
    input  logic         scan_en,
    input  logic         test_mode
);

    // Active sets per bank. The banks are one hardened partition, so they keep their own default,
    // and this value must equal it.
    localparam int ACTIVE_SETS = 2;
    localparam int SET_BITS = (ACTIVE_SETS > 2) ? 2 : 1;

    // RESET
    logic reset;
    logic bank_rst_n;
    logic ports_enabled;

    esu_reset_pipeline u_reset_pipeline (
        .clk           (clk),
        .rst_n         (rst_n),
        .reset         (reset),
        .bank_rst_n    (bank_rst_n),
        .ports_enabled (ports_enabled)
    );

    // FRONT END
    logic [1:0]            rmode;
    logic                  result_taken;
    logic                  bist_request;
    logic                  bist_quiet;
    logic                  contexts_lost_set;
    logic                  pass_info_valid;
    logic                  pass_info_slot;
    logic [5:0]            pass_info_context;
    logic [5:0]            pass_info_record;
    logic [1:0]            pass_info_rmode;
    logic [5:0]            bank_dep_valid;
    logic [6*SET_BITS-1:0] bank_dep_set;
    logic [23:0]           bank_port_valid;
    logic [23:0]           bank_port_neg;
    logic [71:0]           bank_port_index;
    logic [1343:0]         bank_port_chunk;
    logic [5:0]            bank_pass_start;
    logic [6*SET_BITS-1:0] bank_pass_set;
    logic [5:0]            bank_pass_slot;
    logic [5:0]            bank_mem_valid;
    logic [5:0]            bank_mem_write;
    logic [6*SET_BITS-1:0] bank_mem_set;
    logic [35:0]           bank_mem_context;
    logic [11:0]           bank_mem_step;

    esu_front_end #(
        .ACTIVE_SETS (ACTIVE_SETS)
    ) u_front_end (
        .clk               (clk),
        .reset             (reset),
        .ports_enabled     (ports_enabled),
        .rmode             (rmode),
        .op_valid          (op_valid),
        .op_ready          (op_ready),
        .op_data           (op_data),
        .op_lane_en        (op_lane_en),
        .op_ctx            (op_ctx),
        .op_last           (op_last),
        .result_taken      (result_taken),
        .bist_request      (bist_request),
        .bist_quiet        (bist_quiet),
        .contexts_lost_set (contexts_lost_set),
        .pass_info_valid   (pass_info_valid),
        .pass_info_slot    (pass_info_slot),
        .pass_info_context (pass_info_context),
        .pass_info_record  (pass_info_record),
        .pass_info_rmode   (pass_info_rmode),
        .bank_dep_valid    (bank_dep_valid),
        .bank_dep_set      (bank_dep_set),
        .bank_port_valid   (bank_port_valid),
        .bank_port_neg     (bank_port_neg),
        .bank_port_index   (bank_port_index),
        .bank_port_chunk   (bank_port_chunk),
        .bank_pass_start   (bank_pass_start),
        .bank_pass_set     (bank_pass_set),
        .bank_pass_slot    (bank_pass_slot),
        .bank_mem_valid    (bank_mem_valid),
        .bank_mem_write    (bank_mem_write),
        .bank_mem_set      (bank_mem_set),
        .bank_mem_context  (bank_mem_context),
        .bank_mem_step     (bank_mem_step)
    );

    // BANKS
    // Bank b drives ring_in of bank (b + 1) % 6 through wire only.
    logic [3:0]            macro_select;
    logic                  bist_start;
    logic [5:0]            ring_pass_valid;
    logic [6*SET_BITS-1:0] ring_pass_set;
    logic [5:0]            ring_pass_slot;
    logic [17:0]           ring_pass_index;
    logic [59:0]           ring_pass_carry;
    logic [5:0]            ring_drain_valid;
    logic [6*SET_BITS-1:0] ring_drain_set;
    logic [17:0]           ring_drain_index;
    logic [47:0]           ring_drain_value;
    logic [5:0]            bank_digit_valid;
    logic [5:0]            bank_digit_slot;
    logic [335:0]          bank_digit;
    logic [5:0]            bank_bist_done;
    logic [5:0]            bank_bist_fail;
    logic [47:0]           bank_bist_fail_address;
    logic [35:0]           bank_bist_fail_bit;
    logic [191:0]          bank_bist_signature;

    // BANKS
    // The ring runs from each bank straight into the next, with no top cell between them.
    /* verilator lint_off PINCONNECTEMPTY */
    esu_bank u_bank0 (
        .clk                  (clk),
        .rst_n                (bank_rst_n),
        .bank_first           (1'b1),
        .bank_last            (1'b0),
        .dep_valid            (bank_dep_valid[0]),
        .dep_set              (bank_dep_set[SET_BITS*0 +: SET_BITS]),
        .port_valid           (bank_port_valid[0 +: 4]),
        .port_neg             (bank_port_neg[0 +: 4]),
        .port_index           (bank_port_index[0 +: 12]),
        .port_chunk           (bank_port_chunk[0 +: 224]),
        .pass_start           (bank_pass_start[0]),
        .pass_set             (bank_pass_set[SET_BITS*0 +: SET_BITS]),
        .pass_slot            (bank_pass_slot[0]),
        .mem_valid            (bank_mem_valid[0]),
        .mem_write            (bank_mem_write[0]),
        .mem_set              (bank_mem_set[SET_BITS*0 +: SET_BITS]),
        .mem_context          (bank_mem_context[0 +: 6]),
        .mem_step             (bank_mem_step[0 +: 2]),
        .bist_start           (bist_start),
        .bist_select          (macro_select[0]),
        .ring_in_pass_valid   (ring_pass_valid[5]),
        .ring_in_pass_set     (ring_pass_set[SET_BITS*5 +: SET_BITS]),
        .ring_in_pass_slot    (ring_pass_slot[5]),
        .ring_in_pass_index   (ring_pass_index[15 +: 3]),
        .ring_in_pass_carry   (ring_pass_carry[50 +: 10]),
        .ring_in_drain_valid  (ring_drain_valid[5]),
        .ring_in_drain_set    (ring_drain_set[SET_BITS*5 +: SET_BITS]),
        .ring_in_drain_index  (ring_drain_index[15 +: 3]),
        .ring_in_drain_value  (ring_drain_value[40 +: 8]),
        .scan_in              (scan_in[0 +: 4]),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .ring_out_pass_valid  (ring_pass_valid[0]),
        .ring_out_pass_set    (ring_pass_set[SET_BITS*0 +: SET_BITS]),
        .ring_out_pass_slot   (ring_pass_slot[0]),
        .ring_out_pass_index  (ring_pass_index[0 +: 3]),
        .ring_out_pass_carry  (ring_pass_carry[0 +: 10]),
        .ring_out_drain_valid (ring_drain_valid[0]),
        .ring_out_drain_set   (ring_drain_set[SET_BITS*0 +: SET_BITS]),
        .ring_out_drain_index (ring_drain_index[0 +: 3]),
        .ring_out_drain_value (ring_drain_value[0 +: 8]),
        .digit_valid          (bank_digit_valid[0]),
        .digit_slot           (bank_digit_slot[0]),
        .digit                (bank_digit[0 +: 56]),
        .bist_done            (bank_bist_done[0]),
        .bist_fail            (bank_bist_fail[0]),
        .bist_fail_address    (bank_bist_fail_address[0 +: 8]),
        .bist_fail_bit        (bank_bist_fail_bit[0 +: 6]),
        .bist_signature       (bank_bist_signature[0 +: 32]),
        .scan_out             ()
    );

    esu_bank u_bank1 (
        .clk                  (clk),
        .rst_n                (bank_rst_n),
        .bank_first           (1'b0),
        .bank_last            (1'b0),
        .dep_valid            (bank_dep_valid[1]),
        .dep_set              (bank_dep_set[SET_BITS*1 +: SET_BITS]),
        .port_valid           (bank_port_valid[4 +: 4]),
        .port_neg             (bank_port_neg[4 +: 4]),
        .port_index           (bank_port_index[12 +: 12]),
        .port_chunk           (bank_port_chunk[224 +: 224]),
        .pass_start           (bank_pass_start[1]),
        .pass_set             (bank_pass_set[SET_BITS*1 +: SET_BITS]),
        .pass_slot            (bank_pass_slot[1]),
        .mem_valid            (bank_mem_valid[1]),
        .mem_write            (bank_mem_write[1]),
        .mem_set              (bank_mem_set[SET_BITS*1 +: SET_BITS]),
        .mem_context          (bank_mem_context[6 +: 6]),
        .mem_step             (bank_mem_step[2 +: 2]),
        .bist_start           (bist_start),
        .bist_select          (macro_select[0]),
        .ring_in_pass_valid   (ring_pass_valid[0]),
        .ring_in_pass_set     (ring_pass_set[SET_BITS*0 +: SET_BITS]),
        .ring_in_pass_slot    (ring_pass_slot[0]),
        .ring_in_pass_index   (ring_pass_index[0 +: 3]),
        .ring_in_pass_carry   (ring_pass_carry[0 +: 10]),
        .ring_in_drain_valid  (ring_drain_valid[0]),
        .ring_in_drain_set    (ring_drain_set[SET_BITS*0 +: SET_BITS]),
        .ring_in_drain_index  (ring_drain_index[0 +: 3]),
        .ring_in_drain_value  (ring_drain_value[0 +: 8]),
        .scan_in              (scan_in[4 +: 4]),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .ring_out_pass_valid  (ring_pass_valid[1]),
        .ring_out_pass_set    (ring_pass_set[SET_BITS*1 +: SET_BITS]),
        .ring_out_pass_slot   (ring_pass_slot[1]),
        .ring_out_pass_index  (ring_pass_index[3 +: 3]),
        .ring_out_pass_carry  (ring_pass_carry[10 +: 10]),
        .ring_out_drain_valid (ring_drain_valid[1]),
        .ring_out_drain_set   (ring_drain_set[SET_BITS*1 +: SET_BITS]),
        .ring_out_drain_index (ring_drain_index[3 +: 3]),
        .ring_out_drain_value (ring_drain_value[8 +: 8]),
        .digit_valid          (bank_digit_valid[1]),
        .digit_slot           (bank_digit_slot[1]),
        .digit                (bank_digit[56 +: 56]),
        .bist_done            (bank_bist_done[1]),
        .bist_fail            (bank_bist_fail[1]),
        .bist_fail_address    (bank_bist_fail_address[8 +: 8]),
        .bist_fail_bit        (bank_bist_fail_bit[6 +: 6]),
        .bist_signature       (bank_bist_signature[32 +: 32]),
        .scan_out             ()
    );

    esu_bank u_bank2 (
        .clk                  (clk),
        .rst_n                (bank_rst_n),
        .bank_first           (1'b0),
        .bank_last            (1'b0),
        .dep_valid            (bank_dep_valid[2]),
        .dep_set              (bank_dep_set[SET_BITS*2 +: SET_BITS]),
        .port_valid           (bank_port_valid[8 +: 4]),
        .port_neg             (bank_port_neg[8 +: 4]),
        .port_index           (bank_port_index[24 +: 12]),
        .port_chunk           (bank_port_chunk[448 +: 224]),
        .pass_start           (bank_pass_start[2]),
        .pass_set             (bank_pass_set[SET_BITS*2 +: SET_BITS]),
        .pass_slot            (bank_pass_slot[2]),
        .mem_valid            (bank_mem_valid[2]),
        .mem_write            (bank_mem_write[2]),
        .mem_set              (bank_mem_set[SET_BITS*2 +: SET_BITS]),
        .mem_context          (bank_mem_context[12 +: 6]),
        .mem_step             (bank_mem_step[4 +: 2]),
        .bist_start           (bist_start),
        .bist_select          (macro_select[0]),
        .ring_in_pass_valid   (ring_pass_valid[1]),
        .ring_in_pass_set     (ring_pass_set[SET_BITS*1 +: SET_BITS]),
        .ring_in_pass_slot    (ring_pass_slot[1]),
        .ring_in_pass_index   (ring_pass_index[3 +: 3]),
        .ring_in_pass_carry   (ring_pass_carry[10 +: 10]),
        .ring_in_drain_valid  (ring_drain_valid[1]),
        .ring_in_drain_set    (ring_drain_set[SET_BITS*1 +: SET_BITS]),
        .ring_in_drain_index  (ring_drain_index[3 +: 3]),
        .ring_in_drain_value  (ring_drain_value[8 +: 8]),
        .scan_in              (scan_in[8 +: 4]),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .ring_out_pass_valid  (ring_pass_valid[2]),
        .ring_out_pass_set    (ring_pass_set[SET_BITS*2 +: SET_BITS]),
        .ring_out_pass_slot   (ring_pass_slot[2]),
        .ring_out_pass_index  (ring_pass_index[6 +: 3]),
        .ring_out_pass_carry  (ring_pass_carry[20 +: 10]),
        .ring_out_drain_valid (ring_drain_valid[2]),
        .ring_out_drain_set   (ring_drain_set[SET_BITS*2 +: SET_BITS]),
        .ring_out_drain_index (ring_drain_index[6 +: 3]),
        .ring_out_drain_value (ring_drain_value[16 +: 8]),
        .digit_valid          (bank_digit_valid[2]),
        .digit_slot           (bank_digit_slot[2]),
        .digit                (bank_digit[112 +: 56]),
        .bist_done            (bank_bist_done[2]),
        .bist_fail            (bank_bist_fail[2]),
        .bist_fail_address    (bank_bist_fail_address[16 +: 8]),
        .bist_fail_bit        (bank_bist_fail_bit[12 +: 6]),
        .bist_signature       (bank_bist_signature[64 +: 32]),
        .scan_out             ()
    );

    esu_bank u_bank3 (
        .clk                  (clk),
        .rst_n                (bank_rst_n),
        .bank_first           (1'b0),
        .bank_last            (1'b0),
        .dep_valid            (bank_dep_valid[3]),
        .dep_set              (bank_dep_set[SET_BITS*3 +: SET_BITS]),
        .port_valid           (bank_port_valid[12 +: 4]),
        .port_neg             (bank_port_neg[12 +: 4]),
        .port_index           (bank_port_index[36 +: 12]),
        .port_chunk           (bank_port_chunk[672 +: 224]),
        .pass_start           (bank_pass_start[3]),
        .pass_set             (bank_pass_set[SET_BITS*3 +: SET_BITS]),
        .pass_slot            (bank_pass_slot[3]),
        .mem_valid            (bank_mem_valid[3]),
        .mem_write            (bank_mem_write[3]),
        .mem_set              (bank_mem_set[SET_BITS*3 +: SET_BITS]),
        .mem_context          (bank_mem_context[18 +: 6]),
        .mem_step             (bank_mem_step[6 +: 2]),
        .bist_start           (bist_start),
        .bist_select          (macro_select[0]),
        .ring_in_pass_valid   (ring_pass_valid[2]),
        .ring_in_pass_set     (ring_pass_set[SET_BITS*2 +: SET_BITS]),
        .ring_in_pass_slot    (ring_pass_slot[2]),
        .ring_in_pass_index   (ring_pass_index[6 +: 3]),
        .ring_in_pass_carry   (ring_pass_carry[20 +: 10]),
        .ring_in_drain_valid  (ring_drain_valid[2]),
        .ring_in_drain_set    (ring_drain_set[SET_BITS*2 +: SET_BITS]),
        .ring_in_drain_index  (ring_drain_index[6 +: 3]),
        .ring_in_drain_value  (ring_drain_value[16 +: 8]),
        .scan_in              (scan_in[12 +: 4]),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .ring_out_pass_valid  (ring_pass_valid[3]),
        .ring_out_pass_set    (ring_pass_set[SET_BITS*3 +: SET_BITS]),
        .ring_out_pass_slot   (ring_pass_slot[3]),
        .ring_out_pass_index  (ring_pass_index[9 +: 3]),
        .ring_out_pass_carry  (ring_pass_carry[30 +: 10]),
        .ring_out_drain_valid (ring_drain_valid[3]),
        .ring_out_drain_set   (ring_drain_set[SET_BITS*3 +: SET_BITS]),
        .ring_out_drain_index (ring_drain_index[9 +: 3]),
        .ring_out_drain_value (ring_drain_value[24 +: 8]),
        .digit_valid          (bank_digit_valid[3]),
        .digit_slot           (bank_digit_slot[3]),
        .digit                (bank_digit[168 +: 56]),
        .bist_done            (bank_bist_done[3]),
        .bist_fail            (bank_bist_fail[3]),
        .bist_fail_address    (bank_bist_fail_address[24 +: 8]),
        .bist_fail_bit        (bank_bist_fail_bit[18 +: 6]),
        .bist_signature       (bank_bist_signature[96 +: 32]),
        .scan_out             ()
    );

    esu_bank u_bank4 (
        .clk                  (clk),
        .rst_n                (bank_rst_n),
        .bank_first           (1'b0),
        .bank_last            (1'b0),
        .dep_valid            (bank_dep_valid[4]),
        .dep_set              (bank_dep_set[SET_BITS*4 +: SET_BITS]),
        .port_valid           (bank_port_valid[16 +: 4]),
        .port_neg             (bank_port_neg[16 +: 4]),
        .port_index           (bank_port_index[48 +: 12]),
        .port_chunk           (bank_port_chunk[896 +: 224]),
        .pass_start           (bank_pass_start[4]),
        .pass_set             (bank_pass_set[SET_BITS*4 +: SET_BITS]),
        .pass_slot            (bank_pass_slot[4]),
        .mem_valid            (bank_mem_valid[4]),
        .mem_write            (bank_mem_write[4]),
        .mem_set              (bank_mem_set[SET_BITS*4 +: SET_BITS]),
        .mem_context          (bank_mem_context[24 +: 6]),
        .mem_step             (bank_mem_step[8 +: 2]),
        .bist_start           (bist_start),
        .bist_select          (macro_select[0]),
        .ring_in_pass_valid   (ring_pass_valid[3]),
        .ring_in_pass_set     (ring_pass_set[SET_BITS*3 +: SET_BITS]),
        .ring_in_pass_slot    (ring_pass_slot[3]),
        .ring_in_pass_index   (ring_pass_index[9 +: 3]),
        .ring_in_pass_carry   (ring_pass_carry[30 +: 10]),
        .ring_in_drain_valid  (ring_drain_valid[3]),
        .ring_in_drain_set    (ring_drain_set[SET_BITS*3 +: SET_BITS]),
        .ring_in_drain_index  (ring_drain_index[9 +: 3]),
        .ring_in_drain_value  (ring_drain_value[24 +: 8]),
        .scan_in              (scan_in[16 +: 4]),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .ring_out_pass_valid  (ring_pass_valid[4]),
        .ring_out_pass_set    (ring_pass_set[SET_BITS*4 +: SET_BITS]),
        .ring_out_pass_slot   (ring_pass_slot[4]),
        .ring_out_pass_index  (ring_pass_index[12 +: 3]),
        .ring_out_pass_carry  (ring_pass_carry[40 +: 10]),
        .ring_out_drain_valid (ring_drain_valid[4]),
        .ring_out_drain_set   (ring_drain_set[SET_BITS*4 +: SET_BITS]),
        .ring_out_drain_index (ring_drain_index[12 +: 3]),
        .ring_out_drain_value (ring_drain_value[32 +: 8]),
        .digit_valid          (bank_digit_valid[4]),
        .digit_slot           (bank_digit_slot[4]),
        .digit                (bank_digit[224 +: 56]),
        .bist_done            (bank_bist_done[4]),
        .bist_fail            (bank_bist_fail[4]),
        .bist_fail_address    (bank_bist_fail_address[32 +: 8]),
        .bist_fail_bit        (bank_bist_fail_bit[24 +: 6]),
        .bist_signature       (bank_bist_signature[128 +: 32]),
        .scan_out             ()
    );

    esu_bank u_bank5 (
        .clk                  (clk),
        .rst_n                (bank_rst_n),
        .bank_first           (1'b0),
        .bank_last            (1'b1),
        .dep_valid            (bank_dep_valid[5]),
        .dep_set              (bank_dep_set[SET_BITS*5 +: SET_BITS]),
        .port_valid           (bank_port_valid[20 +: 4]),
        .port_neg             (bank_port_neg[20 +: 4]),
        .port_index           (bank_port_index[60 +: 12]),
        .port_chunk           (bank_port_chunk[1120 +: 224]),
        .pass_start           (bank_pass_start[5]),
        .pass_set             (bank_pass_set[SET_BITS*5 +: SET_BITS]),
        .pass_slot            (bank_pass_slot[5]),
        .mem_valid            (bank_mem_valid[5]),
        .mem_write            (bank_mem_write[5]),
        .mem_set              (bank_mem_set[SET_BITS*5 +: SET_BITS]),
        .mem_context          (bank_mem_context[30 +: 6]),
        .mem_step             (bank_mem_step[10 +: 2]),
        .bist_start           (bist_start),
        .bist_select          (macro_select[0]),
        .ring_in_pass_valid   (ring_pass_valid[4]),
        .ring_in_pass_set     (ring_pass_set[SET_BITS*4 +: SET_BITS]),
        .ring_in_pass_slot    (ring_pass_slot[4]),
        .ring_in_pass_index   (ring_pass_index[12 +: 3]),
        .ring_in_pass_carry   (ring_pass_carry[40 +: 10]),
        .ring_in_drain_valid  (ring_drain_valid[4]),
        .ring_in_drain_set    (ring_drain_set[SET_BITS*4 +: SET_BITS]),
        .ring_in_drain_index  (ring_drain_index[12 +: 3]),
        .ring_in_drain_value  (ring_drain_value[32 +: 8]),
        .scan_in              (scan_in[20 +: 4]),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .ring_out_pass_valid  (ring_pass_valid[5]),
        .ring_out_pass_set    (ring_pass_set[SET_BITS*5 +: SET_BITS]),
        .ring_out_pass_slot   (ring_pass_slot[5]),
        .ring_out_pass_index  (ring_pass_index[15 +: 3]),
        .ring_out_pass_carry  (ring_pass_carry[50 +: 10]),
        .ring_out_drain_valid (ring_drain_valid[5]),
        .ring_out_drain_set   (ring_drain_set[SET_BITS*5 +: SET_BITS]),
        .ring_out_drain_index (ring_drain_index[15 +: 3]),
        .ring_out_drain_value (ring_drain_value[40 +: 8]),
        .digit_valid          (bank_digit_valid[5]),
        .digit_slot           (bank_digit_slot[5]),
        .digit                (bank_digit[280 +: 56]),
        .bist_done            (bank_bist_done[5]),
        .bist_fail            (bank_bist_fail[5]),
        .bist_fail_address    (bank_bist_fail_address[40 +: 8]),
        .bist_fail_bit        (bank_bist_fail_bit[30 +: 6]),
        .bist_signature       (bank_bist_signature[160 +: 32]),
        .scan_out             ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Scan chains are stitched after placement.
    assign scan_out = 24'd0;

    // BACK END
    logic        digit_bus_valid;
    logic        digit_bus_slot;
    logic [55:0] digit_bus_digit;

    esu_digit_bus u_digit_bus (
        .clk              (clk),
        .reset            (reset),
        .bank_digit_valid (bank_digit_valid),
        .bank_digit_slot  (bank_digit_slot),
        .bank_digit       (bank_digit),
        .digit_bus_valid  (digit_bus_valid),
        .digit_bus_slot   (digit_bus_slot),
        .digit_bus_digit  (digit_bus_digit)
    );

    logic        sum_valid;
    logic        sum_sign;
    logic [5:0]  sum_index;
    logic [55:0] sum_top;
    logic [55:0] sum_below;
    logic        sum_sticky;
    logic [5:0]  sum_context;
    logic [5:0]  sum_record;
    logic [1:0]  sum_rmode;

    esu_normalizer u_normalizer (
        .clk               (clk),
        .reset             (reset),
        .digit_bus_valid   (digit_bus_valid),
        .digit_bus_slot    (digit_bus_slot),
        .digit_bus_digit   (digit_bus_digit),
        .pass_info_valid   (pass_info_valid),
        .pass_info_slot    (pass_info_slot),
        .pass_info_context (pass_info_context),
        .pass_info_record  (pass_info_record),
        .pass_info_rmode   (pass_info_rmode),
        .sum_valid         (sum_valid),
        .sum_sign          (sum_sign),
        .sum_index         (sum_index),
        .sum_top           (sum_top),
        .sum_below         (sum_below),
        .sum_sticky        (sum_sticky),
        .sum_context       (sum_context),
        .sum_record        (sum_record),
        .sum_rmode         (sum_rmode)
    );

    logic        result_valid;
    logic [63:0] result_data;
    logic [2:0]  result_flags;
    logic [5:0]  result_context;

    esu_rounder u_rounder (
        .clk            (clk),
        .reset          (reset),
        .sum_valid      (sum_valid),
        .sum_sign       (sum_sign),
        .sum_index      (sum_index),
        .sum_top        (sum_top),
        .sum_below      (sum_below),
        .sum_sticky     (sum_sticky),
        .sum_context    (sum_context),
        .sum_record     (sum_record),
        .sum_rmode      (sum_rmode),
        .result_valid   (result_valid),
        .result_data    (result_data),
        .result_flags   (result_flags),
        .result_context (result_context)
    );

    esu_result_queue u_result_queue (
        .clk            (clk),
        .reset          (reset),
        .ports_enabled  (ports_enabled),
        .result_valid   (result_valid),
        .result_data    (result_data),
        .result_flags   (result_flags),
        .result_context (result_context),
        .res_ready      (res_ready),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .res_flags      (res_flags),
        .res_ctx        (res_ctx),
        .result_taken   (result_taken)
    );

    // REGISTER PORT
    logic bist_busy;

    esu_register_port u_register_port (
        .clk               (clk),
        .reset             (reset),
        .ports_enabled     (ports_enabled),
        .bist_busy         (bist_busy),
        .contexts_lost_set (contexts_lost_set),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .rmode             (rmode)
    );

    // TEST ACCESS
    logic        start_toggle;
    logic        bist_done;
    logic        selected_fail;
    logic [7:0]  selected_fail_address;
    logic [5:0]  selected_fail_bit;
    logic [31:0] selected_signature;

    esu_tap u_tap (
        .tck               (tck),
        .clk               (clk),
        .test_mode         (test_mode),
        .tms               (tap_tms),
        .tdi               (tap_tdi),
        .tdo               (tap_tdo),
        .start_toggle      (start_toggle),
        .macro_select      (macro_select),
        .bist_done         (bist_done),
        .bist_fail         (selected_fail),
        .bist_fail_address (selected_fail_address),
        .bist_fail_bit     (selected_fail_bit),
        .bist_signature    (selected_signature)
    );

    esu_bist_control u_bist_control (
        .clk          (clk),
        .reset        (reset),
        .start_toggle (start_toggle),
        .bist_quiet   (bist_quiet),
        .bank_done    (bank_bist_done),
        .bist_request (bist_request),
        .bist_start   (bist_start),
        .bist_busy    (bist_busy),
        .done         (bist_done)
    );

    esu_bist_result_mux u_bist_result_mux (
        .bank_select       (macro_select[3:1]),
        .bank_fail         (bank_bist_fail),
        .bank_fail_address (bank_bist_fail_address),
        .bank_fail_bit     (bank_bist_fail_bit),
        .bank_signature    (bank_bist_signature),
        .fail              (selected_fail),
        .fail_address      (selected_fail_address),
        .fail_bit          (selected_fail_bit),
        .signature         (selected_signature)
    );

endmodule
