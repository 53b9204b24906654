// One accumulator bank: seven local segments per active set, deposit, drains, park and final pass.
module esu_bank #(
    parameter int ACTIVE_SETS = 2,
    localparam int SET_BITS = (ACTIVE_SETS > 2) ? 2 : 1
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                bank_first,
    input  logic                bank_last,

    input  logic                dep_valid,
    input  logic [SET_BITS-1:0] dep_set,
    input  logic [3:0]          port_valid,
    input  logic [3:0]          port_neg,
    input  logic [11:0]         port_index,
    input  logic [223:0]        port_chunk,

    input  logic                pass_start,
    input  logic [SET_BITS-1:0] pass_set,
    input  logic                pass_slot,

    input  logic                mem_valid,
    input  logic                mem_write,
    input  logic [SET_BITS-1:0] mem_set,
    input  logic [5:0]          mem_context,
    input  logic [1:0]          mem_step,

    input  logic                bist_start,
    input  logic                bist_select,

    input  logic                ring_in_pass_valid,
    input  logic [SET_BITS-1:0] ring_in_pass_set,
    input  logic                ring_in_pass_slot,
    input  logic [2:0]          ring_in_pass_index,
    input  logic [9:0]          ring_in_pass_carry,
    input  logic                ring_in_drain_valid,
    input  logic [SET_BITS-1:0] ring_in_drain_set,
    input  logic [2:0]          ring_in_drain_index,
    input  logic [7:0]          ring_in_drain_value,

    input  logic [3:0]          scan_in,
    input  logic                scan_en,
    input  logic                test_mode,

    output logic                ring_out_pass_valid,
    output logic [SET_BITS-1:0] ring_out_pass_set,
    output logic                ring_out_pass_slot,
    output logic [2:0]          ring_out_pass_index,
    output logic [9:0]          ring_out_pass_carry,
    output logic                ring_out_drain_valid,
    output logic [SET_BITS-1:0] ring_out_drain_set,
    output logic [2:0]          ring_out_drain_index,
    output logic [7:0]          ring_out_drain_value,

    output logic                digit_valid,
    output logic                digit_slot,
    output logic [55:0]         digit,

    output logic                bist_done,
    output logic                bist_fail,
    output logic [7:0]          bist_fail_address,
    output logic [5:0]          bist_fail_bit,
    output logic [31:0]         bist_signature,

    output logic [3:0]          scan_out
);

    localparam int SEGMENTS = ACTIVE_SETS * 7;

    logic reset;
    logic bank_first_q;
    logic bank_last_q;

    logic [ACTIVE_SETS-1:0] deposit_next;
    logic [ACTIVE_SETS-1:0] deposit;         // one-hot depositing set
    logic [SET_BITS-1:0]    deposit_set;
    logic [27:0]            chunk_select_next;
    logic [27:0]            chunk_select;    // bit 7p+j: port p targets local segment j
    logic [3:0]             chunk_negative;
    logic [6:0][2:0]        negative_chunks_next;
    logic [6:0][2:0]        negative_chunks;
    logic [223:0]           chunk;
    logic [6:0]             hit;

    logic [SEGMENTS-1:0] land_next;
    logic [SEGMENTS-1:0] land;
    logic [7:0]          land_value;
    logic [9:0]          land_target;
    logic [9:0]          land_sum;

    logic [SEGMENTS-1:0][58:0] segment_sum;
    logic [SEGMENTS-1:0][58:0] segment_carry;
    logic [SEGMENTS-1:0][7:0]  segment_count;
    logic [SEGMENTS-1:0][9:0]  segment_pending;
    logic [SEGMENTS-1:0]       segment_over_threshold;

    logic [6:0][58:0] deposit_sum;
    logic [6:0][58:0] deposit_carry;
    logic [6:0][7:0]  deposit_count;
    logic [6:0][7:0]  current_count;
    logic [6:0]       drain;

    logic [SEGMENTS-1:0] pass_clear;
    logic [SEGMENTS-1:0] park_clear;
    logic [SEGMENTS-1:0] restore;

    logic        park_sram0_enable;
    logic        park_sram0_write;
    logic [7:0]  park_sram0_address;
    logic [63:0] park_sram0_write_data;
    logic        park_sram1_enable;
    logic        park_sram1_write;
    logic [7:0]  park_sram1_address;
    logic [63:0] park_sram1_write_data;

    logic        bist_start_q;
    logic        bist_select_q;
    logic        bist_active;
    logic        bist_engine_done;
    logic        bist_engine_fail;
    logic [7:0]  bist_engine_fail_address;
    logic [5:0]  bist_engine_fail_bit;
    logic [31:0] bist_engine_signature;
    logic        bist_sram0_enable;
    logic        bist_sram0_write;
    logic [7:0]  bist_sram0_address;
    logic [63:0] bist_sram0_write_data;
    logic        bist_sram1_enable;
    logic        bist_sram1_write;
    logic [7:0]  bist_sram1_address;
    logic [63:0] bist_sram1_write_data;

    logic        sram0_enable;
    logic        sram0_write;
    logic [7:0]  sram0_address;
    logic [63:0] sram0_write_data;
    logic [63:0] sram0_read_data;
    logic        sram1_enable;
    logic        sram1_write;
    logic [7:0]  sram1_address;
    logic [63:0] sram1_write_data;
    logic [63:0] sram1_read_data;

    // RESET AND TIES
    always_ff @(posedge clk) begin
        reset <= !rst_n;
        bank_first_q <= bank_first;
        bank_last_q <= bank_last;
    end

    // DEPOSIT PORT REGISTERS
    // The port index is decoded, negative chunks are counted per segment and
    // complemented here, ahead of the compressor, to keep the deposit cycle short.
    always_comb begin
        for (int s = 0; s < ACTIVE_SETS; s++) begin
            deposit_next[s] = dep_valid && dep_set == SET_BITS'(s);
        end
        for (int p = 0; p < 4; p++) begin
            for (int j = 0; j < 7; j++) begin
                chunk_select_next[7*p+j] = port_valid[p] && port_index[3*p +: 3] == 3'(j);
            end
        end
        for (int j = 0; j < 7; j++) begin
            negative_chunks_next[j] = '0;
            for (int p = 0; p < 4; p++) begin
                negative_chunks_next[j] = negative_chunks_next[j] + {2'b00, chunk_select_next[7*p+j] & port_neg[p]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            deposit <= '0;
            chunk_select <= '0;
            chunk_negative <= '0;
            negative_chunks <= '0;
        end else begin
            deposit <= deposit_next;
            chunk_select <= chunk_select_next;
            chunk_negative <= port_valid & port_neg;
            negative_chunks <= negative_chunks_next;
        end
    end

    always_ff @(posedge clk) begin
        deposit_set <= dep_set;
        for (int p = 0; p < 4; p++) begin
            chunk[56*p +: 56] <= port_chunk[56*p +: 56] ^ {56{port_neg[p]}};
        end
    end

    always_comb begin
        for (int j = 0; j < 7; j++) begin
            hit[j] = chunk_select[j] | chunk_select[7+j] | chunk_select[14+j] | chunk_select[21+j];
        end
    end

    // DRAIN LANDING
    // One landing a cycle, so one adder serves every pending register.
    always_comb begin
        for (int s = 0; s < ACTIVE_SETS; s++) begin
            for (int j = 0; j < 7; j++) begin
                land_next[7*s+j] = ring_in_drain_valid && ring_in_drain_set == SET_BITS'(s) && ring_in_drain_index == 3'(j);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            land <= '0;
        end else begin
            land <= land_next;
        end
    end

    always_ff @(posedge clk) begin
        land_value <= ring_in_drain_value;
    end

    always_comb begin
        land_target = '0;
        for (int n = 0; n < SEGMENTS; n++) begin
            if (land[n]) begin
                land_target = land_target | segment_pending[n];
            end
        end
    end

    assign land_sum = land_target + {{2{land_value[7]}}, land_value};

    // SEGMENT STATE
    for (genvar s = 0; s < ACTIVE_SETS; s++) begin : g_set
        for (genvar j = 0; j < 7; j++) begin : g_segment
            logic [63:0] restore_word;   // segments 0 to 3 park in SRAM 0, the rest in SRAM 1

            assign restore_word = (j < 4) ? sram0_read_data : sram1_read_data;

            esu_segment u_segment (
                .clk            (clk),
                .reset          (reset),
                .scan_en        (scan_en),
                .deposit        (deposit[s]),
                .hit            (hit[j]),
                .sum_next       (deposit_sum[j]),
                .carry_next     (deposit_carry[j]),
                .count_next     (deposit_count[j]),
                .clear          (pass_clear[7*s+j] | park_clear[7*s+j]),
                .restore        (restore[7*s+j]),
                .restore_word   (restore_word),
                .land           (land[7*s+j]),
                .land_sum       (land_sum),
                .land_value     (land_value),
                .sum            (segment_sum[7*s+j]),
                .carry          (segment_carry[7*s+j]),
                .count          (segment_count[7*s+j]),
                .pending        (segment_pending[7*s+j]),
                .over_threshold (segment_over_threshold[7*s+j])
            );
        end
    end

    // DEPOSIT COMPRESSORS
    for (genvar j = 0; j < 7; j++) begin : g_deposit
        logic [ACTIVE_SETS-1:0][58:0] set_sum;
        logic [ACTIVE_SETS-1:0][58:0] set_carry;
        logic [ACTIVE_SETS-1:0][7:0]  set_count;
        logic [ACTIVE_SETS-1:0][9:0]  set_pending;

        for (genvar s = 0; s < ACTIVE_SETS; s++) begin : g_gather
            assign set_sum[s] = segment_sum[7*s+j];
            assign set_carry[s] = segment_carry[7*s+j];
            assign set_count[s] = segment_count[7*s+j];
            assign set_pending[s] = segment_pending[7*s+j];
        end

        esu_segment_deposit #(
            .ACTIVE_SETS (ACTIVE_SETS)
        ) u_deposit (
            .set_select      (deposit),
            .sum             (set_sum),
            .carry           (set_carry),
            .count           (set_count),
            .pending         (set_pending),
            .chunk           (chunk),
            .chunk_select    ({chunk_select[21+j], chunk_select[14+j], chunk_select[7+j], chunk_select[j]}),
            .chunk_negative  (chunk_negative),
            .negative_chunks (negative_chunks[j]),
            .drain           (drain[j]),
            .sum_next        (deposit_sum[j]),
            .carry_next      (deposit_carry[j]),
            .count_next      (deposit_count[j]),
            .count_current   (current_count[j])
        );
    end

    // DRAINS
    esu_drain_select #(
        .ACTIVE_SETS (ACTIVE_SETS)
    ) u_drain_select (
        .clk                  (clk),
        .reset                (reset),
        .bank_last            (bank_last_q),
        .set_select           (deposit),
        .set                  (deposit_set),
        .over_threshold       (segment_over_threshold),
        .count                (current_count),
        .drain                (drain),
        .ring_out_drain_valid (ring_out_drain_valid),
        .ring_out_drain_set   (ring_out_drain_set),
        .ring_out_drain_index (ring_out_drain_index),
        .ring_out_drain_value (ring_out_drain_value)
    );

    // FINAL PASS
    esu_pass_stage #(
        .ACTIVE_SETS (ACTIVE_SETS)
    ) u_pass_stage (
        .clk                 (clk),
        .reset               (reset),
        .bank_first          (bank_first_q),
        .bank_last           (bank_last_q),
        .pass_start          (pass_start),
        .pass_set            (pass_set),
        .pass_slot           (pass_slot),
        .ring_in_pass_valid  (ring_in_pass_valid),
        .ring_in_pass_set    (ring_in_pass_set),
        .ring_in_pass_slot   (ring_in_pass_slot),
        .ring_in_pass_index  (ring_in_pass_index),
        .ring_in_pass_carry  (ring_in_pass_carry),
        .sum                 (segment_sum),
        .carry               (segment_carry),
        .count               (segment_count),
        .pending             (segment_pending),
        .clear               (pass_clear),
        .ring_out_pass_valid (ring_out_pass_valid),
        .ring_out_pass_set   (ring_out_pass_set),
        .ring_out_pass_slot  (ring_out_pass_slot),
        .ring_out_pass_index (ring_out_pass_index),
        .ring_out_pass_carry (ring_out_pass_carry),
        .digit_valid         (digit_valid),
        .digit_slot          (digit_slot),
        .digit               (digit)
    );

    // PARK AND RESTORE
    esu_park_unit #(
        .ACTIVE_SETS (ACTIVE_SETS)
    ) u_park_unit (
        .clk              (clk),
        .reset            (reset),
        .mem_valid        (mem_valid),
        .mem_write        (mem_write),
        .mem_set          (mem_set),
        .mem_context      (mem_context),
        .mem_step         (mem_step),
        .sum              (segment_sum),
        .carry            (segment_carry),
        .count            (segment_count),
        .pending          (segment_pending),
        .clear            (park_clear),
        .restore          (restore),
        .sram0_enable     (park_sram0_enable),
        .sram0_write      (park_sram0_write),
        .sram0_address    (park_sram0_address),
        .sram0_write_data (park_sram0_write_data),
        .sram1_enable     (park_sram1_enable),
        .sram1_write      (park_sram1_write),
        .sram1_address    (park_sram1_address),
        .sram1_write_data (park_sram1_write_data)
    );

    // MARCH ENGINE
    always_ff @(posedge clk) begin
        if (reset) begin
            bist_start_q <= 1'b0;
        end else begin
            bist_start_q <= bist_start;
        end
    end

    always_ff @(posedge clk) begin
        bist_select_q <= bist_select;
    end

    esu_mbist u_mbist (
        .clk              (clk),
        .reset            (reset),
        .start            (bist_start_q),
        .active           (bist_active),
        .done             (bist_engine_done),
        .sram0_enable     (bist_sram0_enable),
        .sram0_write      (bist_sram0_write),
        .sram0_address    (bist_sram0_address),
        .sram0_write_data (bist_sram0_write_data),
        .sram0_read_data  (sram0_read_data),
        .sram1_enable     (bist_sram1_enable),
        .sram1_write      (bist_sram1_write),
        .sram1_address    (bist_sram1_address),
        .sram1_write_data (bist_sram1_write_data),
        .sram1_read_data  (sram1_read_data),
        .select           (bist_select_q),
        .fail             (bist_engine_fail),
        .fail_address     (bist_engine_fail_address),
        .fail_bit         (bist_engine_fail_bit),
        .signature        (bist_engine_signature)
    );

    always_ff @(posedge clk) begin
        bist_done <= bist_engine_done;
        bist_fail <= bist_engine_fail;
        bist_fail_address <= bist_engine_fail_address;
        bist_fail_bit <= bist_engine_fail_bit;
        bist_signature <= bist_engine_signature;
    end

    // SRAMS
    assign sram0_enable = bist_active ? bist_sram0_enable : park_sram0_enable;
    assign sram0_write = bist_active ? bist_sram0_write : park_sram0_write;
    assign sram0_address = bist_active ? bist_sram0_address : park_sram0_address;
    assign sram0_write_data = bist_active ? bist_sram0_write_data : park_sram0_write_data;
    assign sram1_enable = bist_active ? bist_sram1_enable : park_sram1_enable;
    assign sram1_write = bist_active ? bist_sram1_write : park_sram1_write;
    assign sram1_address = bist_active ? bist_sram1_address : park_sram1_address;
    assign sram1_write_data = bist_active ? bist_sram1_write_data : park_sram1_write_data;

    esu_sram u_sram0 (
        .clk        (clk),
        .enable     (sram0_enable),
        .write      (sram0_write),
        .address    (sram0_address),
        .write_data (sram0_write_data),
        .read_data  (sram0_read_data)
    );

    esu_sram u_sram1 (
        .clk        (clk),
        .enable     (sram1_enable),
        .write      (sram1_write),
        .address    (sram1_address),
        .write_data (sram1_write_data),
        .read_data  (sram1_read_data)
    );

    // SCAN
    // The chains are stitched after placement, so scan_in and test_mode have no load here.
    assign scan_out = 4'b0000;

endmodule
