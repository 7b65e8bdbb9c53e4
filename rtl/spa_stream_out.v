// Stream buffer that collects words into rows and writes them to an SRF bank, three rows deep.
module spa_stream_out (
  input         clk,
  input         reset,
  input         scan_en,
  input         configure,
  input  [1:0]  cfg_bank,
  input  [7:0]  cfg_row,
  input  [9:0]  cfg_count,
  input         flush,
  input         push,
  input  [31:0] push_data,
  output        ready,
  output        accepting,
  output        request,
  input         grant,
  output [1:0]  bank,
  output [7:0]  row,
  output [63:0] write_data,
  output        busy
);

  reg  [1:0]  bank_q;
  reg  [7:0]  write_row;
  reg  [9:0]  push_left;      // words still accepted
  reg  [1:0]  rows_full;      // complete rows waiting for the bank
  reg  [1:0]  fill_slot;
  reg         fill_half;
  reg  [1:0]  drain_slot;
  wire [191:0] slots;

  // ROW COMPLETION
  // A row is complete on its second word, on the stream's last word, or at a
  // flush with one word in it.
  assign ready = fill_half || rows_full != 2'd3;
  assign request = rows_full != 2'd0;

  wire push_effective = push && push_left != 10'd0;
  wire row_done = push_effective ? fill_half || push_left == 10'd1 : flush && fill_half;

  // CONTROL
  always @(posedge clk) begin
    if (reset) begin
      push_left <= 10'd0;
      rows_full <= 2'd0;
      fill_half <= 1'b0;
    end else if (configure) begin
      bank_q <= cfg_bank;
      write_row <= cfg_row;
      push_left <= cfg_count;
      rows_full <= 2'd0;
      fill_slot <= 2'd0;
      fill_half <= 1'b0;
      drain_slot <= 2'd0;
    end else begin
      rows_full <= rows_full + {1'b0, row_done} - {1'b0, grant};

      if (flush)
        push_left <= 10'd0;
      else if (push_effective)
        push_left <= push_left - 10'd1;

      if (row_done) begin
        fill_slot <= fill_slot == 2'd2 ? 2'd0 : fill_slot + 2'd1;
        fill_half <= 1'b0;
      end else if (push_effective) begin
        fill_half <= 1'b1;
      end

      if (grant) begin
        write_row <= write_row + 8'd1;
        drain_slot <= drain_slot == 2'd2 ? 2'd0 : drain_slot + 2'd1;
      end
    end
  end

  // ROW STORAGE
  // The first word of a row also clears the upper half, so a partial last row
  // goes to the bank with zero there.
  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : g_slot
      localparam [1:0] INDEX = i;
      wire       low_clk;
      wire       high_clk;
      reg [31:0] slot_low;
      reg [31:0] slot_high;

      spa_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (push_effective && !fill_half && fill_slot == INDEX),
        .test_enable (scan_en),
        .gclk        (low_clk)
      );

      spa_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (push_effective && fill_slot == INDEX),
        .test_enable (scan_en),
        .gclk        (high_clk)
      );

      always @(posedge low_clk)
        slot_low <= push_data;

      always @(posedge high_clk)
        slot_high <= push_data & {32{fill_half}};

      assign slots[64 * i +: 64] = {slot_high, slot_low};
    end
  endgenerate

  // CHECKS AFTER RESET
  // A simulation may start from random register values, so the checks below
  // wait until reset has been applied once. The flag feeds nothing but the
  // checks, and synthesis removes it with them.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // OVERFLOW CHECK
  always @(posedge clk) begin
    if (reset_seen && !reset && push_effective)
      assert (ready) else $error("stream buffer written while full");
  end

  assign write_data = slots[64 * drain_slot +: 64];
  assign accepting = push_left != 10'd0;
  assign busy = push_left != 10'd0 || rows_full != 2'd0;
  assign bank = bank_q;
  assign row = write_row;

endmodule
