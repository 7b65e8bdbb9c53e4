// Load side: read requests, read data, load buffer and the four load lanes.
module spa_lsu_rd (
  input              clk,
  input              reset,
  input              scan_en,
  input              draining,
  input              start,
  input      [1:0]   mode,
  input      [31:0]  addr,
  input      [31:0]  stride,
  input      [11:0]  count,
  input              index_valid,
  input      [31:0]  index_data,
  output             index_pop,
  output     [1:0]   index_lane,
  output             arvalid,
  output     [31:0]  araddr,
  output     [7:0]   arlen,
  output     [2:0]   arsize,
  input              arready,
  input              rvalid,
  input      [127:0] rdata,
  input      [1:0]   rresp,
  input              rlast,
  output reg         rready,
  output reg [3:0]   ld_valid,
  output reg [127:0] ld_data,
  input      [3:0]   ld_credit,
  output reg         active,
  output reg         error,
  output             idle,
  output             busy
);

  // STREAM
  reg        unit;
  reg [11:0] final_word;
  wire [8:0] last_entry = final_word[10:2];
  wire [1:0] last_lanes = final_word[1:0];
  reg [8:0]  send_entry;

  wire begin_load = start && !active && count != 12'd0;
  wire send;
  wire send_final = send && send_entry == last_entry;

  // The load stays active until its last words are on the lane pins.
  reg [1:0] final_stage;

  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      final_stage <= 2'd0;
    end else begin
      final_stage <= {final_stage[0], send_final};

      if (begin_load)
        active <= 1'b1;
      else if (final_stage[1])
        active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (begin_load) begin
      unit <= mode == 2'd0;
      final_word <= count - 12'd1;
    end
  end

  // ADDRESS GENERATION
  wire        req_valid;
  wire [31:0] req_addr;
  wire [3:0]  req_len;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [9:0]  req_need;                // loads allocate by their free count
  /* verilator lint_on UNUSEDSIGNAL */
  wire        agen_busy;
  wire        issue;

  spa_lsu_agen u_agen (
    .clk         (clk),
    .reset       (reset),
    .start       (begin_load),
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

  // LOAD BUFFER ALLOCATION
  // Entries are taken when the AR is issued, so every R beat has a place and
  // RREADY can stay high.
  reg  [7:0] buffer_free;
  reg  [7:0] buffer_write;
  reg  [7:0] buffer_read;
  reg  [1:0] issue_word;               // word of the entry for single reads
  wire [4:0] buffer_need = unit ? {1'b0, req_len} + 5'd1 : {4'd0, issue_word == 2'd0};
  wire       buffer_space = buffer_free >= {3'd0, buffer_need};

  // AR ISSUE
  // The queue holds three requests, counting its skid and head. A request
  // stays counted until the handshake is seen one cycle later.
  reg  [1:0] ar_credits;
  wire       ar_taken;
  wire       ar_space = ar_credits != 2'd3 || ar_taken;
  wire [4:0] tag_count;
  wire       tag_space = tag_count != 5'd16;

  assign issue = req_valid && ar_space && buffer_space && (unit || tag_space) && !draining;

  always @(posedge clk) begin
    if (reset) begin
      ar_credits <= 2'd0;
      buffer_free <= 8'd128;
      issue_word <= 2'd0;
    end else begin
      ar_credits <= ar_credits + {1'b0, issue} - {1'b0, ar_taken};
      buffer_free <= buffer_free - (issue ? {3'd0, buffer_need} : 8'd0) + {7'd0, send};

      if (begin_load)
        issue_word <= 2'd0;
      else if (issue)
        issue_word <= issue_word + 2'd1;
    end
  end

  // AR CHANNEL
  wire [38:0] ar_head;
  wire        ar_offered;
  wire        ar_empty;

  spa_lsu_queue #(
    .WIDTH (39),
    .DEPTH (1),
    .PTR   (1),
    .COUNT (1)
  ) u_ar (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (issue),
    .push_data ({unit ? 3'd4 : 3'd2, req_len, req_addr}),
    .flush     (draining),
    .strip     (1'b0),
    .ready     (arready),
    .valid     (arvalid),
    .data      (ar_head),
    .taken     (ar_taken),
    .offered   (ar_offered),
    .empty     (ar_empty)
  );

  assign araddr = ar_head[31:0];
  assign arlen = {4'd0, ar_head[35:32]};
  assign arsize = ar_head[38:36];

  // R CHANNEL REGISTERS
  reg         r_valid;
  reg         r_ready;
  reg [127:0] r_data;
  reg [1:0]   r_resp;
  reg         r_last;

  always @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
      rready <= 1'b0;
      r_ready <= 1'b0;
    end else begin
      r_valid <= rvalid;
      rready <= 1'b1;
      r_ready <= rready;
    end
  end

  always @(posedge clk) begin
    r_data <= rdata;
    r_resp <= rresp;
    r_last <= rlast;
  end

  wire beat = r_valid && r_ready;

  // OUTSTANDING READS
  reg [7:0] ar_outstanding;

  always @(posedge clk) begin
    if (reset)
      ar_outstanding <= 8'd0;
    else
      ar_outstanding <= ar_outstanding + {7'd0, ar_offered} - {7'd0, beat && r_last};
  end

  always @(posedge clk) begin
    if (reset)
      error <= 1'b0;
    else
      error <= beat && r_resp != 2'd0 && !draining;
  end

  // LANE TAGS
  // A single read returns its word on lane addr[3:2], which is kept here in
  // request order until the beat arrives.
  wire [1:0] tag;

  /* verilator lint_off PINCONNECTEMPTY */
  spa_lsu_fifo #(
    .WIDTH (2),
    .DEPTH (16),
    .PTR   (4),
    .COUNT (5)
  ) u_tags (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .push      (issue && !unit),
    .push_data (req_addr[3:2]),
    .pop       (beat && !unit),
    .valid     (),
    .head      (tag),
    .count     (tag_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ENTRY ASSEMBLY
  // A unit-stride beat fills the entry at once. Single reads fill it one word
  // at a time, word i in slot i mod 4.
  reg  [1:0]   slot;
  reg  [11:0]  received;
  reg          entry_ready;
  wire [127:0] entry;
  wire [31:0]  word = r_data[32 * tag +: 32];
  wire         word_final = received == final_word;

  always @(posedge clk) begin
    if (reset) begin
      slot <= 2'd0;
      received <= 12'd0;
      entry_ready <= 1'b0;
    end else begin
      if (begin_load) begin
        slot <= 2'd0;
        received <= 12'd0;
      end else if (beat && !unit) begin
        slot <= slot + 2'd1;
        received <= received + 12'd1;
      end

      entry_ready <= beat && !draining && (unit || slot == 2'd3 || word_final);
    end
  end

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_slot
      localparam [1:0] LANE = c;
      wire       slot_clk;
      reg [31:0] value;

      spa_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat && (unit || slot == LANE)),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always @(posedge slot_clk)
        value <= unit ? r_data[32 * c +: 32] : word;

      assign entry[32 * c +: 32] = value;
    end
  endgenerate

  // LOAD BUFFER
  wire         buffer_ready = buffer_write != buffer_read;
  wire [127:0] buffer_data;

  always @(posedge clk) begin
    if (reset) begin
      buffer_write <= 8'd0;
      buffer_read <= 8'd0;
    end else begin
      if (entry_ready)
        buffer_write <= buffer_write + 8'd1;

      if (send)
        buffer_read <= buffer_read + 8'd1;
    end
  end

  spa_sram_128x64_1r1w u_buffer_low (
    .clk   (clk),
    .wen   (entry_ready),
    .waddr (buffer_write[6:0]),
    .wdata (entry[63:0]),
    .ren   (send),
    .raddr (buffer_read[6:0]),
    .rdata (buffer_data[63:0])
  );

  spa_sram_128x64_1r1w u_buffer_high (
    .clk   (clk),
    .wen   (entry_ready),
    .waddr (buffer_write[6:0]),
    .wdata (entry[127:64]),
    .ren   (send),
    .raddr (buffer_read[6:0]),
    .rdata (buffer_data[127:64])
  );

  // LOAD LANES
  // An entry goes out when every lane with a word in it has a credit. Lanes
  // past the end of the stream carry nothing.
  reg  [3:0] credit_in;
  wire [19:0] credits;
  reg  [3:0] send_lanes;
  wire [3:0] has_credit;
  wire [3:0] tail_lanes = last_lanes == 2'd0 ? 4'b0001 :
                          last_lanes == 2'd1 ? 4'b0011 :
                          last_lanes == 2'd2 ? 4'b0111 : 4'b1111;
  wire [3:0] lanes = send_entry == last_entry ? tail_lanes : 4'b1111;

  assign send = active && buffer_ready && (&(has_credit | ~lanes)) && !draining;

  always @(posedge clk) begin
    if (reset) begin
      credit_in <= 4'd0;
      send_entry <= 9'd0;
      send_lanes <= 4'd0;
      ld_valid <= 4'd0;
    end else begin
      credit_in <= ld_credit;

      if (begin_load)
        send_entry <= 9'd0;
      else if (send)
        send_entry <= send_entry + 9'd1;

      send_lanes <= send ? lanes : 4'd0;
      ld_valid <= send_lanes;
    end
  end

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_credit
      reg [4:0] value;

      always @(posedge clk) begin
        if (reset)
          value <= 5'd16;
        else
          value <= value - {4'd0, send && lanes[c]} + {4'd0, credit_in[c]};
      end

      assign credits[5 * c +: 5] = value;
      assign has_credit[c] = value != 5'd0;
    end
  endgenerate

  wire data_clk;

  spa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send_lanes != 4'd0),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always @(posedge data_clk)
    ld_data <= buffer_data;

  // STATUS
  wire credits_home = credits == {4{5'd16}};

  assign idle = ar_outstanding == 8'd0 && ar_empty;
  assign busy = active || agen_busy || !idle || !credits_home || r_valid ||
                entry_ready || send_lanes != 4'd0 || ld_valid != 4'd0;

endmodule
