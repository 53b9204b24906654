// March C- engine that tests both SRAMs of a bank in lockstep.
module esu_mbist (
    input  logic        clk,
    input  logic        reset,
    input  logic        start,
    output logic        active,
    output logic        done,
    output logic        sram0_enable,
    output logic        sram0_write,
    output logic [7:0]  sram0_address,
    output logic [63:0] sram0_write_data,
    input  logic [63:0] sram0_read_data,
    output logic        sram1_enable,
    output logic        sram1_write,
    output logic [7:0]  sram1_address,
    output logic [63:0] sram1_write_data,
    input  logic [63:0] sram1_read_data,
    input  logic        select,
    output logic        fail,
    output logic [7:0]  fail_address,
    output logic [5:0]  fail_bit,
    output logic [31:0] signature
);

    localparam logic [63:0] CHECKERBOARD = 64'h5555_5555_5555_5555;
    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    // Lowest set bit, found per byte first to keep the depth short
    function automatic logic [5:0] lowest_set_bit(input logic [63:0] value);
        logic [2:0] bit_in_byte [8];
        logic [7:0] byte_nonzero;
        logic [2:0] first_byte;
        for (int b = 0; b < 8; b++) begin
            bit_in_byte[b] = 3'd0;
            for (int i = 7; i >= 0; i--) begin
                if (value[8 * b + i]) begin
                    bit_in_byte[b] = 3'(i);
                end
            end
            byte_nonzero[b] = |value[8 * b +: 8];
        end
        first_byte = 3'd0;
        for (int b = 7; b >= 0; b--) begin
            if (byte_nonzero[b]) begin
                first_byte = 3'(b);
            end
        end
        return {first_byte, bit_in_byte[first_byte]};
    endfunction

    // The sequencer and its pipeline restart at rst_n and at a start. The results below clear at a
    // start only: they hold from done until the next start, through rst_n, so the test clock side,
    // which sees done through a synchronizer on TCK, never reads done with results that no run made.
    logic restart;

    assign restart = reset || start;

    // SEQUENCER
    // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
    // down(r1,w0) and up(r0), run once per background.
    logic       sequencing;                 // operations left to issue
    logic       background;                 // 0 solid, 1 checkerboard
    logic [2:0] element;
    logic [7:0] count;
    logic       second;                     // second operation of a read-write element

    logic       two_operations;
    logic       descending;
    logic       operation_read;
    logic       operation_value;
    logic [7:0] operation_address;
    logic       operation_invert;
    logic       operation_last;
    logic       element_end;

    assign two_operations = (element != 3'd0) && (element != LAST_ELEMENT);
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign operation_read = (two_operations && !second) || (element == LAST_ELEMENT);
    assign operation_value = second ^ ((element == 3'd2) || (element == 3'd4));
    assign operation_address = count ^ {8{descending}};
    assign operation_invert = operation_value ^ (background & operation_address[0]);
    assign element_end = (count == 8'hFF) && (second || !two_operations);
    assign operation_last = background && (element == LAST_ELEMENT) && (count == 8'hFF);

    always_ff @(posedge clk) begin
        if (reset) begin
            sequencing <= 1'b0;
        end else if (start) begin
            sequencing <= 1'b1;
        end else if (operation_last) begin
            sequencing <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            background <= 1'b0;
            element <= 3'd0;
            count <= 8'd0;
            second <= 1'b0;
        end else if (sequencing) begin
            if (two_operations && !second) begin
                second <= 1'b1;
            end else begin
                second <= 1'b0;
                count <= count + 8'd1;
            end
            if (element_end) begin
                element <= (element == LAST_ELEMENT) ? 3'd0 : element + 3'd1;
            end
            if (element_end && (element == LAST_ELEMENT)) begin
                background <= 1'b1;
            end
        end
    end

    // SRAM ACCESS
    // Both macros see the same registers, so every access is in lockstep.
    logic        access_enable;
    logic        access_write;
    logic [7:0]  access_address;
    logic [63:0] access_data;
    logic        access_background;
    logic        access_invert;
    logic        access_last;

    always_ff @(posedge clk) begin
        if (restart) begin
            access_enable <= 1'b0;
            access_write <= 1'b0;
            access_last <= 1'b0;
        end else begin
            access_enable <= sequencing;
            access_write <= sequencing && !operation_read;
            access_last <= sequencing && operation_last;
        end
    end

    always_ff @(posedge clk) begin
        access_address <= operation_address;
        access_data <= (background ? CHECKERBOARD : 64'h0) ^ {64{operation_invert}};
        access_background <= background;
        access_invert <= operation_invert;
    end

    assign sram0_enable = access_enable;
    assign sram0_write = access_write;
    assign sram0_address = access_address;
    assign sram0_write_data = access_data;
    assign sram1_enable = access_enable;
    assign sram1_write = access_write;
    assign sram1_address = access_address;
    assign sram1_write_data = access_data;

    // READ RETURN
    logic        return_read;
    logic        return_last;
    logic [7:0]  return_address;
    logic        return_background;
    logic        return_invert;
    logic [63:0] return_expected;

    always_ff @(posedge clk) begin
        if (restart) begin
            return_read <= 1'b0;
            return_last <= 1'b0;
        end else begin
            return_read <= access_enable && !access_write;
            return_last <= access_last;
        end
    end

    always_ff @(posedge clk) begin
        return_address <= access_address;
        return_background <= access_background;
        return_invert <= access_invert;
    end

    assign return_expected = (return_background ? CHECKERBOARD : 64'h0) ^ {64{return_invert}};

    // COMPARE
    logic        check_read;
    logic        check_last;
    logic [7:0]  check_address;
    logic [63:0] difference0;
    logic [63:0] difference1;

    always_ff @(posedge clk) begin
        if (restart) begin
            check_read <= 1'b0;
            check_last <= 1'b0;
        end else begin
            check_read <= return_read;
            check_last <= return_last;
        end
    end

    // Loaded on reads only, because the macros drive X after an idle cycle.
    always_ff @(posedge clk) begin
        if (return_read) begin
            check_address <= return_address;
            difference0 <= sram0_read_data ^ return_expected;
            difference1 <= sram1_read_data ^ return_expected;
        end
    end

    // RESULTS
    logic [31:0] signature0;
    logic [31:0] signature1;
    logic        fail0;
    logic        fail1;
    logic [7:0]  fail_address0;
    logic [7:0]  fail_address1;
    logic [5:0]  fail_bit0;
    logic [5:0]  fail_bit1;

    esu_misr u_misr0 (
        .clk       (clk),
        .clear     (start),
        .update    (return_read),
        .data      (sram0_read_data),
        .signature (signature0)
    );

    esu_misr u_misr1 (
        .clk       (clk),
        .clear     (start),
        .update    (return_read),
        .data      (sram1_read_data),
        .signature (signature1)
    );

    always_ff @(posedge clk) begin
        if (start) begin
            fail0 <= 1'b0;
            fail_address0 <= 8'd0;
            fail_bit0 <= 6'd0;
        end else if (check_read && !fail0 && (difference0 != 64'h0)) begin
            fail0 <= 1'b1;
            fail_address0 <= check_address;
            fail_bit0 <= lowest_set_bit(difference0);
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            fail1 <= 1'b0;
            fail_address1 <= 8'd0;
            fail_bit1 <= 6'd0;
        end else if (check_read && !fail1 && (difference1 != 64'h0)) begin
            fail1 <= 1'b1;
            fail_address1 <= check_address;
            fail_bit1 <= lowest_set_bit(difference1);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            done <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
            done <= 1'b0;
        end else if (check_last) begin
            active <= 1'b0;
            done <= 1'b1;
        end
    end

    assign fail = select ? fail1 : fail0;
    assign fail_address = select ? fail_address1 : fail_address0;
    assign fail_bit = select ? fail_bit1 : fail_bit0;
    assign signature = select ? signature1 : signature0;

endmodule
