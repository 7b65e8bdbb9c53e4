module spa_axi_mem (
  input  logic         clk,
  input  logic         noc_rst_n,          // NoC reset, asserted with por_n
  input  int unsigned  cycle,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,

  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,

  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,

  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  input  int unsigned  stall_level,        // 0 never stalls
  input  logic         arm,                // hold W and R at half a burst
  input  logic [5:1]   stall_force,        // 1 AW, 2 W, 3 AR, 4 R, 5 B
  input  logic         check_on,
  input  logic         quiet,              // no valid or ready from the master
  input  logic         drain,              // no new AW or AR, new W beats without strobes
  input  logic         serving,            // RREADY must be high
  output logic         armed,
  output logic         idle,
  output int unsigned  errors
);

  localparam int unsigned WORDS = 65536;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef struct packed {
    logic [3:0]  id;
    logic [31:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
  } burst_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [3:0] id;
    logic [1:0] resp;
  } response_t;

  logic [127:0] memory [0:WORDS-1];

  burst_t    aw_queue [$];
  beat_t     w_queue  [$];
  response_t b_queue  [$];
  burst_t    ar_queue [$];

  int unsigned w_index = 0;                // beats written of the head AW burst
  logic [1:0]  w_resp = OKAY;               // of the head AW burst
  int unsigned r_index = 0;                // beats accepted of the head AR burst

  logic [15:0] lfsr [1:5];

  logic        aw_waiting = 1'b0;
  logic        w_waiting = 1'b0;
  logic        ar_waiting = 1'b0;
  burst_t      aw_held;
  burst_t      ar_held;
  beat_t       w_held;
  logic        rready_missing = 1'b0;

  int unsigned beats_read = 0;
  int unsigned beats_written = 0;

  initial begin
    errors = 0;
    armed = 1'b0;
    idle = 1'b1;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    aw_held = '0;
    ar_held = '0;
    w_held = '0;
    for (int k = 1; k <= 5; k++)
      lfsr[k] = 16'hACE1 ^ 16'(k * 16'h1357);
    for (int i = 0; i < WORDS; i++)
      memory[i] = '0;
  end

  // ERROR REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: axi: %s", cycle, text);
    else if (errors == 41)
      $display("ERROR cycle %0d: axi: further errors are counted, not printed", cycle);
  endfunction

  // IMAGE ACCESS
  task automatic load_image(input string path);
    for (int i = 0; i < WORDS; i++)
      memory[i] = '0;
    $readmemh(path, memory);
  endtask

  function automatic logic [127:0] peek(input int unsigned index);
    return memory[index];
  endfunction

  function automatic void seed_stalls(input int unsigned level);
    for (int k = 1; k <= 5; k++) begin
      lfsr[k] = 16'(level * 16'h2F1B) ^ 16'(k * 16'h1357) ^ 16'hACE1;
      if (lfsr[k] == 16'h0)
        lfsr[k] = 16'h1;
    end
  endfunction

  function automatic logic stall(input int channel);
    int unsigned threshold;
    threshold = (stall_level >= 3) ? 12 : stall_level * 4;
    return (32'(lfsr[channel][3:0]) < threshold) || stall_force[channel];
  endfunction

  // Only the 1 MiB at address 0 is decoded. Above it every beat answers
  // DECERR, a read returns each word's own byte address as its data, and a
  // write is dropped.
  function automatic logic decoded(input logic [31:0] addr);
    return addr[31:20] == 12'h0;
  endfunction

  function automatic logic [1:0] response_for(input logic [31:0] addr);
    if (!decoded(addr))
      return DECERR;
    return (addr[19:16] == 4'hF) ? SLVERR : OKAY;
  endfunction

  function automatic logic [127:0] read_data(input logic [31:0] addr);
    logic [31:0] first;
    if (decoded(addr))
      return memory[addr[19:4]];
    first = {addr[31:4], 4'h0};
    return {first + 32'd12, first + 32'd8, first + 32'd4, first};
  endfunction

  function automatic logic [31:0] beat_address(input burst_t burst, input int unsigned index);
    return burst.addr + 32'(index << burst.size);
  endfunction

  // ADDRESS PHASE RULES
  function automatic void check_address(input string channel, input burst_t burst, input logic [1:0] kind);
    int unsigned bytes;
    int unsigned last_byte;
    if (burst.id != 4'h0)
      fail($sformatf("%s ID is %0d, the array uses ID 0", channel, burst.id));
    if (kind != 2'b01)
      fail($sformatf("%s burst type %0d, INCR expected", channel, kind));
    if (burst.size > 3'd4)
      fail($sformatf("%s size %0d is wider than the 128-bit bus", channel, burst.size));
    if (burst.len > 8'd15)
      fail($sformatf("%s length %0d beats exceeds 16", channel, burst.len + 1));
    if ((burst.addr & ((32'h1 << burst.size) - 1)) != 0)
      fail($sformatf("%s address 0x%08x is not aligned to size %0d", channel, burst.addr, burst.size));
    bytes = (32'(burst.len) + 1) << burst.size;
    last_byte = burst.addr + bytes - 1;
    if ((burst.addr >> 12) != (last_byte >> 12))
      fail($sformatf("%s burst at 0x%08x of %0d bytes crosses a 4 KB boundary", channel, burst.addr, bytes));
  endfunction

  // WRITE ONE BEAT
  function automatic void write_beat(input burst_t burst, input beat_t beat);
    logic [31:0] addr;
    logic [15:0] lanes;
    int unsigned index;
    addr = beat_address(burst, w_index);
    lanes = 16'(((32'h1 << (32'h1 << burst.size)) - 1) << addr[3:0]);
    if ((beat.strb & ~lanes) != 0)
      fail($sformatf("W beat %0d at 0x%08x has WSTRB 0x%04x outside its lanes 0x%04x",
                     w_index, addr, beat.strb, lanes));
    index = 32'(addr[19:4]);
    for (int b = 0; b < 16; b++)
      if (beat.strb[b] && decoded(addr))
        memory[index][8*b +: 8] = beat.data[8*b +: 8];
    if (response_for(addr) > w_resp)
      w_resp = response_for(addr);
    if (beat.last != (w_index == 32'(burst.len)))
      fail($sformatf("WLAST is %0d on beat %0d of a %0d-beat burst at 0x%08x",
                     beat.last, w_index, burst.len + 1, burst.addr));
    beats_written++;
  endfunction

  always @(posedge clk) begin
    burst_t    burst;
    beat_t     beat;
    logic      w_hold;
    logic      r_hold;
    logic      aw_new;
    logic      w_new;
    logic      ar_new;

    // MASTER RULES
    aw_new = axi_awvalid && !aw_waiting;
    w_new = axi_wvalid && !w_waiting;
    ar_new = axi_arvalid && !ar_waiting;
    if (check_on) begin
      if (aw_waiting && (!axi_awvalid || aw_held != {axi_awid, axi_awaddr, axi_awlen, axi_awsize}))
        fail("AWVALID dropped or AW payload changed before AWREADY");
      if (w_waiting && (!axi_wvalid || w_held != {axi_wdata, axi_wstrb, axi_wlast}))
        fail("WVALID dropped or W payload changed before WREADY");
      if (ar_waiting && (!axi_arvalid || ar_held != {axi_arid, axi_araddr, axi_arlen, axi_arsize}))
        fail("ARVALID dropped or AR payload changed before ARREADY");
      if (aw_new)
        check_address("AW", {axi_awid, axi_awaddr, axi_awlen, axi_awsize}, axi_awburst);
      if (ar_new)
        check_address("AR", {axi_arid, axi_araddr, axi_arlen, axi_arsize}, axi_arburst);
      if (drain && aw_new)
        fail($sformatf("new AW at 0x%08x offered during the reset drain", axi_awaddr));
      if (drain && ar_new)
        fail($sformatf("new AR at 0x%08x offered during the reset drain", axi_araddr));
      if (drain && w_new && axi_wstrb != 16'h0)
        fail($sformatf("W beat with WSTRB 0x%04x offered during the reset drain", axi_wstrb));
      if (quiet && (axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready))
        fail($sformatf("AXI handshake signals active while the array is in reset (aw %0d w %0d ar %0d b %0d r %0d)",
                       axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready));
      if (serving && !axi_rready && !rready_missing)
        fail("RREADY low while the array is out of reset");
    end
    rready_missing = serving && !axi_rready;

    if (!noc_rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      ar_queue.delete();
      w_index = 0;
      w_resp = OKAY;
      r_index = 0;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      ar_waiting = 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bid <= '0;
      axi_bresp <= '0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rid <= '0;
      axi_rdata <= '0;
      axi_rresp <= '0;
      axi_rlast <= 1'b0;
      armed <= 1'b0;
      idle <= 1'b1;
    end else begin

      // HANDSHAKES
      if (axi_awvalid && axi_awready)
        aw_queue.push_back({axi_awid, axi_awaddr, axi_awlen, axi_awsize});
      if (axi_wvalid && axi_wready)
        w_queue.push_back({axi_wdata, axi_wstrb, axi_wlast});
      if (axi_arvalid && axi_arready)
        ar_queue.push_back({axi_arid, axi_araddr, axi_arlen, axi_arsize});
      if (axi_bvalid && axi_bready)
        void'(b_queue.pop_front());
      if (axi_rvalid && axi_rready) begin
        beats_read++;
        if (axi_rlast) begin
          void'(ar_queue.pop_front());
          r_index = 0;
        end else begin
          r_index++;
        end
      end

      aw_waiting = axi_awvalid && !axi_awready;
      w_waiting = axi_wvalid && !axi_wready;
      ar_waiting = axi_arvalid && !axi_arready;
      aw_held = {axi_awid, axi_awaddr, axi_awlen, axi_awsize};
      w_held = {axi_wdata, axi_wstrb, axi_wlast};
      ar_held = {axi_arid, axi_araddr, axi_arlen, axi_arsize};

      // WRITE DATA
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        burst = aw_queue[0];
        beat = w_queue.pop_front();
        write_beat(burst, beat);
        if (w_index == 32'(burst.len)) begin
          b_queue.push_back({burst.id, w_resp});
          void'(aw_queue.pop_front());
          w_index = 0;
          w_resp = OKAY;
        end else begin
          w_index++;
        end
      end

      // STALL PATTERNS
      for (int k = 1; k <= 5; k++)
        lfsr[k] = {lfsr[k][14:0], 1'b0} ^ (lfsr[k][15] ? 16'h002D : 16'h0000);

      w_hold = arm && aw_queue.size() > 0 && aw_queue[0].len != 0 && w_index >= (32'(aw_queue[0].len) + 1) / 2;
      r_hold = arm && ar_queue.size() > 0 && ar_queue[0].len != 0 && r_index >= (32'(ar_queue[0].len) + 1) / 2;
      armed <= w_hold && r_hold;

      // NEXT OUTPUTS
      axi_awready <= !stall(1);
      axi_wready <= !stall(2) && !w_hold;
      axi_arready <= !stall(3);

      if (!(axi_rvalid && !axi_rready)) begin
        if (ar_queue.size() > 0 && !stall(4) && !r_hold) begin
          logic [31:0] addr;
          burst = ar_queue[0];
          addr = beat_address(burst, r_index);
          axi_rvalid <= 1'b1;
          axi_rid <= burst.id;
          axi_rdata <= read_data(addr);
          axi_rresp <= response_for(addr);
          axi_rlast <= (r_index == 32'(burst.len));
        end else begin
          axi_rvalid <= 1'b0;
          axi_rid <= '0;
          axi_rdata <= '0;
          axi_rresp <= '0;
          axi_rlast <= 1'b0;
        end
      end

      if (!(axi_bvalid && !axi_bready)) begin
        if (b_queue.size() > 0 && !stall(5)) begin
          axi_bvalid <= 1'b1;
          axi_bid <= b_queue[0].id;
          axi_bresp <= b_queue[0].resp;
        end else begin
          axi_bvalid <= 1'b0;
          axi_bid <= '0;
          axi_bresp <= '0;
        end
      end

      idle <= aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0 && ar_queue.size() == 0 &&
              !axi_awvalid && !axi_wvalid && !axi_arvalid;
    end
  end

  // STATE FOR DIAGNOSIS
  function automatic void report_state();
    $display("axi: %0d AW bursts open, %0d W beats without AW, %0d B responses and %0d AR bursts pending; %0d beats read, %0d written",
             aw_queue.size(), w_queue.size(), b_queue.size(), ar_queue.size(), beats_read, beats_written);
  endfunction

  function automatic string burst_state();
    return $sformatf("W beat %0d of %0d sent, R beat %0d of %0d returned",
                     w_index, aw_queue.size() > 0 ? aw_queue[0].len + 1 : 0,
                     r_index, ar_queue.size() > 0 ? ar_queue[0].len + 1 : 0);
  endfunction

  function automatic int unsigned open_transfers();
    return aw_queue.size() + w_queue.size() + b_queue.size() + ar_queue.size();
  endfunction

endmodule
