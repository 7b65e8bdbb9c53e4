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
  output            busy
);

  reg        running;
  reg        unit;
  reg        indexed;
  reg [31:0] cursor;                   // next burst or word address, or the base
  reg [31:0] step;
  reg [11:0] remain;                   // beats (unit stride) or words left

  // BURST SPLIT
  // A burst ends at the next 256-byte boundary, so no burst can cross 4 KB.
  // Only the first burst of a stream can be short for this reason.
  wire [4:0] to_boundary = 5'd16 - {1'b0, cursor[7:4]};
  wire       short = remain < {7'd0, to_boundary};
  wire [4:0] beats = short ? remain[4:0] : to_boundary;

  // ADDRESS ADDER
  wire [31:0] offset = unit ? {23'd0, beats, 4'd0} : indexed ? {index_data[29:0], 2'b00} : step;
  wire [31:0] sum = cursor + offset;
  wire [11:0] used = unit ? {7'd0, beats} : 12'd1;

  wire advance = running && (!req_valid || take) && (!indexed || index_valid);

  // STREAM STATE
  always @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      unit <= 1'b0;
      indexed <= 1'b0;
      index_lane <= 2'd0;
    end else if (start) begin
      running <= 1'b1;
      unit <= mode == 2'd0;
      indexed <= mode == 2'd2;
      index_lane <= 2'd0;
    end else if (advance) begin
      running <= remain != used;
      index_lane <= index_lane + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      cursor <= mode == 2'd0 ? {addr[31:4], 4'd0} : addr;
      step <= stride;
      remain <= mode == 2'd0 ? (count + 12'd3) >> 2 : count;
    end else if (advance) begin
      if (!indexed)
        cursor <= sum;

      remain <= remain - used;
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

  always @(posedge clk) begin
    if (advance) begin
      req_addr <= unit ? cursor : indexed ? {sum[31:2], 2'b00} : {cursor[31:2], 2'b00};
      req_len <= unit ? beats[3:0] - 4'd1 : 4'd0;
    end
  end

  assign index_pop = advance && indexed;
  assign busy = running || req_valid;

endmodule
