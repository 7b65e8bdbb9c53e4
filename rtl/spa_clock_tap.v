// Always-on clock tap with the delay of the clock gate.
module spa_clock_tap (
  input  clk,
  output tclk
);

  // A buffer stands in for a gate with its enable tied high, because the
  // timer passes no clock edge through an ICG whose enable is constant.
  // BUFx4 (LVT) follows ICGx4 (RVT) within 7 ps at SS and 2 ps at FF for
  // loads up to 20 fF.
  BUFx4_ASAP7_75t_L u_buf (
    .A (clk),
    .Y (tclk)
  );

endmodule
