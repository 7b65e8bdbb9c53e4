// Intra-cluster switch from the unit results and stream heads to the LRF write ports and output streams.
module spa_icsw (
  input  [31:0]  alu0_result,
  input  [31:0]  alu1_result,
  input  [31:0]  mul_result,
  input  [31:0]  received_word,
  input  [127:0] stream_head,    // IN0 in bits 31:0
  input  [55:0]  lrf_select,
  input  [7:0]   out_select,
  output [223:0] lrf_data,       // LRF 0 in bits 31:0
  output [63:0]  out_data        // OUT0 in bits 31:0
);

  wire [255:0] source = {stream_head, received_word, mul_result, alu1_result, alu0_result};

  // AND-OR MUXES ON ONE-HOT SELECTS
  genvar j;
  generate
    for (j = 0; j < 7; j = j + 1) begin : g_lrf
      wire [7:0] select = lrf_select[8 * j +: 8];

      assign lrf_data[32 * j +: 32] = (source[0 +: 32] & {32{select[0]}})
                                    | (source[32 +: 32] & {32{select[1]}})
                                    | (source[64 +: 32] & {32{select[2]}})
                                    | (source[96 +: 32] & {32{select[3]}})
                                    | (source[128 +: 32] & {32{select[4]}})
                                    | (source[160 +: 32] & {32{select[5]}})
                                    | (source[192 +: 32] & {32{select[6]}})
                                    | (source[224 +: 32] & {32{select[7]}});
    end

    for (j = 0; j < 2; j = j + 1) begin : g_out
      wire [3:0] select = out_select[4 * j +: 4];

      assign out_data[32 * j +: 32] = (source[0 +: 32] & {32{select[0]}})
                                    | (source[32 +: 32] & {32{select[1]}})
                                    | (source[64 +: 32] & {32{select[2]}})
                                    | (source[96 +: 32] & {32{select[3]}});
    end
  endgenerate

endmodule
