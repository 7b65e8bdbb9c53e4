// Buffer cell of the kit that the RTL instantiates in its clock taps.
module BUFx4_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = A;

endmodule
