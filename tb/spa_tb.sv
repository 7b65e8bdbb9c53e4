module spa_tb;

  localparam int unsigned SCRIPT_LINES = 16384;
  localparam int unsigned WORDS = 65536;
  localparam int unsigned POWER_UP_CYCLES = 20;
  localparam int unsigned POWER_UP_SETTLE = 12;  // random start values are cleared by then
  localparam int unsigned RESET_LATENCY = 6;     // reset registers from the pin to the partitions
  localparam int unsigned LEAVE_RESET = 8;       // the specification's exit delay
  localparam int unsigned EARLIEST_ACK = 3;
  localparam int unsigned STALL_CYCLES = 20;
  localparam realtime DRIVE_DELAY = 0.1ns;       // bench outputs change this long after the edge

  // SCRIPT OPERATIONS
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WR = 8'h01;
  localparam logic [7:0] OP_RD = 8'h02;
  localparam logic [7:0] OP_POLL = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_IRQ = 8'h05;
  localparam logic [7:0] OP_EVENT = 8'h06;

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_CONTROL = 16'h001;
  localparam logic [15:0] REG_UCODE_ADDR = 16'h010;
  localparam logic [15:0] REG_UCODE_DATA0 = 16'h011;
  localparam logic [15:0] REG_UCODE_DATA3 = 16'h014;
  localparam logic [15:0] REG_KERNEL_START = 16'h020;
  localparam logic [15:0] REG_LOOP1_COUNT = 16'h027;
  localparam logic [15:0] REG_STREAM0_BASE = 16'h030;
  localparam logic [15:0] REG_STREAM5_LENGTH = 16'h03B;
  localparam logic [15:0] REG_PERF_CYCLES = 16'h060;
  localparam logic [15:0] REG_PERF_UOPS = 16'h061;

  // CLOCK
  logic clk = 1'b0;
  real  period_ns = 1.25;
  int unsigned cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns * 0.5 * 1ns) clk = 1'b1;
      #(period_ns * 0.5 * 1ns) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // DESIGN PORTS
  logic         rst_n = 1'b0;
  logic         por_n = 1'b0;
  logic         ctl_req;
  logic         ctl_we;
  logic [15:0]  ctl_addr;
  logic [31:0]  ctl_wdata;
  logic         ctl_ack;
  logic [31:0]  ctl_rdata;
  logic         ctl_irq;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         scan_en = 1'b0;
  logic [10:0]  scan_in = '0;
  logic [10:0]  scan_out;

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
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RESET WINDOWS
  // The reset reaches the partitions a few registers after the pin, so the
  // ports are judged quiet from RESET_LATENCY cycles after assertion. The
  // array leaves reset LEAVE_RESET cycles after release, or a few cycles
  // after the drain ends, whichever is later. A request held through the
  // reset counts as made when the array leaves reset, so its ack comes
  // EARLIEST_ACK cycles after that at the soonest. The load-store unit may
  // leave reset before the array, so AXI is judged quiet only until two
  // cycles after release.
  logic        in_reset = 1'b1;
  logic        reset_por = 1'b1;
  logic        released = 1'b0;
  logic        drained = 1'b1;
  int unsigned release_cycle = 0;
  int unsigned drain_cycle = 0;
  int unsigned settle_cycle;
  int unsigned quiet_from = POWER_UP_SETTLE;

  logic check_on;
  logic quiet_ctl;
  logic quiet_axi;
  logic drain_window;
  logic serving;
  int unsigned leave_cycle;

  assign settle_cycle = (release_cycle > drain_cycle) ? release_cycle : drain_cycle;
  assign check_on = cycle >= POWER_UP_SETTLE;
  assign quiet_ctl = in_reset && cycle >= quiet_from &&
                     !(released && drained && cycle >= release_cycle + LEAVE_RESET + EARLIEST_ACK &&
                       cycle >= drain_cycle + EARLIEST_ACK);
  assign quiet_axi = in_reset && cycle >= quiet_from && !(released && cycle > release_cycle + 2) &&
                     (reset_por || (drained && cycle >= drain_cycle + 3));
  assign drain_window = in_reset && !reset_por && !drained && cycle >= quiet_from;
  assign serving = !in_reset;
  assign leave_cycle = (released && drained) ? settle_cycle + LEAVE_RESET : 32'hFFFF_FFFF;

  logic mem_idle;
  logic mem_armed;

  always @(posedge clk) begin
    if (in_reset && !drained && cycle >= quiet_from && mem_idle) begin
      drained <= 1'b1;
      drain_cycle <= cycle;
      $display("cycle %0d: AXI drain complete", cycle);
    end
    if (in_reset && released && drained && cycle >= settle_cycle + LEAVE_RESET + 2)
      in_reset <= 1'b0;
  end

  // AXI STALLS
  int unsigned stall_level = 0;
  int unsigned stall_until = 0;
  int unsigned stall_channel = 0;
  logic [5:1]  stall_force;
  logic        arm = 1'b0;

  assign stall_force = (cycle < stall_until && stall_channel != 0) ? 5'(1 << (stall_channel - 1)) : 5'b0;

  // AXI MEMORY
  int unsigned mem_errors;

  spa_axi_mem u_mem (
    .clk         (clk),
    .noc_rst_n   (por_n),
    .cycle       (cycle),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .stall_level (stall_level),
    .arm         (arm),
    .stall_force (stall_force),
    .check_on    (check_on),
    .quiet       (quiet_axi),
    .drain       (drain_window),
    .serving     (serving),
    .armed       (mem_armed),
    .idle        (mem_idle),
    .errors      (mem_errors)
  );

  // REGISTER PORT
  int unsigned ctl_errors;
  logic        ctl_hung;
  int unsigned ack_limit = 2000;

  spa_ctl_driver u_ctl (
    .clk         (clk),
    .cycle       (cycle),
    .ack_limit   (ack_limit),
    .check_on    (check_on),
    .quiet       (quiet_ctl),
    .serving     (serving),
    .leave_cycle (leave_cycle),
    .ctl_req     (ctl_req),
    .ctl_we      (ctl_we),
    .ctl_addr    (ctl_addr),
    .ctl_wdata   (ctl_wdata),
    .ctl_ack     (ctl_ack),
    .ctl_rdata   (ctl_rdata),
    .errors      (ctl_errors),
    .hung        (ctl_hung)
  );

  // ERRORS
  int unsigned errors = 0;
  int unsigned line = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 200)
      $display("ERROR cycle %0d: command %0d: %s", cycle, line + 1, text);
  endfunction

  function automatic int unsigned all_errors();
    return errors + ctl_errors + mem_errors;
  endfunction

  task automatic finish_run();
    u_ctl.summary();
    $display("FIGURE cycles %0d", cycle);
    if (all_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors (bench %0d, register port %0d, AXI %0d)", all_errors(), errors, ctl_errors, mem_errors);
      $display("BENCH FAIL");
    end
    $finish;
    forever
      @(posedge clk);
  endtask

  // WATCHDOG
  int unsigned watchdog_cycles = 50000;

  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
      u_mem.report_state();
      $display("BENCH FAIL");
      $finish;
    end
  end

  // MEASUREMENT WINDOW
  logic        window_open = 1'b0;
  logic        window_done = 1'b0;
  int unsigned window_cycles = 0;
  int unsigned window_reads = 0;
  int unsigned window_writes = 0;
  realtime     window_start = 0;
  realtime     window_end = 0;

  always @(posedge clk) begin
    if (window_open) begin
      window_cycles++;
      if (axi_rvalid && axi_rready)
        window_reads++;
      if (axi_wvalid && axi_wready)
        window_writes++;
    end
  end

  // SHADOW OF THE KERNEL REGISTERS
  logic [127:0] ucode [0:511];
  logic [31:0]  ucode_staged [0:2];
  logic [8:0]   ucode_addr = '0;
  logic [31:0]  kernel_regs [0:7];                // KERNEL_START to LOOP1_COUNT
  logic [11:0]  stream_length [0:5];
  logic [31:0]  perf_cycles = '0;
  logic [31:0]  perf_uops = '0;
  logic         perf_cycles_read = 1'b0;
  logic         perf_uops_read = 1'b0;

  logic         kernel_started = 1'b0;
  longint unsigned kernel_uops = 0;         // issued by the whole kernel
  int unsigned  body_length = 0;            // steady-state loop body
  int unsigned  body_alu = 0;
  int unsigned  body_mac = 0;
  int unsigned  body_words = 0;             // stream words in one cluster

  function automatic void reset_shadow();
    ucode_addr = '0;
    for (int i = 0; i < 3; i++)
      ucode_staged[i] = '0;
    for (int i = 0; i < 8; i++)
      kernel_regs[i] = '0;
    for (int k = 0; k < 6; k++)
      stream_length[k] = '0;
  endfunction

  function automatic int unsigned alu_operations(input logic [127:0] uop);
    int unsigned count;
    count = 0;
    if (uop[3:0] >= 1 && uop[3:0] <= 14)
      count += 4;
    if (uop[15:12] >= 1 && uop[15:12] <= 14)
      count += 4;
    return count;
  endfunction

  function automatic int unsigned mac_operations(input logic [127:0] uop);
    return (uop[25:24] == 2'd1 || uop[25:24] == 2'd2) ? 8 : 0;
  endfunction

  function automatic int unsigned stream_words(input logic [127:0] uop);
    int unsigned count;
    count = 0;
    for (int k = 0; k < 4; k++)
      if (uop[95 + k] && stream_length[k] != 0)
        count++;
    if (uop[101:99] >= 1 && uop[101:99] <= 4 && stream_length[4] != 0)
      count++;
    if (uop[104:102] >= 1 && uop[104:102] <= 4 && stream_length[5] != 0)
      count++;
    return count;
  endfunction

  // KERNEL STEADY STATE
  // Steps the sequencer over the microcode that this bench loaded, with the
  // loop rules of the specification, to count the microinstructions that the
  // kernel issues. The steady state is the body of the inner loop that is
  // taken (loop 1, else loop 0, else the whole kernel).
  function automatic void count_kernel();
    logic [8:0]  pc;
    logic [8:0]  kernel_end;
    logic [8:0]  loop_start [0:1];
    logic [8:0]  loop_end [0:1];
    logic [15:0] loop_count [0:1];
    int unsigned remaining [0:1];
    logic        taken [0:1];
    logic [8:0]  first;
    logic [8:0]  last;

    pc = kernel_regs[0][8:0];
    kernel_end = kernel_regs[1][8:0];
    for (int n = 0; n < 2; n++) begin
      loop_start[n] = kernel_regs[2 + 3 * n][8:0];
      loop_end[n] = kernel_regs[3 + 3 * n][8:0];
      loop_count[n] = kernel_regs[4 + 3 * n][15:0];
      remaining[n] = loop_count[n];
      taken[n] = 1'b0;
    end
    kernel_uops = 0;

    forever begin
      kernel_uops++;
      if (kernel_uops > 10000000) begin
        fail("the loaded kernel does not end within 10,000,000 microinstructions");
        break;
      end
      if (pc == loop_end[1] && remaining[1] > 1) begin
        remaining[1]--;
        taken[1] = 1'b1;
        pc = {pc[8], loop_start[1][7:0]};
        continue;
      end
      if (pc == loop_end[1])
        remaining[1] = loop_count[1];
      if (pc == loop_end[0] && remaining[0] > 1) begin
        remaining[0]--;
        taken[0] = 1'b1;
        pc = {pc[8], loop_start[0][7:0]};
        continue;
      end
      if (pc == loop_end[0])
        remaining[0] = loop_count[0];
      if (pc == kernel_end)
        break;
      pc = {pc[8], pc[7:0] + 8'd1};
    end

    first = kernel_regs[0][8:0];
    last = kernel_end;
    for (int n = 1; n >= 0; n--) begin
      if (taken[n]) begin
        first = {first[8], loop_start[n][7:0]};
        last = loop_end[n];
        break;
      end
    end
    body_length = 0;
    body_alu = 0;
    body_mac = 0;
    body_words = 0;
    pc = first;
    forever begin
      body_length++;
      body_alu += alu_operations(ucode[pc]);
      body_mac += mac_operations(ucode[pc]);
      body_words += stream_words(ucode[pc]);
      if (pc == last || body_length == 256)
        break;
      pc = {pc[8], pc[7:0] + 8'd1};
    end
  endfunction

  function automatic void snoop_write(input logic [15:0] addr, input logic [31:0] data);
    if (addr == REG_UCODE_ADDR)
      ucode_addr = data[8:0];
    if (addr >= REG_UCODE_DATA0 && addr < REG_UCODE_DATA3)
      ucode_staged[addr - REG_UCODE_DATA0] = data;
    if (addr == REG_UCODE_DATA3) begin
      ucode[ucode_addr] = {data, ucode_staged[2], ucode_staged[1], ucode_staged[0]};
      ucode_addr = ucode_addr + 9'd1;
    end
    if (addr >= REG_KERNEL_START && addr <= REG_LOOP1_COUNT)
      kernel_regs[addr - REG_KERNEL_START] = data;
    if (addr >= REG_STREAM0_BASE && addr <= REG_STREAM5_LENGTH && addr[0])
      stream_length[(addr - REG_STREAM0_BASE) >> 1] = data[11:0];
    if (addr == REG_CONTROL && data[0]) begin
      kernel_started = 1'b1;
      count_kernel();
    end
  endfunction

  function automatic void snoop_read(input logic [15:0] addr, input logic [31:0] data);
    if (addr == REG_PERF_CYCLES) begin
      perf_cycles = data;
      perf_cycles_read = 1'b1;
    end
    if (addr == REG_PERF_UOPS) begin
      perf_uops = data;
      perf_uops_read = 1'b1;
    end
  endfunction

  // FIGURES
  function automatic void print_figures();
    real issue_rate;
    real mac;
    real alu;
    real bank;
    real beat;
    if (!kernel_started) begin
      fail("measurement window without a kernel start, no figures");
      return;
    end
    if (!perf_cycles_read || !perf_uops_read) begin
      fail("the script never read PERF_CYCLES and PERF_UOPS, no figures");
      return;
    end
    if (perf_cycles == 0 || window_cycles == 0) begin
      fail($sformatf("empty measurement (PERF_CYCLES %0d, window %0d cycles), no figures", perf_cycles, window_cycles));
      return;
    end
    if (longint'(perf_uops) != kernel_uops)
      fail($sformatf("PERF_UOPS reads %0d, the loaded microcode and loop registers give %0d", perf_uops, kernel_uops));
    issue_rate = real'(perf_uops) / real'(perf_cycles);
    mac = real'(body_mac) / real'(body_length) * issue_rate;
    alu = real'(body_alu) / real'(body_length) * issue_rate;
    bank = real'(body_words) * 2.0 / real'(body_length) * issue_rate +
           2.0 * real'(window_reads + window_writes) / real'(window_cycles);
    beat = real'((window_reads < window_writes) ? window_reads : window_writes) / real'(window_cycles);
    $display("kernel: %0d microinstructions in %0d cycles; loop body of %0d with %0d ALU operations, %0d MACs, %0d stream words per cluster",
             perf_uops, perf_cycles, body_length, body_alu, body_mac, body_words);
    $display("window: %0d cycles, %0d R beats, %0d W beats", window_cycles, window_reads, window_writes);
    $display("FIGURE mac_per_cycle %0.3f", mac);
    $display("FIGURE alu_per_cycle %0.3f", alu);
    $display("FIGURE bank_per_cycle %0.3f", bank);
    $display("FIGURE beat_per_cycle %0.3f", beat);
    $display("FIGURE window_start_ns %0.3f", window_start / 1ns);
    $display("FIGURE window_end_ns %0.3f", window_end / 1ns);
  endfunction

  // MEMORY CHECK
  logic [127:0] expect_image [0:WORDS-1];
  logic [15:0]  check_image [0:WORDS-1];

  function automatic void check_memory();
    logic [127:0] actual;
    int unsigned  checked;
    int unsigned  mismatches;
    checked = 0;
    mismatches = 0;
    for (int w = 0; w < WORDS; w++) begin
      if (check_image[w] != 16'h0) begin
        actual = u_mem.peek(w);
        for (int b = 0; b < 16; b++) begin
          if (check_image[w][b]) begin
            checked++;
            if (actual[8*b +: 8] != expect_image[w][8*b +: 8]) begin
              mismatches++;
              fail($sformatf("memory byte 0x%05x is 0x%02x, expected 0x%02x",
                             w * 16 + b, actual[8*b +: 8], expect_image[w][8*b +: 8]));
            end
          end
        end
      end
    end
    $display("memory: %0d bytes checked, %0d mismatches", checked, mismatches);
    if (u_mem.open_transfers() != 0) begin
      fail("AXI transfers still open at the end of the script");
      u_mem.report_state();
    end
  endfunction

  // CASE FILES
  logic [95:0] script [0:SCRIPT_LINES-1];

  function automatic logic file_present(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (script[i])
      script[i] = {8'hFF, 88'h0};
    for (int w = 0; w < WORDS; w++) begin
      expect_image[w] = '0;
      check_image[w] = '0;
    end
    if (!file_present({folder, "ctl.hex"}) || !file_present({folder, "mem_init.hex"}) ||
        !file_present({folder, "mem_expect.hex"}) || !file_present({folder, "mem_check.hex"})) begin
      fail($sformatf("case %s is incomplete: ctl.hex, mem_init.hex, mem_expect.hex and mem_check.hex are needed", folder));
      finish_run();
    end
    $readmemh({folder, "ctl.hex"}, script);
    u_mem.load_image({folder, "mem_init.hex"});
    $readmemh({folder, "mem_expect.hex"}, expect_image);
    $readmemh({folder, "mem_check.hex"}, check_image);
  endtask

  // Each run gets its own stall level unless +stall names one. The workload
  // run measures throughput and is never stalled.
  function automatic int unsigned default_stall(input string name);
    int unsigned sum;
    if (name.substr(0, 7) == "workload")
      return 0;
    sum = 0;
    for (int i = 0; i < name.len(); i++)
      sum += name[i];
    return 1 + sum % 3;
  endfunction

  // RESET EVENT
  // Waits until the memory holds W at half a burst sent and R at half a
  // burst returned, then stalls the chosen channel and pulls the reset.
  // Argument bit 3 skips the wait, so the reset falls in the cycle of the
  // command, whatever traffic is open. Bits 7:4 shorten an rst_n pulse to
  // that many cycles, so that the pin is high again before the partitions
  // have seen the reset.
  task automatic reset_event(input logic por, input logic [7:0] argument);
    logic [2:0]  channel;
    int unsigned pulse;
    channel = argument[2:0];
    pulse = por ? 16 : 6;
    if (channel > 5 || (por && argument[7:4] != 4'd0)) begin
      fail($sformatf("reset event argument 0x%02x: channel 0 to 5, bit 3, and bits 7:4 for rst_n only", argument));
      channel = 0;
    end else if (argument[7:4] != 4'd0) begin
      pulse = argument[7:4];
    end
    if (!argument[3]) begin
      arm = 1'b1;
      while (!mem_armed)
        next_cycle();
      arm = 1'b0;
    end
    stall_channel = channel;
    stall_until = cycle + STALL_CYCLES;
    if (por)
      por_n = 1'b0;
    else
      rst_n = 1'b0;
    in_reset = 1'b1;
    reset_por = por;
    released = 1'b0;
    drained = por;
    drain_cycle = cycle;
    quiet_from = cycle + RESET_LATENCY;
    reset_shadow();
    $display("cycle %0d: %s low for %0d cycles, AXI channel %0d stalled, %s", cycle, por ? "por_n" : "rst_n", pulse,
             channel, u_mem.burst_state());
    repeat (pulse)
      next_cycle();
    if (por)
      por_n = 1'b1;
    else
      rst_n = 1'b1;
    released = 1'b1;
    release_cycle = cycle;
  endtask

  // SCRIPT
  initial begin
    string       name;
    logic [95:0] command;
    logic [7:0]  op;
    logic [15:0] addr;
    logic [7:0]  arg;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] rdata;

    for (int i = 0; i < 512; i++)
      ucode[i] = '0;
    reset_shadow();
    if (!$value$plusargs("test=%s", name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    if (!$value$plusargs("stall=%d", stall_level))
      stall_level = default_stall(name);
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    u_mem.seed_stalls(stall_level);
    load_case(name);
    $display("test %s, AXI stall level %0d, clock period %0.3f ns", name, stall_level, period_ns);

    // Power-up reset
    repeat (POWER_UP_CYCLES)
      next_cycle();
    por_n = 1'b1;
    rst_n = 1'b1;
    released = 1'b1;
    release_cycle = cycle;

    for (line = 0; line < SCRIPT_LINES; line++) begin
      command = script[line];
      op = command[95:88];
      addr = command[87:72];
      arg = command[71:64];
      data = command[63:32];
      mask = command[31:0];

      case (op)
        OP_END: begin
          if (window_open)
            fail("measurement window still open at END");
          check_memory();
          if (window_done)
            print_figures();
          finish_run();
        end
        OP_WR: begin
          u_ctl.access(1'b1, addr, data, rdata);
          snoop_write(addr, data);
        end
        OP_RD: begin
          u_ctl.access(1'b0, addr, 32'h0, rdata);
          snoop_read(addr, rdata);
          if ((rdata & mask) != (data & mask))
            fail($sformatf("RD 0x%03x read 0x%08x, expected 0x%08x under mask 0x%08x", addr, rdata, data, mask));
        end
        OP_POLL: begin
          do begin
            u_ctl.access(1'b0, addr, 32'h0, rdata);
            snoop_read(addr, rdata);
          end while ((rdata & mask) != (data & mask) && !ctl_hung);
        end
        OP_WAIT: begin
          repeat (data)
            next_cycle();
        end
        OP_IRQ: begin
          while (!ctl_irq)
            next_cycle();
        end
        OP_EVENT: begin
          case (data)
            1: begin
              window_open = 1'b1;
              window_start = $realtime;
            end
            2: begin
              window_open = 1'b0;
              window_done = 1'b1;
              window_end = $realtime;
            end
            3: reset_event(1'b0, arg);
            4: reset_event(1'b1, arg);
            default: fail($sformatf("unknown EVENT action %0d", data));
          endcase
        end
        default: begin
          fail($sformatf("unknown script operation 0x%02x (no END before it?)", op));
          finish_run();
        end
      endcase

      if (ctl_hung) begin
        u_mem.report_state();
        finish_run();
      end
    end
    fail("script ran past its last line without END");
    finish_run();
  end

endmodule
