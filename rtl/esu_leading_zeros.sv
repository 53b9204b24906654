// Leading zero count of a 64-bit word by a binary tree.
module esu_leading_zeros (
    input  logic [63:0] value,
    output logic [5:0]  count               // 63 when only bit 0 is set, undefined for zero
);

    logic       group_zero  [6][32];
    logic [5:0] group_count [6][32];

    always_comb begin
        for (int group = 0; group < 32; group++) begin
            group_zero[0][group]  = !value[2*group+1] & !value[2*group];
            group_count[0][group] = {5'd0, !value[2*group+1]};
        end

        for (int level = 1; level < 6; level++) begin
            for (int group = 0; group < 32; group++) begin
                if (group < (32 >> level)) begin
                    group_zero[level][group]  = group_zero[level-1][2*group+1] & group_zero[level-1][2*group];
                    group_count[level][group] = group_zero[level-1][2*group+1]
                                              ? (6'(1 << level) | group_count[level-1][2*group])
                                              : group_count[level-1][2*group+1];
                end else begin
                    group_zero[level][group]  = 1'b0;
                    group_count[level][group] = 6'd0;
                end
            end
        end
    end

    assign count = group_count[5][0];

endmodule
