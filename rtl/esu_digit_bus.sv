// Return bus that merges the digits of the six banks in three registered stages.
module esu_digit_bus (
    input  logic         clk,
    input  logic         reset,
    input  logic [5:0]   bank_digit_valid,
    input  logic [5:0]   bank_digit_slot,
    input  logic [335:0] bank_digit,         // bank b in bits 56b+55..56b
    output logic         digit_bus_valid,
    output logic         digit_bus_slot,
    output logic [55:0]  digit_bus_digit
);

    logic [2:0]   column_valid;
    logic [2:0]   column_slot;
    logic [167:0] column_digit;
    logic         spine_valid;
    logic         spine_slot;
    logic [55:0]  spine_digit;

    // COLUMN STAGE
    // Column c merges bank c of the south row with bank 5-c of the north row.
    // A bank zeroes its digit when it is not valid, but its slot is gated here.
    always_ff @(posedge clk) begin
        if (reset) begin
            column_valid <= 3'b000;
        end else begin
            for (int column = 0; column < 3; column++) begin
                column_valid[column] <= bank_digit_valid[column] | bank_digit_valid[5-column];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int column = 0; column < 3; column++) begin
            column_slot[column] <= (bank_digit_valid[column] & bank_digit_slot[column])
                                 | (bank_digit_valid[5-column] & bank_digit_slot[5-column]);
            column_digit[56*column +: 56] <= bank_digit[56*column +: 56] | bank_digit[56*(5-column) +: 56];
        end
    end

    // SPINE STAGE
    always_ff @(posedge clk) begin
        if (reset) begin
            spine_valid <= 1'b0;
        end else begin
            spine_valid <= |column_valid;
        end
    end

    always_ff @(posedge clk) begin
        spine_slot  <= |column_slot;
        spine_digit <= column_digit[55:0] | column_digit[111:56] | column_digit[167:112];
    end

    // WEST STAGE
    always_ff @(posedge clk) begin
        if (reset) begin
            digit_bus_valid <= 1'b0;
        end else begin
            digit_bus_valid <= spine_valid;
        end
    end

    always_ff @(posedge clk) begin
        digit_bus_slot  <= spine_slot;
        digit_bus_digit <= spine_digit;
    end

endmodule
