// Credit-controlled word lane from a stream buffer towards the load-store unit.
module spa_mem_lane (
  input             clk,
  input             reset,
  input             scan_en,
  input             head_ready,
  input      [31:0] head,
  output            pop,
  input             credit_return,
  output reg        valid,
  output reg [31:0] data,
  output            busy
);

  // CREDITS
  // The load-store unit has room for 16 words on this lane, and each word it
  // takes in returns one credit.
  reg [4:0] credits;

  assign pop = head_ready && credits != 5'd0;

  always @(posedge clk) begin
    if (reset)
      credits <= 5'd16;
    else
      credits <= credits - {4'd0, pop} + {4'd0, credit_return};
  end

  // OUTPUT REGISTERS
  wire data_clk;

  spa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always @(posedge clk) begin
    if (reset)
      valid <= 1'b0;
    else
      valid <= pop;
  end

  always @(posedge data_clk)
    data <= head;

  assign busy = credits != 5'd16;

endmodule
