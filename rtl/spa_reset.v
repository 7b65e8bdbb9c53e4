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

  // Hold off the release until the drain shows on stat_rst. Eight cycles
  // cover the two top registers, the LSU's input and output registers and the
  // spine register on stat_rst, with four cycles left for the LSU's own logic.
  localparam [3:0] HOLD = 4'd8;

  reg       rst_n_q;
  reg       por_n_q;
  reg       stat_rst_q;
  reg [3:0] hold;
  reg [2:0] settle;
  reg [2:0] tail;

  wire run_in = rst_n_q & por_n_q;
  wire release_ok = run_in & (hold == 4'd0) & ~stat_rst_q;
  wire leave = release_ok & (settle == 3'd7);

  // INPUT REGISTERS
  always @(posedge clk) begin
    rst_n_q <= rst_n;
    por_n_q <= por_n;
    stat_rst_q <= lsu_stat_rst;
  end

  // DRAIN HOLD-OFF
  always @(posedge clk) begin
    if (!run_in)
      hold <= HOLD;
    else if (hold != 4'd0)
      hold <= hold - 4'd1;
  end

  // EIGHT CYCLES TO LEAVE RESET
  always @(posedge clk) begin
    if (!release_ok)
      settle <= 3'd0;
    else if (settle != 3'd7)
      settle <= settle + 3'd1;
  end

  // PARTITION RESETS
  always @(posedge clk) begin
    array_rst_n <= leave;
    cluster_rst_n <= {4{leave}};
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
