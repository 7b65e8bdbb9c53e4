// Models of the two kit cells that the RTL instantiates.
module BUFx4_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = A;

endmodule

module ICGx4_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
