// 32-bit signature register compacting one SRAM read word a cycle.
module esu_misr (
    input  logic        clk,
    input  logic        clear,      // load the seed
    input  logic        update,
    input  logic [63:0] data,
    output logic [31:0] signature
);

    localparam logic [31:0] SEED = 32'hFFFF_FFFF;
    localparam logic [31:0] FEEDBACK = 32'h0040_0007;    // x^32 + x^22 + x^2 + x + 1

    logic [31:0] state;
    logic [31:0] low_feedback;
    logic [31:0] low_step;
    logic [31:0] high_feedback;
    logic [31:0] high_step;

    // Two register steps per word, low half first. A plain XOR fold of the halves
    // would map every March background (equal halves) to zero.
    assign low_feedback = state[31] ? FEEDBACK : 32'h0;
    assign low_step = {state[30:0], 1'b0} ^ low_feedback ^ data[31:0];
    assign high_feedback = low_step[31] ? FEEDBACK : 32'h0;
    assign high_step = {low_step[30:0], 1'b0} ^ high_feedback ^ data[63:32];

    always_ff @(posedge clk) begin
        if (clear) begin
            state <= SEED;
        end else if (update) begin
            state <= high_step;
        end
    end

    assign signature = state;

endmodule
