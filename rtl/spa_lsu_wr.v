// Store side: store buffer, write requests, write data and write responses.
module spa_lsu_wr (
  input          clk,
  input          reset,
  input          scan_en,
  input          draining,
  input          start,
  input  [1:0]   mode,
  input  [31:0]  addr,
  input  [31:0]  stride,
  input  [11:0]  count,
  input          index_valid,
  input  [31:0]  index_data,
  output         index_pop,
  output [1:0]   index_lane,
  input  [3:0]   word_valid,
  input  [127:0] word_data,
  output [3:0]   word_pop,
  output         awvalid,
  output [31:0]  awaddr,
  output [7:0]   awlen,
  output [2:0]   awsize,
  input          awready,
  output         wvalid,
  output [127:0] wdata,
  output [15:0]  wstrb,
  output         wlast,
  input          wready,
  input          bvalid,
  input  [1:0]   bresp,
  output reg     bready,
  output reg     active,
  output reg     error,
  output         idle,
  output         busy
);

  // STREAM
  reg        unit;
  reg [11:0] final_word;
  wire [8:0] last_entry = final_word[10:2];
  wire [1:0] last_lanes = final_word[1:0];
  wire [3:0] tail_lanes = last_lanes == 2'd0 ? 4'b0001 :
                          last_lanes == 2'd1 ? 4'b0011 :
                          last_lanes == 2'd2 ? 4'b0111 : 4'b1111;

  wire begin_store = start && !active && count != 12'd0;
  wire agen_busy;
  wire aw_empty;
  reg  [7:0] aw_outstanding;

  // A store is done when every AW is issued and answered.
  always @(posedge clk) begin
    if (reset)
      active <= 1'b0;
    else if (begin_store)
      active <= 1'b1;
    else if (!agen_busy && aw_empty && aw_outstanding == 8'd0)
      active <= 1'b0;
  end

  always @(posedge clk) begin
    if (begin_store) begin
      unit <= mode == 2'd0;
      final_word <= count - 12'd1;
    end
  end

  // ENTRY ASSEMBLY
  // Entry e takes word 4e + c from lane c. All lanes of an entry are popped
  // together, and lanes past the end of the stream are left alone.
  reg  [9:0] assembled;
  reg  [7:0] buffer_write;
  reg  [7:0] buffer_read;
  wire [3:0] lanes = assembled[8:0] == last_entry ? tail_lanes : 4'b1111;
  wire       buffer_space = buffer_write - buffer_read != 8'd128;
  wire       assemble = active && assembled <= {1'b0, last_entry} && (&(word_valid | ~lanes)) && buffer_space;

  assign word_pop = assemble ? lanes : 4'd0;

  always @(posedge clk) begin
    if (reset) begin
      assembled <= 10'd0;
      buffer_write <= 8'd0;
    end else begin
      if (begin_store)
        assembled <= 10'd0;
      else if (assemble)
        assembled <= assembled + 10'd1;

      if (assemble)
        buffer_write <= buffer_write + 8'd1;
    end
  end

  // ADDRESS GENERATION
  wire        req_valid;
  wire [31:0] req_addr;
  wire [3:0]  req_len;
  wire [9:0]  req_need;
  wire        issue;

  spa_lsu_agen u_agen (
    .clk         (clk),
    .reset       (reset),
    .start       (begin_store),
    .mode        (mode),
    .addr        (addr),
    .stride      (stride),
    .count       (count),
    .index_valid (index_valid),
    .index_data  (index_data),
    .index_pop   (index_pop),
    .index_lane  (index_lane),
    .take        (issue),
    .req_valid   (req_valid),
    .req_addr    (req_addr),
    .req_len     (req_len),
    .req_need    (req_need),
    .busy        (agen_busy)
  );

  // AW ISSUE
  // An AW goes out only when all data of its burst is in the store buffer, so
  // the W channel never waits for a cluster once its burst has started.
  reg  [1:0]  aw_credits;
  reg  [3:0]  open_bursts;
  wire        aw_taken;
  wire        burst_done;
  wire        data_ready = assembled >= req_need;
  wire        aw_space = aw_credits != 2'd3 || aw_taken;
  wire        burst_space = open_bursts != 4'd8;

  assign issue = req_valid && data_ready && aw_space && burst_space && !draining;

  always @(posedge clk) begin
    if (reset) begin
      aw_credits <= 2'd0;
      open_bursts <= 4'd0;
    end else begin
      aw_credits <= aw_credits + {1'b0, issue} - {1'b0, aw_taken};
      open_bursts <= open_bursts + {3'd0, issue} - {3'd0, burst_done};
    end
  end

  // AW CHANNEL
  wire [38:0] aw_head;
  wire        aw_offered;

  spa_lsu_queue #(
    .WIDTH (39),
    .DEPTH (1),
    .PTR   (1),
    .COUNT (1)
  ) u_aw (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (issue),
    .push_data ({unit ? 3'd4 : 3'd2, req_len, req_addr}),
    .flush     (draining),
    .strip     (1'b0),
    .ready     (awready),
    .valid     (awvalid),
    .data      (aw_head),
    .taken     (aw_taken),
    .offered   (aw_offered),
    .empty     (aw_empty)
  );

  assign awaddr = aw_head[31:0];
  assign awlen = {4'd0, aw_head[35:32]};
  assign awsize = aw_head[38:36];

  // OPEN BURSTS
  // Only a burst whose AW is offered gets W beats. An AW dropped by the drain
  // therefore leaves no beat behind.
  wire       burst_valid;
  wire [5:0] burst;
  wire [3:0] burst_count;
  wire [3:0] burst_len = burst[5:2];
  wire [1:0] burst_lane = burst[1:0];

  spa_lsu_fifo #(
    .WIDTH (6),
    .DEPTH (8),
    .PTR   (3),
    .COUNT (4)
  ) u_bursts (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .push      (aw_offered),
    .push_data ({aw_head[35:32], aw_head[3:2]}),
    .pop       (burst_done),
    .valid     (burst_valid),
    .head      (burst),
    .count     (burst_count)
  );

  // W READ
  // Four beats can be in flight from the store buffer read to the W
  // handshake, which covers the four-cycle loop at one beat per cycle.
  reg  [3:0]  beat;
  reg  [11:0] sent;                    // beats (unit stride) or words read
  reg  [2:0]  w_credits;
  wire        w_taken;
  wire        w_space = w_credits != 3'd4 || w_taken;
  wire        read = burst_valid && w_space;
  wire        read_last = beat == burst_len;
  wire        release_entry = unit || sent[1:0] == 2'd3 || sent == final_word;
  wire [3:0]  beat_lanes = !unit ? 4'b0001 << burst_lane :
                           sent[8:0] == last_entry ? tail_lanes : 4'b1111;

  assign burst_done = read && read_last;

  always @(posedge clk) begin
    if (reset) begin
      beat <= 4'd0;
      sent <= 12'd0;
      w_credits <= 3'd0;
      buffer_read <= 8'd0;
    end else begin
      w_credits <= w_credits + {2'd0, read} - {2'd0, w_taken};

      if (read)
        beat <= read_last ? 4'd0 : beat + 4'd1;

      if (begin_store)
        sent <= 12'd0;
      else if (read)
        sent <= sent + 12'd1;

      if (read && release_entry)
        buffer_read <= buffer_read + 8'd1;
    end
  end

  // STORE BUFFER
  wire [127:0] buffer_data;

  spa_sram_128x64_1r1w u_buffer_low (
    .clk   (clk),
    .wen   (assemble),
    .waddr (buffer_write[6:0]),
    .wdata (word_data[63:0]),
    .ren   (read),
    .raddr (buffer_read[6:0]),
    .rdata (buffer_data[63:0])
  );

  spa_sram_128x64_1r1w u_buffer_high (
    .clk   (clk),
    .wen   (assemble),
    .waddr (buffer_write[6:0]),
    .wdata (word_data[127:64]),
    .ren   (read),
    .raddr (buffer_read[6:0]),
    .rdata (buffer_data[127:64])
  );

  // W FORMAT
  // A single write puts its word on every lane and enables only the lane of
  // its address.
  reg         format_valid;
  reg         format_single;
  reg  [1:0]  format_word;
  reg  [3:0]  format_lanes;
  reg         format_last;
  wire [31:0] single_word = buffer_data[32 * format_word +: 32];
  wire [15:0] format_strobe = {{4{format_lanes[3]}}, {4{format_lanes[2]}},
                               {4{format_lanes[1]}}, {4{format_lanes[0]}}};
  wire [127:0] format_data = format_single ? {4{single_word}} : buffer_data;

  always @(posedge clk) begin
    if (reset)
      format_valid <= 1'b0;
    else
      format_valid <= read;
  end

  always @(posedge clk) begin
    if (read) begin
      format_single <= !unit;
      format_word <= sent[1:0];
      format_lanes <= beat_lanes;
      format_last <= read_last;
    end
  end

  // W CHANNEL
  // The drain strips the strobes of every beat offered after it begins.
  wire [144:0] w_head;
  wire         w_empty;

  /* verilator lint_off PINCONNECTEMPTY */
  spa_lsu_queue #(
    .WIDTH (145),
    .DEPTH (2),
    .PTR   (1),
    .COUNT (2),
    .STRIP ({1'b0, 16'hffff, 128'd0})
  ) u_w (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (format_valid),
    .push_data ({format_last, format_strobe, format_data}),
    .flush     (1'b0),
    .strip     (draining),
    .ready     (wready),
    .valid     (wvalid),
    .data      (w_head),
    .taken     (w_taken),
    .offered   (),
    .empty     (w_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign wdata = w_head[127:0];
  assign wstrb = w_head[143:128];
  // The queue's data bits have no reset, so WLAST is masked by WVALID to
  // keep it known from reset on.
  assign wlast = w_head[144] & wvalid;

  // B CHANNEL REGISTERS
  reg       b_valid;
  reg       b_ready;
  reg [1:0] b_resp;

  always @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
      bready <= 1'b0;
      b_ready <= 1'b0;
    end else begin
      b_valid <= bvalid;
      bready <= 1'b1;
      b_ready <= bready;
    end
  end

  always @(posedge clk)
    b_resp <= bresp;

  wire response = b_valid && b_ready;

  // OUTSTANDING WRITES
  always @(posedge clk) begin
    if (reset) begin
      aw_outstanding <= 8'd0;
      error <= 1'b0;
    end else begin
      aw_outstanding <= aw_outstanding + {7'd0, aw_offered} - {7'd0, response};
      error <= response && b_resp != 2'd0 && !draining;
    end
  end

  // STATUS
  assign idle = aw_outstanding == 8'd0 && aw_empty && burst_count == 4'd0 && !format_valid && w_empty;
  assign busy = active || agen_busy || !idle || b_valid;

endmodule
