// Address generator for unit-stride bursts and strided or indexed words.
module spa_lsu_agen (
  input             clk,
  input             reset,
  input             start,
  input      [1:0]  mode,
  input      [31:0] addr,
  input      [31:0] stride,
  input      [11:0] count,
  input             index_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [31:0] index_data,        // bits 31:30 fall off the word scaling
  /* verilator lint_on UNUSEDSIGNAL */
  output            index_pop,
  output reg [1:0]  index_lane,
  input             take,
  output reg        req_valid,
  output reg [31:0] req_addr,
  output reg [3:0]  req_len,
  output reg [9:0]  req_need,
  output            busy
);

  reg        running;
  reg        unit;
  reg        indexed;
  reg [31:0] cursor;                   // next burst or word address, or the base
  reg [31:0] addend;                   // burst size, stride or scaled index
  reg        addend_ready;
  reg [11:0] remain;                   // beats (unit stride) or words left
  reg [11:0] produced;                 // beats or words handed out
  reg [11:0] fetch_left;

  // BURST SPLIT
  // Bursts are cut greedily: 16 beats, or fewer at the end of the stream or
  // at a 4 KB boundary. The size is registered in the cycle before the burst
  // goes out, so a unit-stride stream issues at most one burst every two cycles.
  wire [8:0] to_boundary = 9'd256 - {1'b0, cursor[11:4]};
  wire [4:0] longest = to_boundary < 9'd16 ? to_boundary[4:0] : 5'd16;
  wire       short = remain < {7'd0, longest};
  wire [4:0] beats = short ? remain[4:0] : longest;
  wire       split = running && unit && !addend_ready;

  // INDEX FETCH
  // The scaled index is registered as the addend, which keeps the lane
  // buffer read and the 32-bit add in separate cycles.
  wire advance = running && (!req_valid || take) && (addend_ready || !(unit || indexed));
  wire consume = advance && (unit || indexed);
  wire fetch = indexed && fetch_left != 12'd0 && (!addend_ready || consume) && index_valid;

  // ADDRESS ADDER
  wire [31:0] sum = cursor + addend;
  wire [4:0]  burst = addend[8:4];
  wire [11:0] used = unit ? {7'd0, burst} : 12'd1;

  // STREAM STATE
  always @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      unit <= 1'b0;
      indexed <= 1'b0;
      addend_ready <= 1'b0;
      fetch_left <= 12'd0;
      index_lane <= 2'd0;
    end else if (start) begin
      running <= 1'b1;
      unit <= mode == 2'd0;
      indexed <= mode == 2'd2;
      addend_ready <= 1'b0;
      fetch_left <= mode == 2'd2 ? count : 12'd0;
      index_lane <= 2'd0;
    end else begin
      if (advance)
        running <= remain != used;

      if (split || fetch)
        addend_ready <= 1'b1;
      else if (consume)
        addend_ready <= 1'b0;

      if (fetch) begin
        fetch_left <= fetch_left - 12'd1;
        index_lane <= index_lane + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (start)
      addend <= stride;
    else if (split)
      addend <= {23'd0, beats, 4'd0};
    else if (fetch)
      addend <= {index_data[29:0], 2'b00};
  end

  always @(posedge clk) begin
    if (start) begin
      cursor <= mode == 2'd0 ? {addr[31:4], 4'd0} : addr;
      remain <= mode == 2'd0 ? (count + 12'd3) >> 2 : count;
      produced <= 12'd0;
    end else if (advance) begin
      if (!indexed)
        cursor <= sum;

      remain <= remain - used;
      produced <= produced + used;
    end
  end

  // REQUEST REGISTER
  always @(posedge clk) begin
    if (reset || start)
      req_valid <= 1'b0;
    else if (advance)
      req_valid <= 1'b1;
    else if (take)
      req_valid <= 1'b0;
  end

  // The need is the buffer entries that must be filled before the request
  // can go out: the beats up to the end of a burst, or the entry of a word.
  always @(posedge clk) begin
    if (advance) begin
      req_addr <= unit ? cursor : indexed ? {sum[31:2], 2'b00} : {cursor[31:2], 2'b00};
      req_len <= unit ? burst[3:0] - 4'd1 : 4'd0;
      req_need <= unit ? produced[9:0] + {5'd0, burst} : produced[11:2] + 10'd1;
    end
  end

  assign index_pop = fetch;
  assign busy = running || req_valid;

endmodule
