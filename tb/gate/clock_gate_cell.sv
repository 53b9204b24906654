// Behaviour of the ASAP7 ICG cells, whose Liberty view leaves the function out.
module clock_gate_cell (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latched;

    // The latch is open while CLK is low, so an enable that changes in the high phase
    // cannot cut or stretch the pulse in flight.
    always_latch begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
