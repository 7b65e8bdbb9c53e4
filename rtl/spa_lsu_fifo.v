// Small first-in first-out buffer in clock-gated flip-flops.
module spa_lsu_fifo #(
  parameter WIDTH = 32,
  parameter DEPTH = 16,
  parameter PTR = 4,                   // pointer bits, 2**PTR >= DEPTH
  parameter COUNT = 5                  // count bits, 2**COUNT > DEPTH
) (
  input                  clk,
  input                  reset,
  input                  scan_en,
  input                  clear,
  input                  push,
  input      [WIDTH-1:0] push_data,
  input                  pop,
  output                 valid,
  output     [WIDTH-1:0] head,
  output reg [COUNT-1:0] count
);

  localparam integer LAST_ENTRY = DEPTH - 1;
  localparam [PTR-1:0] LAST = LAST_ENTRY[PTR-1:0];

  reg [PTR-1:0] write_ptr;
  reg [PTR-1:0] read_ptr;
  wire [DEPTH*WIDTH-1:0] entries;

  // POINTERS
  always @(posedge clk) begin
    if (reset || clear) begin
      write_ptr <= {PTR{1'b0}};
      read_ptr <= {PTR{1'b0}};
      count <= {COUNT{1'b0}};
    end else begin
      if (push)
        write_ptr <= write_ptr == LAST ? {PTR{1'b0}} : write_ptr + 1'b1;

      if (pop)
        read_ptr <= read_ptr == LAST ? {PTR{1'b0}} : read_ptr + 1'b1;

      count <= count + {{(COUNT-1){1'b0}}, push} - {{(COUNT-1){1'b0}}, pop};
    end
  end

  // ENTRIES, ONE CLOCK GATE EACH
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      localparam [PTR-1:0] INDEX = i;
      wire             entry_clk;
      reg  [WIDTH-1:0] value;

      spa_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_ptr == INDEX),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk)
        value <= push_data;

      assign entries[WIDTH * i +: WIDTH] = value;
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

  // FLOW CHECK
  // Every user of this buffer counts its own credits, so an overflow or an
  // underflow means a credit was lost or duplicated.
  always @(posedge clk) begin
    if (reset_seen && !reset && !clear) begin
      assert (!(push && !pop && count == DEPTH)) else $error("push into a full buffer");
      assert (!(pop && count == {COUNT{1'b0}})) else $error("pop from an empty buffer");
    end
  end

  assign valid = count != {COUNT{1'b0}};
  assign head = entries[WIDTH * read_ptr +: WIDTH];

endmodule
