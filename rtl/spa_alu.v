// 32-bit ALU with one execute stage and its own compare condition.
module spa_alu (
  input             clk,
  input             reset,
  input             scan_en,
  input      [3:0]  op,          // decoded, zero when nothing issues
  input      [31:0] operand_a,
  input      [31:0] operand_b,
  output     [31:0] result
);

  localparam [3:0] OP_NOP    = 4'd0;
  localparam [3:0] OP_ADD    = 4'd1;
  localparam [3:0] OP_SUB    = 4'd2;
  localparam [3:0] OP_ADDS16 = 4'd3;
  localparam [3:0] OP_SUBS16 = 4'd4;
  localparam [3:0] OP_AND    = 4'd5;
  localparam [3:0] OP_OR     = 4'd6;
  localparam [3:0] OP_XOR    = 4'd7;
  localparam [3:0] OP_SHL    = 4'd8;
  localparam [3:0] OP_SHR    = 4'd9;
  localparam [3:0] OP_SRA    = 4'd10;
  localparam [3:0] OP_CLT    = 4'd11;
  localparam [3:0] OP_CLTU   = 4'd12;
  localparam [3:0] OP_CEQ    = 4'd13;

  reg  [3:0]  op_q;
  reg  [31:0] a_q;
  reg  [31:0] b_q;
  reg  [31:0] result_q;
  reg         condition;
  reg  [31:0] result_next;
  wire        operand_clk;
  wire        result_clk;

  // OPERAND REGISTERS
  always @(posedge clk) begin
    if (reset)
      op_q <= OP_NOP;
    else
      op_q <= op;
  end

  spa_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (op != OP_NOP),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always @(posedge operand_clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
  end

  // EXECUTE
  // ADD, SUB, CLT and CLTU share one adder. The carry-in rides in an extra low
  // bit so that synthesis sees a two-operand add and maps a fast carry tree.
  wire        subtract = op_q != OP_ADD;
  wire [33:0] sum_wide = {1'b0, a_q, 1'b1} + {1'b0, b_q ^ {32{subtract}}, subtract};
  wire [32:0] sum = sum_wide[33:1];
  wire        overflow = (a_q[31] != b_q[31]) && (sum[31] != a_q[31]);
  wire        less_signed = sum[31] ^ overflow;
  wire        less_unsigned = !sum[32];
  wire        equal = a_q == b_q;
  wire signed [31:0] a_signed = a_q;

  wire        halves_subtract = op_q == OP_SUBS16;
  wire [15:0] low_b = b_q[15:0] ^ {16{halves_subtract}};
  wire [15:0] high_b = b_q[31:16] ^ {16{halves_subtract}};
  wire [17:0] low_sum_wide = {a_q[15], a_q[15:0], 1'b1} + {low_b[15], low_b, halves_subtract};
  wire [17:0] high_sum_wide = {a_q[31], a_q[31:16], 1'b1} + {high_b[15], high_b, halves_subtract};
  wire [16:0] low_sum = low_sum_wide[17:1];
  wire [16:0] high_sum = high_sum_wide[17:1];
  wire [15:0] low_saturated = low_sum[16] == low_sum[15] ? low_sum[15:0] : {low_sum[16], {15{!low_sum[16]}}};
  wire [15:0] high_saturated = high_sum[16] == high_sum[15] ? high_sum[15:0] : {high_sum[16], {15{!high_sum[16]}}};

  always @* begin
    case (op_q)
      OP_ADD,
      OP_SUB:    result_next = sum[31:0];
      OP_ADDS16,
      OP_SUBS16: result_next = {high_saturated, low_saturated};
      OP_AND:    result_next = a_q & b_q;
      OP_OR:     result_next = a_q | b_q;
      OP_XOR:    result_next = a_q ^ b_q;
      OP_SHL:    result_next = a_q << b_q[4:0];
      OP_SHR:    result_next = a_q >> b_q[4:0];
      OP_SRA:    result_next = a_signed >>> b_q[4:0];
      OP_CLT:    result_next = {31'd0, less_signed};
      OP_CLTU:   result_next = {31'd0, less_unsigned};
      OP_CEQ:    result_next = {31'd0, equal};
      default:   result_next = condition ? a_q : b_q;    // SEL
    endcase
  end

  // RESULT AND CONDITION
  spa_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (op_q != OP_NOP),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always @(posedge result_clk)
    result_q <= result_next;

  always @(posedge clk) begin
    if (reset)
      condition <= 1'b0;
    else if (op_q == OP_CLT || op_q == OP_CLTU || op_q == OP_CEQ)
      condition <= result_next[0];
  end

  assign result = result_q;

endmodule
