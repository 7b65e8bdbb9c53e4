// Clock taps of the spine and the five partitions with their enables.
module spa_taps (
  input        clk,
  input        rst_n,
  input        scan_en,
  input        cluster_request,
  input        lsu_request,
  input        window,
  input  [3:0] cluster_stat_busy,
  input        lsu_stat_busy,
  output       host_clk,
  output       spine_clk,
  output [3:0] cluster_clk,
  output       lsu_clk,
  output       cluster_ready,     // every cluster tap open for two cycles
  output       lsu_ready
);

  reg [3:0] cluster_busy_q;
  reg       lsu_busy_q;
  reg [3:0] cluster_open_1;
  reg [3:0] cluster_open_2;
  reg       lsu_open_1;
  reg       lsu_open_2;

  // SPINE TAPS
  spa_clock_tap u_tap_host (
    .clk  (clk),
    .tclk (host_clk)
  );

  spa_clock_tap u_tap_spine (
    .clk  (clk),
    .tclk (spine_clk)
  );

  // BUSY FLAGS
  // These registers sit on the host tap, so they run while every partition
  // is gated.
  always @(posedge host_clk) begin
    if (!rst_n) begin
      cluster_busy_q <= 4'd0;
      lsu_busy_q <= 1'b0;
    end else begin
      cluster_busy_q <= cluster_stat_busy;
      lsu_busy_q <= lsu_stat_busy;
    end
  end

  wire [3:0] cluster_enable = {4{cluster_request | window}} | cluster_busy_q;
  wire       lsu_enable = lsu_request | window | lsu_busy_q;

  // PARTITION TAPS
  spa_clock_gate u_tap_cluster_0 (
    .clk         (clk),
    .enable      (cluster_enable[0]),
    .test_enable (scan_en),
    .gclk        (cluster_clk[0])
  );

  spa_clock_gate u_tap_cluster_1 (
    .clk         (clk),
    .enable      (cluster_enable[1]),
    .test_enable (scan_en),
    .gclk        (cluster_clk[1])
  );

  spa_clock_gate u_tap_cluster_2 (
    .clk         (clk),
    .enable      (cluster_enable[2]),
    .test_enable (scan_en),
    .gclk        (cluster_clk[2])
  );

  spa_clock_gate u_tap_cluster_3 (
    .clk         (clk),
    .enable      (cluster_enable[3]),
    .test_enable (scan_en),
    .gclk        (cluster_clk[3])
  );

  spa_clock_gate u_tap_lsu (
    .clk         (clk),
    .enable      (lsu_enable),
    .test_enable (scan_en),
    .gclk        (lsu_clk)
  );

  // OPEN TRACKING
  always @(posedge host_clk) begin
    if (!rst_n) begin
      cluster_open_1 <= 4'd0;
      cluster_open_2 <= 4'd0;
      lsu_open_1 <= 1'b0;
      lsu_open_2 <= 1'b0;
    end else begin
      cluster_open_1 <= cluster_enable;
      cluster_open_2 <= cluster_open_1 & cluster_enable;
      lsu_open_1 <= lsu_enable;
      lsu_open_2 <= lsu_open_1 & lsu_enable;
    end
  end

  assign cluster_ready = &(cluster_enable & cluster_open_2);
  assign lsu_ready = lsu_enable & lsu_open_2;

endmodule
