// Latch-based clock gate with a scan test enable.
module spa_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);

  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
