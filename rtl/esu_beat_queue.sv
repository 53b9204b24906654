// Beat queue between the pair stage and the arbiter, a ring of entries with head pointers.
module esu_beat_queue #(
    parameter int CONTROL_WIDTH = 8,
    parameter int DATA_WIDTH = 8,
    parameter int DEPTH = 4
) (
    input  logic                     clk,
    input  logic                     reset,
    input  logic                     push,
    input  logic [CONTROL_WIDTH-1:0] push_control,
    input  logic [DATA_WIDTH-1:0]    push_data,
    input  logic                     pop,
    output logic                     head_valid,
    output logic [CONTROL_WIDTH-1:0] head_control,
    output logic [DATA_WIDTH-1:0]    head_data
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    logic [CONTROL_WIDTH-1:0] control_entry [DEPTH];
    logic [DATA_WIDTH-1:0]    data_entry [DEPTH];
    logic [POINTER_BITS-1:0]  write_pointer;
    logic [POINTER_BITS-1:0]  read_pointer;
    logic [DEPTH-1:0]         read_select;  // one-hot copy of read_pointer
    logic [POINTER_BITS:0]    count;

    // POINTERS
    // The pop only moves the read pointers. The arbiter reads the control
    // fields through the lightly loaded one-hot copy, so the wide data
    // select with its large fanout stays off the grant path.
    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer <= '0;
            read_select <= DEPTH'(1);
            count <= '0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
        end
    end

    // ENTRIES
    always_ff @(posedge clk) begin
        if (push) begin
            control_entry[write_pointer] <= push_control;
            data_entry[write_pointer] <= push_data;
        end
    end

    // HEAD
    always_comb begin
        head_control = '0;
        for (int e = 0; e < DEPTH; e++) begin
            head_control = head_control | ({CONTROL_WIDTH{read_select[e]}} & control_entry[e]);
        end
    end

    assign head_valid = (count != '0);
    assign head_data = data_entry[read_pointer];

endmodule
