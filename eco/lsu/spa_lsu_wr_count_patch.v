// Top four bits of the outstanding-write count, added to the unit's routed database.
module spa_lsu_wr_count_patch (
  input        clk,
  input        reset,
  input  [7:0] count_qn,         // QN of aw_outstanding[7:0]
  input        offered_qn,       // QN of the AW queue's offered flag
  input        b_valid_qn,       // QN of b_valid
  input        b_ready_qn,       // QN of b_ready
  input        empty_in,         // release: low count zero and AW queue empty
  output       empty_out
);

  wire [7:0] count = ~count_qn;
  wire       offered = ~offered_qn;
  wire       response = ~b_valid_qn & ~b_ready_qn;

  // CARRY AND BORROW
  // The release's eight bits still count modulo 256, so the top bits step
  // when the low byte wraps.
  wire carry = offered & ~response & (count == 8'hff);
  wire borrow = response & ~offered & (count == 8'h00);

  reg [3:0] count_high;

  always @(posedge clk) begin
    if (reset)
      count_high <= 4'd0;
    else if (carry)
      count_high <= count_high + 4'd1;
    else if (borrow)
      count_high <= count_high - 4'd1;
  end

  assign empty_out = empty_in & (count_high == 4'd0);

endmodule
