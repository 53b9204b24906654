// State of one segment of one set behind its own clock gate.
module esu_segment (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        deposit,         // the set of this segment deposits
    input  logic        hit,             // a chunk targets this local index
    input  logic [58:0] sum_next,
    input  logic [58:0] carry_next,
    input  logic [7:0]  count_next,
    input  logic        clear,           // read by a pass or a park step
    input  logic        restore,
    input  logic [63:0] restore_word,
    input  logic        land,
    input  logic [9:0]  land_sum,        // pending value of the landing target plus the drain
    input  logic [7:0]  land_value,
    output logic [58:0] sum,             // bits 58:56 hold overflow not yet in count
    output logic [58:0] carry,
    output logic [7:0]  count,
    output logic [9:0]  pending,
    output logic        over_threshold   // |count| >= 32
);

    logic wipe;
    logic enable;
    logic gated_clk;
    logic keep;

    assign over_threshold = (count[7:5] != 3'b000 && count[7:5] != 3'b111) || count == 8'he0;

    // CLOCK GATE
    assign wipe = reset | clear;
    assign enable = wipe | restore | (deposit & (hit | (pending != 10'd0) | over_threshold));

    esu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .scan_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // CARRY-SAVE STATE
    // The compressor output is loaded unless the segment is wiped or restored,
    // so the shared deposit select does not reach these data inputs.
    always_ff @(posedge gated_clk) begin
        if (wipe) begin
            sum <= '0;
            carry <= '0;
            count <= '0;
        end else if (restore) begin
            sum <= {3'b000, restore_word[55:0]};
            carry <= '0;
            count <= restore_word[63:56];
        end else begin
            sum <= sum_next;
            carry <= carry_next;
            count <= count_next;
        end
    end

    // PENDING DRAIN
    // Landings arrive independently of deposits, so this register stays on the free-running clock.
    assign keep = !(deposit | clear | restore);

    always_ff @(posedge clk) begin
        if (reset) begin
            pending <= '0;
        end else if (land) begin
            pending <= keep ? land_sum : {{2{land_value[7]}}, land_value};
        end else if (!keep) begin
            pending <= '0;
        end
    end

endmodule
