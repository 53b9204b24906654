// Registered command and lane transport from the arbiter to the bank columns.
module esu_transport #(
    parameter int ACTIVE_SETS = 2,
    localparam int SET_BITS = (ACTIVE_SETS > 2) ? 2 : 1
) (
    input  logic                clk,
    input  logic                reset,

    input  logic [7:0]          head_sign,
    input  logic [423:0]        head_significand,
    input  logic [47:0]         head_offset,
    input  logic [23:0]         head_bank,
    input  logic [23:0]         head_index,

    input  logic                command_deposit,
    input  logic [SET_BITS-1:0] command_deposit_set,
    input  logic [7:0]          command_slot_valid,
    input  logic                command_pass_start,
    input  logic [SET_BITS-1:0] command_pass_set,
    input  logic                command_pass_slot,
    input  logic                command_mem_valid,
    input  logic                command_mem_write,
    input  logic [SET_BITS-1:0] command_mem_set,
    input  logic [5:0]          command_mem_context,
    input  logic [1:0]          command_mem_step,

    output logic                spine_deposit,
    output logic [SET_BITS-1:0] spine_deposit_set,
    output logic [7:0]          spine_slot_valid,
    output logic [7:0]          spine_sign,
    output logic [423:0]        spine_significand,
    output logic [47:0]         spine_offset,
    output logic [23:0]         spine_bank,
    output logic [23:0]         spine_index,
    output logic                spine_pass_start,
    output logic [SET_BITS-1:0] spine_pass_set,
    output logic                spine_pass_slot,
    output logic                spine_mem_valid,
    output logic                spine_mem_write,
    output logic [SET_BITS-1:0] spine_mem_set,
    output logic [5:0]          spine_mem_context,
    output logic [1:0]          spine_mem_step
);

    localparam int LANE_BITS = 8 + 424 + 48 + 24 + 24;
    localparam int CONTROL_BITS = 1 + SET_BITS + 8 + 1 + SET_BITS + 1 + 1 + 1 + SET_BITS + 6 + 2;

    logic [LANE_BITS-1:0]    arbiter_lanes;  // loaded with the command register
    logic [LANE_BITS-1:0]    first_lanes;
    logic [LANE_BITS-1:0]    second_lanes;
    logic [CONTROL_BITS-1:0] first_control;
    logic [CONTROL_BITS-1:0] second_control;

    // LANE STAGES
    always_ff @(posedge clk) begin
        arbiter_lanes <= {head_sign, head_significand, head_offset, head_bank, head_index};
        first_lanes <= arbiter_lanes;
        second_lanes <= first_lanes;
    end

    // CONTROL STAGES
    always_ff @(posedge clk) begin
        if (reset) begin
            first_control <= '0;
            second_control <= '0;
        end else begin
            first_control <= {
                command_deposit,
                command_deposit_set,
                command_slot_valid,
                command_pass_start,
                command_pass_set,
                command_pass_slot,
                command_mem_valid,
                command_mem_write,
                command_mem_set,
                command_mem_context,
                command_mem_step
            };
            second_control <= first_control;
        end
    end

    assign {spine_sign, spine_significand, spine_offset, spine_bank, spine_index} = second_lanes;
    assign {
        spine_deposit,
        spine_deposit_set,
        spine_slot_valid,
        spine_pass_start,
        spine_pass_set,
        spine_pass_slot,
        spine_mem_valid,
        spine_mem_write,
        spine_mem_set,
        spine_mem_context,
        spine_mem_step
    } = second_control;

endmodule
