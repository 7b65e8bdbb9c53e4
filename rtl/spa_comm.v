// Communication unit: the send register towards the switch and the receive register.
module spa_comm (
  input             clk,
  input             reset,
  input             scan_en,
  input             send,
  input      [31:0] send_word,     // LRF 6 read in the issue cycle
  output reg [31:0] tx_data,
  input      [31:0] rx_data,
  output reg [31:0] received_word
);

  // SEND PIPELINE
  // The switch output register adds one stage outside, so the word reaches
  // rx_data in the second cycle after the send register loads.
  reg [1:0] send_delay;

  always @(posedge clk) begin
    if (reset)
      send_delay <= 2'd0;
    else
      send_delay <= {send_delay[0], send};
  end

  // SEND REGISTER
  wire send_clk;

  spa_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gclk        (send_clk)
  );

  always @(posedge send_clk)
    tx_data <= send_word;

  // RECEIVE REGISTER
  wire receive_clk;

  spa_clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (send_delay[1]),
    .test_enable (scan_en),
    .gclk        (receive_clk)
  );

  always @(posedge receive_clk)
    received_word <= rx_data;

endmodule
