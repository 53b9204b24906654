// Configuration and status registers behind the request and acknowledge port.
module esu_register_port (
    input  logic        clk,
    input  logic        reset,
    input  logic        ports_enabled,
    input  logic        bist_busy,
    input  logic        contexts_lost_set,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [5:0]  reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] reg_wdata,          // bits 31:2 reach no register
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic [1:0]  rmode
);

    localparam logic [5:0]  ID_ADDRESS     = 6'h00;
    localparam logic [5:0]  CTRL_ADDRESS   = 6'h01;
    localparam logic [5:0]  STATUS_ADDRESS = 6'h02;
    localparam logic [31:0] ID_VALUE       = 32'h4553_5501;

    // PIN REGISTERS
    logic        request;
    logic        write;
    logic [5:0]  address;
    logic [1:0]  write_data;
    logic        ack_previous;
    logic        contexts_lost;

    always_ff @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
        end else begin
            request <= reg_req;
        end
    end

    always_ff @(posedge clk) begin
        write      <= reg_write;
        address    <= reg_addr;
        write_data <= reg_wdata[1:0];
    end

    // ACKNOWLEDGE
    // The request register still shows the finished transfer in the cycle after its
    // ack, because the master may drop reg_req only after it has seen the ack.
    always_ff @(posedge clk) begin
        if (reset) begin
            reg_ack      <= 1'b0;
            ack_previous <= 1'b0;
        end else begin
            reg_ack      <= request & !reg_ack & !ack_previous & ports_enabled & !bist_busy;
            ack_previous <= reg_ack;
        end
    end

    // READ DATA
    always_ff @(posedge clk) begin
        case (address)
            ID_ADDRESS:     reg_rdata <= ID_VALUE;
            CTRL_ADDRESS:   reg_rdata <= {30'd0, rmode};
            STATUS_ADDRESS: reg_rdata <= {31'd0, contexts_lost};
            default:        reg_rdata <= 32'd0;
        endcase
    end

    // CONTROL AND STATUS
    logic write_done;

    assign write_done = reg_ack & write;

    always_ff @(posedge clk) begin
        if (reset) begin
            rmode         <= 2'd0;
            contexts_lost <= 1'b0;
        end else begin
            if (write_done & (address == CTRL_ADDRESS)) begin
                rmode <= write_data[1:0];
            end
            // A loss reported in the cycle of a clearing write wins, so that it is not missed
            if (contexts_lost_set) begin
                contexts_lost <= 1'b1;
            end else if (write_done & (address == STATUS_ADDRESS) & write_data[0]) begin
                contexts_lost <= 1'b0;
            end
        end
    end

endmodule
