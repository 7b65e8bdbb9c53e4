// AXI output channel queue whose head register drives the pins.
module spa_lsu_queue #(
  parameter WIDTH = 39,
  parameter DEPTH = 1,                         // entries ahead of the skid and head
  parameter PTR = 1,
  parameter COUNT = 1,
  parameter [WIDTH-1:0] STRIP = {WIDTH{1'b0}}  // payload bits that strip clears
) (
  input                  clk,
  input                  reset,
  input                  scan_en,
  input                  push,
  input      [WIDTH-1:0] push_data,
  input                  flush,
  input                  strip,
  input                  ready,
  output reg             valid,
  output reg [WIDTH-1:0] data,
  output reg             taken,
  output reg             offered,
  output                 empty
);

  wire             stored_valid;
  wire [WIDTH-1:0] stored;
  wire [COUNT-1:0] stored_count;
  reg              skid_valid;
  reg  [WIDTH-1:0] skid;

  // The storage moves an entry on only while the skid is empty, so the ready
  // pin never reaches the storage pointers.
  wire move = stored_valid && !skid_valid && !flush;

  // Flush drops every entry that is not yet offered and keeps the head
  // offered until its handshake, as the drain requires.
  wire free = !valid || ready;
  wire load = free && (skid_valid || move) && !flush;

  // STORAGE
  spa_lsu_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH),
    .PTR   (PTR),
    .COUNT (COUNT)
  ) u_store (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .clear     (flush),
    .push      (push && !flush),
    .push_data (push_data),
    .pop       (move),
    .valid     (stored_valid),
    .head      (stored),
    .count     (stored_count)
  );

  // HEAD AND SKID CONTROL
  always @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      skid_valid <= 1'b0;
      taken <= 1'b0;
      offered <= 1'b0;
    end else begin
      if (free)
        valid <= load;

      skid_valid <= !free && (skid_valid || move);
      taken <= valid && ready;
      offered <= load;
    end
  end

  // HEAD AND SKID PAYLOAD
  // The gates open on what is waiting, and the ready pin only selects each
  // payload's hold mux. A gate is clocked at the root of its branch, ahead of
  // the registers, so an enable from the pin would lose that lead from the
  // input budget.
  wire head_clk;
  wire skid_clk;
  wire [WIDTH-1:0] next = skid_valid ? skid : stored;

  spa_clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((skid_valid || move) && !flush),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  spa_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always @(posedge head_clk)
    if (free)
      data <= strip ? next & ~STRIP : next;

  always @(posedge skid_clk)
    if (!free)
      skid <= stored;

  assign empty = !valid && !skid_valid && stored_count == {COUNT{1'b0}};

endmodule
