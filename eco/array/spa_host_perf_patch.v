// Logic that the release 1.4 change adds to the top's routed database.
module spa_host_perf_patch (
  input             clk,
  input             rst_n,
  input             lstart,
  input             sstart,
  input             axi_rvalid,
  input             axi_rready,
  input             axi_wvalid,
  input             axi_wready,
  input             exec_run,       // D of ctl_ack: EXEC and out of reset
  input             we_qn,          // QN of we_q
  input             local_qn,       // QN of local_q
  input      [6:0]  index_qn,       // QN of addr_q[6:0]
  input      [11:0] rdata_in,       // D of ctl_rdata[11:0] in release 1.3
  output     [11:0] rdata_out
);

  localparam [6:0] A_PERF_RBEATS = 7'h62;
  localparam [6:0] A_PERF_WBEATS = 7'h63;

  reg        rbeat_q;
  reg        wbeat_q;
  reg [11:0] perf_rbeats;
  reg [11:0] perf_wbeats;

  // BEAT STROBES
  // The AND gates are cells of their own, which stand at the AXI pins.
  // Synthesis would otherwise merge the strobes' reset into them and take
  // the host reset across the die.
  wire axi_rbeat;
  wire axi_wbeat;

  AND2x2_ASAP7_75t_R u_rbeat (.A(axi_rvalid), .B(axi_rready), .Y(axi_rbeat));
  AND2x2_ASAP7_75t_R u_wbeat (.A(axi_wvalid), .B(axi_wready), .Y(axi_wbeat));

  always @(posedge clk) begin
    if (!rst_n) begin
      rbeat_q <= 1'b0;
      wbeat_q <= 1'b0;
    end else begin
      rbeat_q <= axi_rbeat;
      wbeat_q <= axi_wbeat;
    end
  end

  // COUNTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      perf_rbeats <= 12'd0;
      perf_wbeats <= 12'd0;
    end else begin
      if (lstart)
        perf_rbeats <= 12'd0;
      else if (rbeat_q)
        perf_rbeats <= perf_rbeats + 12'd1;
      if (sstart)
        perf_wbeats <= 12'd0;
      else if (wbeat_q)
        perf_wbeats <= perf_wbeats + 12'd1;
    end
  end

  // READ MUX BITS
  // Release 1.3 reads zero at both addresses, so the counts are ORed into
  // the output register's D. exec_run is low in reset, as ctl_rdata's D is.
  // The release's flops have QN only, so their inverted outputs are taken.
  wire [6:0] index = ~index_qn;
  wire read_run = exec_run & we_qn & ~local_qn;
  wire read_rbeats = read_run & (index == A_PERF_RBEATS);
  wire read_wbeats = read_run & (index == A_PERF_WBEATS);

  assign rdata_out = rdata_in | ({12{read_rbeats}} & perf_rbeats) | ({12{read_wbeats}} & perf_wbeats);

endmodule
