// Local register file on one unit input, one write and one read port in flip-flops.
module spa_lrf #(
  parameter LRF_DEPTH = 4
) (
  input         clk,
  input         scan_en,
  input         write_enable,
  input  [3:0]  write_addr,
  input  [31:0] write_data,
  input  [3:0]  read_addr,
  output [31:0] read_data
);

  wire [32*LRF_DEPTH-1:0] words;
  reg  [31:0] read_word;

  // WRITE, ONE CLOCK GATE PER WORD
  // An address at or above LRF_DEPTH matches no word, so the write is dropped.
  genvar i;
  generate
    for (i = 0; i < LRF_DEPTH; i = i + 1) begin : g_word
      localparam [3:0] INDEX = i;
      wire       word_clk;
      reg [31:0] word;

      spa_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable && write_addr == INDEX),
        .test_enable (scan_en),
        .gclk        (word_clk)
      );

      always @(posedge word_clk)
        word <= write_data;

      assign words[32 * i +: 32] = word;
    end
  endgenerate

  // READ
  integer k;
  always @* begin
    read_word = 32'd0;
    for (k = 0; k < LRF_DEPTH; k = k + 1)
      read_word = read_word | (words[32 * k +: 32] & {32{read_addr == k[3:0]}});
  end

  assign read_data = read_word;

endmodule
