// AXI output channel queue whose head register drives the pins.
module spa_lsu_queue #(
  parameter WIDTH = 39,
  parameter DEPTH = 2,                         // entries behind the head
  parameter PTR = 1,
  parameter COUNT = 2,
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

  // Flush drops every entry that is not yet offered and keeps the head
  // offered until its handshake, as the drain requires.
  wire load = (!valid || ready) && stored_valid && !flush;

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
    .pop       (load),
    .valid     (stored_valid),
    .head      (stored),
    .count     (stored_count)
  );

  // HEAD CONTROL
  always @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      taken <= 1'b0;
      offered <= 1'b0;
    end else begin
      if (!valid || ready)
        valid <= load;

      taken <= valid && ready;
      offered <= load;
    end
  end

  // HEAD PAYLOAD
  // The ready pin reaches the payload through one clock gate instead of an
  // enable on every bit, which keeps the pin's load small for the input budget.
  wire head_clk;

  spa_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always @(posedge head_clk)
    data <= strip ? stored & ~STRIP : stored;

  assign empty = !valid && stored_count == {COUNT{1'b0}};

endmodule
