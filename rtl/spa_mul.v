// Dual 16x16 rounded multiply-accumulate unit in three pipeline stages.
module spa_mul (
  input         clk,
  input         reset,
  input         scan_en,
  input  [1:0]  op,              // decoded, zero when nothing issues
  input  [31:0] operand_a,
  input  [31:0] operand_b,
  output [31:0] result
);

  localparam [1:0] OP_MUL = 2'd1;
  localparam [1:0] OP_MAC = 2'd2;

  wire issue = op == OP_MUL || op == OP_MAC;

  // VALID AND ACCUMULATE FLAGS PER STAGE
  reg  [2:0] stage_valid;
  reg  [2:0] stage_mac;

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= 3'd0;
      stage_mac <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
      stage_mac <= {stage_mac[1:0], op == OP_MAC};
    end
  end

  // STAGE CLOCK GATES
  // The accumulator gate also opens in reset so that the accumulators clear.
  wire operand_clk;
  wire partial_clk;
  wire round_clk;
  wire accumulate_clk;

  spa_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  spa_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  spa_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gclk        (round_clk)
  );

  spa_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (stage_valid[2] || reset),
    .test_enable (scan_en),
    .gclk        (accumulate_clk)
  );

  // OPERANDS
  reg [31:0] a_q;
  reg [31:0] b_q;

  always @(posedge operand_clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
  end

  // STAGE 1: PARTIAL PRODUCTS
  // Each half is split into a signed high byte and an unsigned low byte, so the
  // stage holds two 8x16 products per half.
  wire signed [15:0] b_low = b_q[15:0];
  wire signed [15:0] b_high = b_q[31:16];
  wire signed [7:0]  a_low_top = a_q[15:8];
  wire signed [7:0]  a_high_top = a_q[31:24];
  wire signed [8:0]  a_low_bottom = {1'b0, a_q[7:0]};
  wire signed [8:0]  a_high_bottom = {1'b0, a_q[23:16]};

  wire signed [23:0] low_top_product = a_low_top * b_low;
  wire signed [24:0] low_bottom_product = a_low_bottom * b_low;
  wire signed [23:0] high_top_product = a_high_top * b_high;
  wire signed [24:0] high_bottom_product = a_high_bottom * b_high;

  reg signed [23:0] low_top_q;
  reg signed [24:0] low_bottom_q;
  reg signed [23:0] high_top_q;
  reg signed [24:0] high_bottom_q;

  always @(posedge partial_clk) begin
    low_top_q <= low_top_product;
    low_bottom_q <= low_bottom_product;
    high_top_q <= high_top_product;
    high_bottom_q <= high_bottom_product;
  end

  // STAGE 2: SUM AND ROUND
  wire signed [31:0] low_product = {low_top_q, 8'd0} + {{7{low_bottom_q[24]}}, low_bottom_q} + 32'sh4000;
  wire signed [31:0] high_product = {high_top_q, 8'd0} + {{7{high_bottom_q[24]}}, high_bottom_q} + 32'sh4000;

  reg [16:0] low_rounded_q;
  reg [16:0] high_rounded_q;

  always @(posedge round_clk) begin
    low_rounded_q <= low_product[31:15];
    high_rounded_q <= high_product[31:15];
  end

  // STAGE 3: ACCUMULATE
  reg  [31:0] low_acc;
  reg  [31:0] high_acc;
  wire [31:0] low_rounded_wide = {{15{low_rounded_q[16]}}, low_rounded_q};
  wire [31:0] high_rounded_wide = {{15{high_rounded_q[16]}}, high_rounded_q};

  always @(posedge accumulate_clk) begin
    if (reset) begin
      low_acc <= 32'd0;
      high_acc <= 32'd0;
    end else if (stage_mac[2]) begin
      low_acc <= low_acc + low_rounded_wide;
      high_acc <= high_acc + high_rounded_wide;
    end else begin
      low_acc <= low_rounded_wide;
      high_acc <= high_rounded_wide;
    end
  end

  // SATURATED RESULT
  wire low_in_range = low_acc[31:15] == {17{low_acc[31]}};
  wire high_in_range = high_acc[31:15] == {17{high_acc[31]}};
  wire [15:0] low_saturated = low_in_range ? low_acc[15:0] : {low_acc[31], {15{!low_acc[31]}}};
  wire [15:0] high_saturated = high_in_range ? high_acc[15:0] : {high_acc[31], {15{!high_acc[31]}}};

  assign result = {high_saturated, low_saturated};

endmodule
