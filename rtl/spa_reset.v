// Reset pipeline of the array and its drain handshake with the load-store unit.
module spa_reset (
  input            clk,
  input            rst_n,
  input            por_n,
  input            lsu_stat_rst,
  output reg       array_rst_n,    // reset of the top's own logic
  output reg [3:0] cluster_rst_n,
  output reg       lsu_rst_n,
  output reg       lsu_por_n,
  output           window          // reset window for the tap gates
);

  reg       rst_n_q;
  reg       por_n_q;
  reg       stat_rst_q;
  reg       drain_seen;
  reg [2:0] settle;
  reg [2:0] tail;

  wire run_in = rst_n_q & por_n_q;

  // Leave reset in the eighth cycle after both pins are high, once the LSU
  // has shown its drain on stat_rst and lowered it again.
  wire leave = run_in & drain_seen & ~stat_rst_q & (settle == 3'd6);

  // INPUT REGISTERS
  always @(posedge clk) begin
    rst_n_q <= rst_n;
    por_n_q <= por_n;
    stat_rst_q <= lsu_stat_rst;
  end

  // DRAIN SEEN
  // stat_rst rises some cycles after the LSU takes its rst_n, so a short
  // rst_n pulse is over before it shows. The flag clears in reset while
  // stat_rst is still low and sets once it is high, which holds the release
  // until the drain has started and ended.
  always @(posedge clk) begin
    if (stat_rst_q)
      drain_seen <= 1'b1;
    else if (!run_in)
      drain_seen <= 1'b0;
  end

  // CYCLES SINCE THE PINS WENT HIGH
  always @(posedge clk) begin
    if (!run_in)
      settle <= 3'd0;
    else if (settle != 3'd6)
      settle <= settle + 3'd1;
  end

  // PARTITION RESETS
  always @(posedge clk) begin
    array_rst_n <= leave | (array_rst_n & run_in);
    cluster_rst_n <= {4{leave | (array_rst_n & run_in)}};
    lsu_rst_n <= run_in;
    lsu_por_n <= por_n_q;
  end

  // TAP WINDOW
  always @(posedge clk) begin
    if (!array_rst_n)
      tail <= 3'd4;
    else if (tail != 3'd0)
      tail <= tail - 3'd1;
  end

  assign window = ~run_in | ~array_rst_n | (tail != 3'd0);

endmodule
