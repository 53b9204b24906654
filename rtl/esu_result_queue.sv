// Two-entry result queue whose head entry is the res_ output register.
module esu_result_queue (
    input  logic        clk,
    input  logic        reset,
    input  logic        ports_enabled,

    input  logic        result_valid,
    input  logic [63:0] result_data,
    input  logic [2:0]  result_flags,
    input  logic [5:0]  result_context,

    input  logic        res_ready,
    output logic        res_valid,
    output logic [63:0] res_data,
    output logic [2:0]  res_flags,
    output logic [5:0]  res_ctx,

    output logic        result_taken
);

    // Two results at most are reserved at a time, so the head and one waiting entry
    // hold every result that can exist and the queue never refuses one.
    logic        waiting_valid;
    logic [63:0] waiting_data;
    logic [2:0]  waiting_flags;
    logic [5:0]  waiting_context;
    logic        head_free;

    assign head_free = !res_valid | res_ready;

    // VALID BITS
    always_ff @(posedge clk) begin
        if (reset | !ports_enabled) begin
            res_valid     <= 1'b0;
            waiting_valid <= 1'b0;
        end else if (head_free) begin
            res_valid     <= waiting_valid | result_valid;
            waiting_valid <= waiting_valid & result_valid;
        end else begin
            waiting_valid <= waiting_valid | result_valid;
        end
    end

    // HEAD ENTRY
    always_ff @(posedge clk) begin
        if (head_free) begin
            if (waiting_valid) begin
                res_data  <= waiting_data;
                res_flags <= waiting_flags;
                res_ctx   <= waiting_context;
            end else begin
                res_data  <= result_data;
                res_flags <= result_flags;
                res_ctx   <= result_context;
            end
        end
    end

    // WAITING ENTRY
    always_ff @(posedge clk) begin
        if (result_valid & (waiting_valid | !head_free)) begin
            waiting_data    <= result_data;
            waiting_flags   <= result_flags;
            waiting_context <= result_context;
        end
    end

    // TRANSFER REPORT
    always_ff @(posedge clk) begin
        if (reset) begin
            result_taken <= 1'b0;
        end else begin
            result_taken <= res_valid & res_ready;
        end
    end

endmodule
