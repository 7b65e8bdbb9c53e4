// Inter-cluster switch, a 4 x 4 crossbar of 32-bit words with its output register.
module spa_xsw (
  input              clk,
  input              rst_n,
  input      [8:0]   switch_op,     // {perm[3:0], comm_send} from the fan-out register
  input      [127:0] tx_data,       // cluster c in bits 32c + 31 to 32c
  output reg [127:0] rx_data
);

  // The fan-out register holds microinstruction t in cycle t - 2, and the
  // send registers hold its words in cycle t + 1, so the operation waits three
  // registers.
  reg [8:0] op_1;
  reg [8:0] op_2;
  reg [8:0] op_3;

  integer d;

  // OPERATION DELAY
  always @(posedge clk) begin
    if (!rst_n) begin
      op_1 <= 9'd0;
      op_2 <= 9'd0;
      op_3 <= 9'd0;
    end else begin
      op_1 <= switch_op;
      op_2 <= op_1;
      op_3 <= op_2;
    end
  end

  // CROSSBAR AND OUTPUT REGISTER
  // The received word stays until the next send.
  always @(posedge clk) begin
    if (op_3[0]) begin
      for (d = 0; d < 4; d = d + 1)
        rx_data[32 * d +: 32] <= tx_data[32 * op_3[2 * d + 1 +: 2] +: 32];
    end
  end

endmodule
