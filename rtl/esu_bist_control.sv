// Core-clock side of a memory self-test started from the test access port.
module esu_bist_control (
    input  logic       clk,
    input  logic       reset,
    input  logic       start_toggle,   // test clock domain
    input  logic       bist_quiet,
    input  logic [5:0] bank_done,
    output logic       bist_request,
    output logic       bist_start,
    output logic       bist_busy,
    output logic       done
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] QUIESCE = 2'd1;      // waiting for bist_quiet
    localparam logic [1:0] CLEAR = 2'd2;        // waiting for the old done to fall
    localparam logic [1:0] RUN = 2'd3;

    // START EVENT
    logic toggle_sync;
    logic toggle_reference;
    logic start_event;

    esu_sync #(
        .WIDTH (1)
    ) u_toggle_sync (
        .clk (clk),
        .d   (start_toggle),
        .q   (toggle_sync)
    );

    assign start_event = toggle_sync != toggle_reference;

    // The reference tracks the synchronizer through reset, so a toggle
    // left over from power-up or from before the reset is never a start.
    // A toggle during a run is taken once the run has finished.
    logic [1:0] state;

    always_ff @(posedge clk) begin
        if (reset || ((state == IDLE) && start_event)) begin
            toggle_reference <= toggle_sync;
        end
    end

    // SEQUENCE
    // The banks keep the previous done for a few cycles after a start,
    // so the run ends only after done has been seen low first.
    logic all_done;

    assign all_done = &bank_done;

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:    state <= start_event ? QUIESCE : IDLE;
                QUIESCE: state <= bist_quiet ? CLEAR : QUIESCE;
                CLEAR:   state <= all_done ? CLEAR : RUN;
                default: state <= all_done ? IDLE : RUN;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            bist_request <= 1'b0;
            bist_start <= 1'b0;
            done <= 1'b0;
        end else begin
            bist_request <= (state == IDLE) ? start_event : !((state == RUN) && all_done);
            bist_start <= (state == QUIESCE) && bist_quiet;
            done <= (state == RUN) ? all_done : done && !((state == IDLE) && start_event);
        end
    end

    assign bist_busy = bist_request;

endmodule
