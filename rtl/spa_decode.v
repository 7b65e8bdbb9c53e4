// Microinstruction decode for one cluster, qualified by the valid bit.
module spa_decode (
  input          valid,
  input  [104:0] uop,
  output [3:0]   alu0_op,
  output [3:0]   alu0_a,
  output [3:0]   alu0_b,
  output [3:0]   alu1_op,
  output [3:0]   alu1_a,
  output [3:0]   alu1_b,
  output [1:0]   mul_op,
  output [3:0]   mul_a,
  output [3:0]   mul_b,
  output         comm_send,
  output [3:0]   comm_addr,
  output [6:0]   lrf_write,
  output [55:0]  lrf_select,    // one-hot per LRF: ALU 0, ALU 1, MUL, received word, IN0 to IN3
  output [27:0]  lrf_addr,
  output [3:0]   pop,
  output [1:0]   out_push,
  output [7:0]   out_select,    // one-hot per output stream: ALU 0, ALU 1, MUL, received word
  output [3:0]   stream_read
);

  // UNIT FIELDS
  // Reserved operation codes (ALU 15, MUL 3) are turned into NOP here.
  assign alu0_op = valid && uop[3:0] != 4'd15 ? uop[3:0] : 4'd0;
  assign alu0_a = uop[7:4];
  assign alu0_b = uop[11:8];
  assign alu1_op = valid && uop[15:12] != 4'd15 ? uop[15:12] : 4'd0;
  assign alu1_a = uop[19:16];
  assign alu1_b = uop[23:20];
  assign mul_op = valid && uop[25:24] != 2'd3 ? uop[25:24] : 2'd0;
  assign mul_a = uop[29:26];
  assign mul_b = uop[33:30];
  assign comm_send = valid && uop[34];
  assign comm_addr = uop[38:35];

  // LRF WRITES
  genvar j;
  genvar s;
  generate
    for (j = 0; j < 7; j = j + 1) begin : g_lrf
      wire [3:0] source = uop[39 + 8 * j +: 4];

      for (s = 0; s < 8; s = s + 1) begin : g_source
        localparam [3:0] CODE = s + 1;

        assign lrf_select[8 * j + s] = valid && source == CODE;
      end

      assign lrf_write[j] = |lrf_select[8 * j +: 8];
      assign lrf_addr[4 * j +: 4] = uop[43 + 8 * j +: 4];
    end
  endgenerate

  // STREAMS
  assign pop = valid ? uop[98:95] : 4'd0;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_read
      assign stream_read[s] = lrf_select[s + 4] || lrf_select[s + 12] || lrf_select[s + 20] || lrf_select[s + 28] || lrf_select[s + 36] || lrf_select[s + 44] || lrf_select[s + 52];
    end

    for (j = 0; j < 2; j = j + 1) begin : g_out
      wire [2:0] source = uop[99 + 3 * j +: 3];

      for (s = 0; s < 4; s = s + 1) begin : g_source
        localparam [2:0] CODE = s + 1;

        assign out_select[4 * j + s] = valid && source == CODE;
      end

      assign out_push[j] = |out_select[4 * j +: 4];
    end
  endgenerate

endmodule
