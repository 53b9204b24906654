// Operand port: input register at the pins and credit-based op_ready for the beat queue.
module esu_operand_input #(
    parameter int QUEUE_DEPTH = 4
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         ports_enabled,
    input  logic         bist_request,
    input  logic         beat_popped,
    input  logic [1:0]   rmode,
    input  logic         op_valid,
    output logic         op_ready,
    input  logic [511:0] op_data,
    input  logic [7:0]   op_lane_en,
    input  logic [5:0]   op_ctx,
    input  logic         op_last,
    output logic         beat_valid,
    output logic [511:0] beat_data,
    output logic [7:0]   beat_lane_en,
    output logic [5:0]   beat_context,
    output logic         beat_last,
    output logic [1:0]   beat_rmode,
    output logic         front_end_empty
);

    localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

    logic                   accept;
    logic [CREDIT_BITS-1:0] credits;        // queue entries not yet claimed by an accepted beat
    logic [CREDIT_BITS-1:0] credits_kept;
    logic [CREDIT_BITS-1:0] credits_next;

    assign accept = op_valid & op_ready;

    // CREDITS
    // A beat claims its queue entry at acceptance and returns it when the
    // arbiter pops it. The pop arrives late in the cycle, so it only selects
    // between two precomputed counts.
    assign credits_kept = credits - CREDIT_BITS'(accept);
    assign credits_next = beat_popped ? credits_kept + CREDIT_BITS'(1) : credits_kept;

    always_ff @(posedge clk) begin
        if (reset) begin
            credits <= CREDIT_BITS'(QUEUE_DEPTH);
            op_ready <= 1'b0;
        end else begin
            credits <= credits_next;
            op_ready <= ports_enabled & !bist_request & (credits_next != '0);
        end
    end

    assign front_end_empty = (credits == CREDIT_BITS'(QUEUE_DEPTH));

    // INPUT REGISTER
    // The data flops load every cycle, so the pins see no enable logic.
    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= accept;
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= op_data;
        beat_lane_en <= op_lane_en;
        beat_context <= op_ctx;
        beat_last <= op_last;
        beat_rmode <= rmode;
    end

endmodule
