module spa_ctl_driver (
  input  logic        clk,
  input  int unsigned cycle,
  input  int unsigned ack_limit,           // cycles before a request is declared hung
  input  logic        check_on,
  input  logic        quiet,               // the array is in reset
  input  logic        serving,             // the array is out of reset
  input  int unsigned leave_cycle,         // when the array must leave reset

  output logic        ctl_req,
  output logic        ctl_we,
  output logic [15:0] ctl_addr,
  output logic [31:0] ctl_wdata,
  input  logic        ctl_ack,
  input  logic [31:0] ctl_rdata,

  output int unsigned errors,
  output logic        hung
);

  localparam int unsigned EARLIEST_ACK = 3;
  localparam int unsigned LATEST_ACK = 7;
  localparam realtime DRIVE_DELAY = 0.1ns;

  logic        in_request = 1'b0;
  int unsigned request_cycle = 0;          // first cycle with ctl_req high
  logic        request_served = 1'b0;      // request made while out of reset
  int unsigned requests = 0;
  int unsigned fastest = 0;
  int unsigned slowest = 0;

  initial begin
    ctl_req = 1'b0;
    ctl_we = 1'b0;
    ctl_addr = '0;
    ctl_wdata = '0;
    errors = 0;
    hung = 1'b0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: ctl: %s", cycle, text);
  endfunction

  // ONE REQUEST
  // Called in the drive phase of a cycle, a short time after the rising
  // edge. Outputs are sampled at the edge and driven in the drive phase, so
  // the request is held until the ack is seen and dropped or replaced in the
  // cycle after it. Verilator runs a process that resumes on a clock edge
  // before the design's flops, so driving at the edge itself would race.
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int unsigned waited;
    logic        acked;
    ctl_req = 1'b1;
    ctl_we = write;
    ctl_addr = addr;
    ctl_wdata = write ? wdata : 32'h0;
    waited = 0;
    forever begin
      @(posedge clk);
      acked = ctl_ack;
      rdata = ctl_rdata;
      #(DRIVE_DELAY);
      if (acked)
        break;
      waited++;
      if (waited > ack_limit) begin
        fail($sformatf("no acknowledge within %0d cycles for %s of 0x%03x", ack_limit, write ? "write" : "read", addr));
        hung = 1'b1;
        break;
      end
    end
    ctl_req = 1'b0;
    ctl_we = 1'b0;
    ctl_addr = '0;
    ctl_wdata = '0;
  endtask

  // PORT RULES
  always @(posedge clk) begin
    if (ctl_req && !in_request) begin
      in_request = 1'b1;
      request_cycle = cycle;
      request_served = serving;
    end
    if (check_on) begin
      if (ctl_ack && !ctl_req)
        fail("acknowledge without a request");
      if (!ctl_ack && ctl_rdata != 32'h0)
        fail($sformatf("ctl_rdata is 0x%08x outside an acknowledge", ctl_rdata));
      if (ctl_ack && quiet)
        fail("acknowledge while the array is in reset, or sooner after it than a new request allows");
      if (ctl_ack && ctl_req && cycle < request_cycle + EARLIEST_ACK)
        fail($sformatf("acknowledge %0d cycles after the request, earliest allowed is %0d",
                       cycle - request_cycle, EARLIEST_ACK));
      if (ctl_ack && ctl_req && request_served && cycle > request_cycle + LATEST_ACK)
        fail($sformatf("acknowledge %0d cycles after the request, latest allowed is %0d",
                       cycle - request_cycle, LATEST_ACK));
      if (ctl_ack && ctl_req && !request_served && request_cycle <= leave_cycle && cycle > leave_cycle + LATEST_ACK)
        fail($sformatf("acknowledge %0d cycles after the array should have left reset, latest allowed is %0d",
                       cycle - leave_cycle, LATEST_ACK));
    end
    if (ctl_ack && ctl_req && request_served) begin
      if (requests == 0 || cycle - request_cycle < fastest)
        fastest = cycle - request_cycle;
      if (cycle - request_cycle > slowest)
        slowest = cycle - request_cycle;
      requests++;
    end
    if (ctl_ack && ctl_req && !request_served && request_cycle <= leave_cycle && leave_cycle != 32'hFFFF_FFFF)
      $display("cycle %0d: first acknowledge after reset, %0d cycles after the array should leave reset",
               cycle, int'(cycle) - int'(leave_cycle));
    if (ctl_ack)
      in_request = 1'b0;
  end

  function automatic void summary();
    $display("register port: %0d requests out of reset, acknowledged %0d to %0d cycles after ctl_req rose",
             requests, fastest, slowest);
  endfunction

endmodule
