// Stream buffer that reads a block from an SRF bank, three rows deep.
module spa_stream_in (
  input          clk,
  input          reset,
  input          scan_en,
  input          configure,
  input  [1:0]   cfg_bank,
  input  [7:0]   cfg_row,
  input  [9:0]   cfg_count,
  input          discard,
  output         request,
  input          grant,
  output [1:0]   bank,
  output [7:0]   row,
  input  [255:0] bank_rdata,
  input          pop,
  input          read,
  output [31:0]  head,
  output         head_ready,
  output         primed,
  output         busy
);

  reg  [1:0]  bank_q;
  reg  [7:0]  fetch_row;
  reg  [8:0]  fetch_left;     // rows not yet granted
  reg  [9:0]  pop_left;       // words not yet popped
  reg  [1:0]  rows_used;      // rows granted and not yet freed
  reg         landing;        // a granted row arrives from the bank this cycle
  reg  [1:0]  fill_slot;
  reg  [1:0]  head_slot;
  reg         head_half;
  wire [191:0] slots;

  // HEAD AND REQUEST
  // The newest granted row is still in flight while landing is set, and every
  // older row has landed.
  assign head_ready = rows_used != 2'd0 && !(rows_used == 2'd1 && landing);
  assign request = fetch_left != 9'd0 && rows_used != 2'd3;

  wire [63:0] head_row = slots[64 * head_slot +: 64];
  wire        pop_effective = pop && head_ready;
  wire        row_free = pop_effective && (head_half || pop_left == 10'd1);

  // CONTROL
  always @(posedge clk) begin
    if (reset) begin
      fetch_left <= 9'd0;
      pop_left <= 10'd0;
      rows_used <= 2'd0;
      landing <= 1'b0;
    end else if (configure) begin
      bank_q <= cfg_bank;
      fetch_row <= cfg_row;
      fetch_left <= cfg_count[9:1] + {8'd0, cfg_count[0]};
      pop_left <= cfg_count;
      rows_used <= 2'd0;
      landing <= 1'b0;
      fill_slot <= 2'd0;
      head_slot <= 2'd0;
      head_half <= 1'b0;
    end else if (discard) begin
      fetch_left <= 9'd0;
      pop_left <= 10'd0;
      rows_used <= 2'd0;
      landing <= 1'b0;
    end else begin
      landing <= grant;
      rows_used <= rows_used + {1'b0, grant} - {1'b0, row_free};

      if (grant) begin
        fetch_row <= fetch_row + 8'd1;
        fetch_left <= fetch_left - 9'd1;
      end

      if (landing)
        fill_slot <= fill_slot == 2'd2 ? 2'd0 : fill_slot + 2'd1;

      if (pop_effective) begin
        pop_left <= pop_left - 10'd1;
        head_half <= !row_free;
      end

      if (row_free)
        head_slot <= head_slot == 2'd2 ? 2'd0 : head_slot + 2'd1;
    end
  end

  // ROW STORAGE, ONE CLOCK GATE PER ROW
  wire [63:0] landing_row = bank_rdata[64 * bank_q +: 64];

  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : g_slot
      localparam [1:0] INDEX = i;
      wire       slot_clk;
      reg [63:0] slot;

      spa_clock_gate u_gate (
        .clk         (clk),
        .enable      (landing && fill_slot == INDEX),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always @(posedge slot_clk)
        slot <= landing_row;

      assign slots[64 * i +: 64] = slot;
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

  // UNDERRUN CHECK
  // A read past the end of the stream is allowed and returns undefined data.
  always @(posedge clk) begin
    if (reset_seen && !reset && (pop || read) && pop_left != 10'd0)
      assert (head_ready) else $error("stream buffer read while empty");
  end

  assign head = head_half ? head_row[63:32] : head_row[31:0];
  assign primed = !landing && (rows_used == 2'd3 || fetch_left == 9'd0);
  assign busy = pop_left != 10'd0;
  assign bank = bank_q;
  assign row = fetch_row;

endmodule
