// Core reset pipeline and port enable after reset.
module esu_reset_pipeline (
    input  logic clk,
    input  logic rst_n,
    output logic reset,
    output logic bank_rst_n,
    output logic ports_enabled
);

    logic       rst_n_stage1;
    logic [1:0] enable_count;

    // RESET REGISTERS
    always_ff @(posedge clk) begin
        rst_n_stage1 <= rst_n;
        reset        <= !rst_n_stage1;
        bank_rst_n   <= rst_n_stage1;
    end

    // PORT ENABLE
    // The enable is cleared from the pin itself, one cycle ahead of reset, because the
    // acknowledge and valid registers that it gates must already be low in the first
    // cycle of reset. Counting four cycles after reset keeps the ports closed until the
    // banks, which register bank_rst_n once more, are out of reset as well.
    always_ff @(posedge clk) begin
        if (reset) begin
            enable_count <= 2'd0;
        end else if (enable_count != 2'd3) begin
            enable_count <= enable_count + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        ports_enabled <= rst_n & (enable_count == 2'd3);
    end

endmodule
