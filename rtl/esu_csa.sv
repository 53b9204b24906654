// Row of 3:2 carry-save compressors.
module esu_csa #(
    parameter int WIDTH = 59
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic [WIDTH-1:0] c,
    input  logic             carry_in,   // fills the free LSB of the carry vector
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry       // already shifted up by one bit
);

    logic [WIDTH-2:0] majority;

    assign sum = a ^ b ^ c;

    // The carry out of the top bit is dropped. Every caller either keeps its
    // total below 2^WIDTH or works modulo 2^WIDTH.
    assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    assign carry = {majority, carry_in};

endmodule
