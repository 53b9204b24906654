module INVx1_ASAP7_75t_R(A, Y);
  input A;
  wire A;
  output Y;
  wire Y;
  assign Y = ~A;
endmodule
module DLLx1_ASAP7_75t_R(CLK, D, Q);
  input CLK;
  wire CLK;
  input D;
  wire D;
  output Q;
  reg Q;
  always @*
    if (~CLK) Q = D;
endmodule
