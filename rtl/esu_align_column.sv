// Aligners, port select and bank-edge registers for the two banks of one column.
module esu_align_column #(
    parameter int ACTIVE_SETS = 2,
    parameter int COLUMN = 0,
    localparam int SET_BITS = (ACTIVE_SETS > 2) ? 2 : 1
) (
    input  logic                clk,
    input  logic                reset,

    input  logic                spine_deposit,
    input  logic [SET_BITS-1:0] spine_deposit_set,
    input  logic [7:0]          spine_slot_valid,
    input  logic [7:0]          spine_sign,
    input  logic [423:0]        spine_significand,
    input  logic [47:0]         spine_offset,
    input  logic [23:0]         spine_bank,
    input  logic [23:0]         spine_index,
    input  logic                spine_pass_start,
    input  logic [SET_BITS-1:0] spine_pass_set,
    input  logic                spine_pass_slot,
    input  logic                spine_mem_valid,
    input  logic                spine_mem_write,
    input  logic [SET_BITS-1:0] spine_mem_set,
    input  logic [5:0]          spine_mem_context,
    input  logic [1:0]          spine_mem_step,

    // south row bank COLUMN, north row bank 5 - COLUMN
    output logic [1:0]            dep_valid,
    output logic [2*SET_BITS-1:0] dep_set,
    output logic [7:0]            port_valid,
    output logic [7:0]            port_neg,
    output logic [23:0]           port_index,
    output logic [447:0]          port_chunk,
    output logic [1:0]            pass_start,
    output logic [2*SET_BITS-1:0] pass_set,
    output logic [1:0]            pass_slot,
    output logic [1:0]            mem_valid,
    output logic [1:0]            mem_write,
    output logic [2*SET_BITS-1:0] mem_set,
    output logic [11:0]           mem_context,
    output logic [3:0]            mem_step
);

    // ALIGNERS
    logic [107:0] shifted [8];

    for (genvar slot = 0; slot < 8; slot++) begin : g_align
        assign shifted[slot] = {55'd0, spine_significand[53*slot +: 53]} << spine_offset[6*slot +: 6];
    end

    // PORT SELECT AND BANK EDGE
    for (genvar side = 0; side < 2; side++) begin : g_bank
        localparam int BANK = (side == 0) ? COLUMN : 5 - COLUMN;
        localparam logic [2:0] LOW_BANK = 3'(BANK);
        localparam logic [2:0] HIGH_BANK = 3'((BANK + 5) % 6);
        // A high chunk into bank 0 comes from segment 6j+5 and lands at index j+1.
        localparam logic [2:0] HIGH_STEP = (BANK == 0) ? 3'd1 : 3'd0;

        logic [3:0]  select_valid;
        logic [3:0]  select_neg;
        logic [2:0]  select_index [4];
        logic [55:0] select_chunk [4];

        for (genvar port = 0; port < 4; port++) begin : g_port
            localparam int A = 2 * port;
            localparam int B = 2 * port + 1;

            logic low_a;
            logic high_a;
            logic low_b;
            logic high_b;

            assign low_a = spine_slot_valid[A] & (spine_bank[3*A +: 3] == LOW_BANK);
            assign high_a = spine_slot_valid[A] & (spine_bank[3*A +: 3] == HIGH_BANK);
            assign low_b = spine_slot_valid[B] & (spine_bank[3*B +: 3] == LOW_BANK);
            assign high_b = spine_slot_valid[B] & (spine_bank[3*B +: 3] == HIGH_BANK);

            // The arbiter grants at most one slot of a pair per bank.
            assign select_valid[port] = low_a | high_a | low_b | high_b;
            assign select_neg[port] = ((low_a | high_a) & spine_sign[A]) | ((low_b | high_b) & spine_sign[B]);
            assign select_chunk[port] = ({56{low_a}} & shifted[A][55:0])
                                      | ({56{high_a}} & {4'd0, shifted[A][107:56]})
                                      | ({56{low_b}} & shifted[B][55:0])
                                      | ({56{high_b}} & {4'd0, shifted[B][107:56]});
            assign select_index[port] = ({3{low_a}} & spine_index[3*A +: 3])
                                      | ({3{high_a}} & (spine_index[3*A +: 3] + HIGH_STEP))
                                      | ({3{low_b}} & spine_index[3*B +: 3])
                                      | ({3{high_b}} & (spine_index[3*B +: 3] + HIGH_STEP));
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                dep_valid[side] <= 1'b0;
                port_valid[4*side +: 4] <= 4'd0;
                pass_start[side] <= 1'b0;
                mem_valid[side] <= 1'b0;
            end else begin
                dep_valid[side] <= spine_deposit;
                port_valid[4*side +: 4] <= select_valid;
                pass_start[side] <= spine_pass_start;
                mem_valid[side] <= spine_mem_valid;
            end
        end

        always_ff @(posedge clk) begin
            dep_set[SET_BITS*side +: SET_BITS] <= spine_deposit_set;
            port_neg[4*side +: 4] <= select_neg;
            for (int port = 0; port < 4; port++) begin
                port_index[12*side + 3*port +: 3] <= select_index[port];
                port_chunk[224*side + 56*port +: 56] <= select_chunk[port];
            end
            pass_set[SET_BITS*side +: SET_BITS] <= spine_pass_set;
            pass_slot[side] <= spine_pass_slot;
            mem_write[side] <= spine_mem_write;
            mem_set[SET_BITS*side +: SET_BITS] <= spine_mem_set;
            mem_context[6*side +: 6] <= spine_mem_context;
            mem_step[2*side +: 2] <= spine_mem_step;
        end
    end

endmodule
