// Round-robin choice of the one segment that drains in a deposit cycle.
module esu_drain_select #(
    parameter int ACTIVE_SETS = 2,
    localparam int SET_BITS = (ACTIVE_SETS > 2) ? 2 : 1
) (
    input  logic                     clk,
    input  logic                     reset,
    input  logic                     bank_last,
    input  logic [ACTIVE_SETS-1:0]   set_select,      // one-hot depositing set, zero if none
    input  logic [SET_BITS-1:0]      set,
    input  logic [ACTIVE_SETS*7-1:0] over_threshold,
    input  logic [55:0]              count,           // current count of each segment of the depositing set
    output logic [6:0]               drain,
    output logic                     ring_out_drain_valid,
    output logic [SET_BITS-1:0]      ring_out_drain_set,
    output logic [2:0]               ring_out_drain_index,
    output logic [7:0]               ring_out_drain_value
);

    logic [6:0] candidate;
    logic [6:0] masked;
    logic [6:0] eligible;
    logic [6:0] from_pointer;    // segments at or after the round-robin pointer
    logic [6:0] below;
    logic [2:0] index;
    logic [7:0] value;

    // CANDIDATES
    // Segment 41 is the top of the accumulator and has nowhere to drain.
    always_comb begin
        candidate = '0;
        for (int s = 0; s < ACTIVE_SETS; s++) begin
            if (set_select[s]) begin
                candidate = candidate | over_threshold[7*s +: 7];
            end
        end
        candidate[6] = candidate[6] & !bank_last;
    end

    // ROUND-ROBIN PICK
    assign masked = candidate & from_pointer;
    assign eligible = (masked != 7'd0) ? masked : candidate;

    assign below[0] = 1'b0;

    for (genvar j = 1; j < 7; j++) begin : g_below
        assign below[j] = |eligible[j-1:0];
    end

    assign drain = eligible & ~below;

    // The pointer moves past the chosen segment. An all-zero mask after
    // segment 6 behaves as a pointer at segment 0.
    always_ff @(posedge clk) begin
        if (reset) begin
            from_pointer <= '0;
        end else if (drain != 7'd0) begin
            from_pointer <= below;
        end
    end

    // DRAIN VALUE
    always_comb begin
        index = '0;
        value = '0;
        for (int j = 0; j < 7; j++) begin
            if (drain[j]) begin
                index = index | 3'(j);
                value = value | count[8*j +: 8];
            end
        end
    end

    // RING OUT
    always_ff @(posedge clk) begin
        if (reset) begin
            ring_out_drain_valid <= 1'b0;
        end else begin
            ring_out_drain_valid <= drain != 7'd0;
        end
    end

    always_ff @(posedge clk) begin
        ring_out_drain_set <= set;
        ring_out_drain_index <= index + {2'b00, bank_last};
        ring_out_drain_value <= value;
    end

endmodule
