// Sixteen-word landing FIFO for load words arriving from the load-store unit.
module spa_landing_fifo (
  input         clk,
  input         reset,
  input         scan_en,
  input         push,
  input  [31:0] push_data,
  output        valid,
  output [31:0] head,
  input         pop,
  output        busy
);

  reg  [3:0]  write_ptr;
  reg  [3:0]  read_ptr;
  reg  [4:0]  count;
  wire [511:0] entries;

  // POINTERS
  always @(posedge clk) begin
    if (reset) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 4'd1;

      if (pop)
        read_ptr <= read_ptr + 4'd1;

      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

  // ENTRIES, ONE CLOCK GATE EACH
  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_entry
      localparam [3:0] INDEX = i;
      wire       entry_clk;
      reg [31:0] entry;

      spa_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_ptr == INDEX),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk)
        entry <= push_data;

      assign entries[32 * i +: 32] = entry;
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

  // CREDIT CHECK
  // The load-store unit holds exactly one credit per entry, so a word that
  // arrives with all entries taken means a credit was lost or duplicated.
  always @(posedge clk) begin
    if (reset_seen && !reset && push)
      assert (count != 5'd16) else $error("load word arrived with the landing FIFO full");
  end

  assign valid = count != 5'd0;
  assign head = entries[32 * read_ptr +: 32];
  assign busy = count != 5'd0;

endmodule
