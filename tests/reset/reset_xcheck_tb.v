// Four-state check that every control output of the array is known once the power-on reset has acted.
`timescale 1ns/1ps

module reset_xcheck_tb;

  parameter RESET_CYCLES = 16;           // the specification's shortest power-on reset
  parameter RUN_CYCLES = 600;
  parameter ACCESS_TIMEOUT = 200;

  reg          clk;
  reg          rst_n;
  reg          por_n;
  reg          ctl_req;
  reg          ctl_we;
  reg  [15:0]  ctl_addr;
  reg  [31:0]  ctl_wdata;
  wire         ctl_ack;
  wire [31:0]  ctl_rdata;
  wire         ctl_irq;

  wire         axi_awvalid;
  wire [3:0]   axi_awid;
  wire [31:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  reg          axi_awready;
  wire         axi_wvalid;
  wire [127:0] axi_wdata;
  wire [15:0]  axi_wstrb;
  wire         axi_wlast;
  reg          axi_wready;
  reg          axi_bvalid;
  wire         axi_bready;
  wire         axi_arvalid;
  wire [3:0]   axi_arid;
  wire [31:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  reg          axi_arready;
  reg          axi_rvalid;
  reg  [127:0] axi_rdata;
  reg          axi_rlast;
  wire         axi_rready;
  wire [10:0]  scan_out;

  spa_array dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .por_n       (por_n),
    .ctl_req     (ctl_req),
    .ctl_we      (ctl_we),
    .ctl_addr    (ctl_addr),
    .ctl_wdata   (ctl_wdata),
    .ctl_ack     (ctl_ack),
    .ctl_rdata   (ctl_rdata),
    .ctl_irq     (ctl_irq),
    .axi_awvalid (axi_awvalid),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awready (axi_awready),
    .axi_wvalid  (axi_wvalid),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wready  (axi_wready),
    .axi_bvalid  (axi_bvalid),
    .axi_bid     (4'd0),
    .axi_bresp   (2'd0),
    .axi_bready  (axi_bready),
    .axi_arvalid (axi_arvalid),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arready (axi_arready),
    .axi_rvalid  (axi_rvalid),
    .axi_rid     (4'd0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (2'd0),
    .axi_rlast   (axi_rlast),
    .axi_rready  (axi_rready),
    .scan_en     (1'b0),
    .scan_in     (11'd0),
    .scan_out    (scan_out)
  );

  always #0.625 clk = ~clk;

  // CYCLE COUNT
  integer cycle;
  integer failures;

  initial begin
    clk = 1'b0;
    cycle = 0;
    failures = 0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task fail(input [8*80-1:0] text);
    begin
      $display("RESET XCHECK FAIL cycle %0d: %0s", cycle, text);
      failures = failures + 1;
    end
  endtask

  // AXI RESPONDER
  // Reads return a counting pattern, writes are taken at once, and responses
  // come in order.
  reg [7:0]  read_len [0:15];
  reg [3:0]  read_head;
  reg [3:0]  read_tail;
  reg [7:0]  read_beat;
  integer    aw_count;
  integer    w_bursts;
  integer    b_sent;
  integer    r_beats;
  integer    w_beats;

  initial begin
    axi_awready = 1'b1;
    axi_wready = 1'b1;
    axi_arready = 1'b1;
    axi_bvalid = 1'b0;
    axi_rvalid = 1'b0;
    axi_rlast = 1'b0;
    axi_rdata = 128'd0;
    read_head = 4'd0;
    read_tail = 4'd0;
    read_beat = 8'd0;
    aw_count = 0;
    w_bursts = 0;
    b_sent = 0;
    r_beats = 0;
    w_beats = 0;
  end

  always @(posedge clk) begin
    if (axi_arvalid === 1'b1 && axi_arready) begin
      read_len[read_tail] <= axi_arlen;
      read_tail <= read_tail + 4'd1;
    end
    if (axi_rvalid && axi_rready === 1'b1) begin
      r_beats <= r_beats + 1;
      if (axi_rlast) begin
        read_head <= read_head + 4'd1;
        read_beat <= 8'd0;
      end else begin
        read_beat <= read_beat + 8'd1;
      end
    end
    if (axi_awvalid === 1'b1 && axi_awready)
      aw_count <= aw_count + 1;
    if (axi_wvalid === 1'b1 && axi_wready) begin
      w_beats <= w_beats + 1;
      if (axi_wlast === 1'b1)
        w_bursts <= w_bursts + 1;
    end
    if (axi_bvalid && axi_bready === 1'b1)
      b_sent <= b_sent + 1;
  end

  always @(negedge clk) begin
    axi_rvalid <= read_head != read_tail;
    axi_rlast <= read_head != read_tail && read_beat == read_len[read_head];
    axi_rdata <= {4{24'h5a5a00 | read_beat, 8'h00 | read_head}};
    axi_bvalid <= b_sent < aw_count && b_sent < w_bursts;
  end

  // UNKNOWN CONTROL OUTPUTS
  // Sampled in the middle of every cycle, from the cycle in which the
  // shortest power-on reset has run its course.
  wire [7:0] controls = {ctl_ack, ctl_irq, axi_awvalid, axi_wvalid, axi_wlast,
                         axi_bready, axi_arvalid, axi_rready};
  integer checked;
  integer first_known;

  initial begin
    checked = 0;
    first_known = -1;
  end

  always @(negedge clk) begin
    if (first_known < 0 && ^controls !== 1'bx)
      first_known = cycle;
    if (first_known >= 0 && ^controls === 1'bx)
      first_known = -1;
    if (cycle >= RESET_CYCLES) begin
      checked = checked + 1;
      if (^controls === 1'bx)
        $display("RESET XCHECK FAIL cycle %0d: unknown control output ctl_ack %b ctl_irq %b awvalid %b wvalid %b wlast %b bready %b arvalid %b rready %b",
          cycle, ctl_ack, ctl_irq, axi_awvalid, axi_wvalid, axi_wlast, axi_bready, axi_arvalid, axi_rready);
      if (^controls === 1'bx)
        failures = failures + 1;
      if (ctl_ack === 1'b1 && ^ctl_rdata === 1'bx)
        fail("unknown ctl_rdata with ctl_ack");
    end
  end

  // REGISTER PORT
  reg [31:0] read_data;

  task access(input write, input [15:0] addr, input [31:0] wdata);
    integer waited;
    begin
      @(negedge clk);
      ctl_req = 1'b1;
      ctl_we = write;
      ctl_addr = addr;
      ctl_wdata = write ? wdata : 32'd0;
      waited = 0;
      read_data = 32'hx;
      while (waited < ACCESS_TIMEOUT && read_data === 32'hx) begin
        @(posedge clk);
        #0.1;
        if (ctl_ack === 1'b1)
          read_data = ctl_rdata;
        waited = waited + 1;
      end
      if (waited >= ACCESS_TIMEOUT)
        fail("register request not acknowledged");
      @(negedge clk);
      ctl_req = 1'b0;
      ctl_we = 1'b0;
      ctl_addr = 16'd0;
      ctl_wdata = 32'd0;
    end
  endtask

  task expect_read(input [15:0] addr, input [31:0] mask, input [31:0] value);
    begin
      access(1'b0, addr, 32'd0);
      if ((read_data & mask) !== value) begin
        $display("RESET XCHECK FAIL cycle %0d: register 0x%03x read 0x%08x, expected 0x%08x under mask 0x%08x",
          cycle, addr, read_data, value, mask);
        failures = failures + 1;
      end
    end
  endtask

  task wait_idle(input [31:0] mask);
    integer polls;
    begin
      polls = 0;
      read_data = mask;
      while (polls < 50 && (read_data & mask) != 0) begin
        access(1'b0, 16'h002, 32'd0);
        polls = polls + 1;
      end
      if ((read_data & mask) != 0)
        fail("load or store still busy");
    end
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    por_n = 1'b0;
    ctl_req = 1'b0;
    ctl_we = 1'b0;
    ctl_addr = 16'd0;
    ctl_wdata = 32'd0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    por_n = 1'b1;

    // Requests made straight after reset are held until the array is out.
    expect_read(16'h000, 32'hffff_ffff, 32'h5350_4101);
    access(1'b1, 16'h005, 32'h0000_000f);
    expect_read(16'h005, 32'hffff_ffff, 32'h0000_000f);
    expect_read(16'h002, 32'hffff_ffff, 32'h0000_0000);

    // A unit-stride load and store of 40 words move some AXI traffic.
    access(1'b1, 16'h040, 32'h0000_1000);
    access(1'b1, 16'h042, 32'd40);
    access(1'b1, 16'h043, 32'd0);
    access(1'b1, 16'h044, 32'h0000_0000);
    access(1'b1, 16'h001, 32'h0000_0002);
    wait_idle(32'h2);
    access(1'b1, 16'h048, 32'h0000_2000);
    access(1'b1, 16'h04a, 32'd40);
    access(1'b1, 16'h04b, 32'd0);
    access(1'b1, 16'h04c, 32'h0000_0000);
    access(1'b1, 16'h001, 32'h0000_0004);
    wait_idle(32'h4);
    expect_read(16'h004, 32'h0000_0006, 32'h0000_0006);
    expect_read(16'h003, 32'hffff_ffff, 32'h0000_0000);

    while (cycle < RUN_CYCLES)
      @(posedge clk);
    @(negedge clk);

    // VERDICT
    if (r_beats == 0 || w_beats == 0)
      fail("no AXI read or write beat was seen");
    $display("RESET XCHECK cycles %0d checked %0d controls known from cycle %0d read beats %0d write beats %0d",
      cycle, checked, first_known, r_beats, w_beats);
    if (failures == 0 && checked > 0)
      $display("RESET XCHECK PASS");
    else
      $display("RESET XCHECK FAIL %0d failures", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(1.25 * (RUN_CYCLES + 20000));
    $display("RESET XCHECK FAIL watchdog");
    $finish;
  end

endmodule
