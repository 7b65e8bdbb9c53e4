// Arithmetic cluster partition with its SRF slice.
module spa_cluster #(
  parameter LRF_DEPTH = 4
) (
  input          clk,
  input          rst_n,

  input          uop_valid,
  input          uop_last,
  input  [127:0] uop_data,

  output [31:0]  xsw_tx_data,
  input  [31:0]  xsw_rx_data,

  input          mem_ld_valid,
  input  [31:0]  mem_ld_data,
  output         mem_ld_credit,
  output         mem_st_valid,
  output [31:0]  mem_st_data,
  input          mem_st_credit,
  output         mem_ix_valid,
  output [31:0]  mem_ix_data,
  input          mem_ix_credit,

  input          cfg_valid,
  input  [3:0]   cfg_buffer,
  input  [1:0]   cfg_bank,
  input  [7:0]   cfg_row,
  input  [9:0]   cfg_count,

  output reg     stat_busy,
  output         stat_kready,
  output         stat_kbusy,
  output         stat_lbusy,

  input          scan_en,
  input  [1:0]   scan_in,
  output [1:0]   scan_out
);

  // RESET
  // ASAP7 scan flops have no asynchronous reset, so rst_n is registered here
  // and every reset below is synchronous.
  reg rst_n_q;

  always @(posedge clk)
    rst_n_q <= rst_n;

  wire reset = !rst_n_q;

  // INPUT REGISTERS
  // Bits 112:105 (perm) are used by the inter-cluster switch only, and bits
  // 127:113 are reserved.
  reg          uop_valid_q;
  reg          uop_last_q;
  reg  [104:0] uop_q;
  reg          cfg_valid_q;
  reg  [3:0]   cfg_buffer_q;
  reg  [1:0]   cfg_bank_q;
  reg  [7:0]   cfg_row_q;
  reg  [9:0]   cfg_count_q;
  reg          ld_valid_q;
  reg  [31:0]  ld_data_q;
  reg          st_credit_q;
  reg          ix_credit_q;

  always @(posedge clk) begin
    if (reset) begin
      uop_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      ld_valid_q <= 1'b0;
      st_credit_q <= 1'b0;
      ix_credit_q <= 1'b0;
    end else begin
      uop_valid_q <= uop_valid;
      cfg_valid_q <= cfg_valid;
      ld_valid_q <= mem_ld_valid;
      st_credit_q <= mem_st_credit;
      ix_credit_q <= mem_ix_credit;
    end
  end

  always @(posedge clk) begin
    uop_last_q <= uop_last;
    uop_q <= uop_data[104:0];
    cfg_buffer_q <= cfg_buffer;
    cfg_bank_q <= cfg_bank;
    cfg_row_q <= cfg_row;
    cfg_count_q <= cfg_count;
    ld_data_q <= mem_ld_data;
  end

  // DECODE
  wire [3:0]  alu0_op;
  wire [3:0]  alu0_a;
  wire [3:0]  alu0_b;
  wire [3:0]  alu1_op;
  wire [3:0]  alu1_a;
  wire [3:0]  alu1_b;
  wire [1:0]  mul_op;
  wire [3:0]  mul_a;
  wire [3:0]  mul_b;
  wire        comm_send;
  wire [3:0]  comm_addr;
  wire [6:0]  lrf_write;
  wire [55:0] lrf_select;
  wire [27:0] lrf_addr;
  wire [3:0]  pop;
  wire [1:0]  out_push;
  wire [7:0]  out_select;
  wire [3:0]  stream_read;

  spa_decode u_decode (
    .valid       (uop_valid_q),
    .uop         (uop_q),
    .alu0_op     (alu0_op),
    .alu0_a      (alu0_a),
    .alu0_b      (alu0_b),
    .alu1_op     (alu1_op),
    .alu1_a      (alu1_a),
    .alu1_b      (alu1_b),
    .mul_op      (mul_op),
    .mul_a       (mul_a),
    .mul_b       (mul_b),
    .comm_send   (comm_send),
    .comm_addr   (comm_addr),
    .lrf_write   (lrf_write),
    .lrf_select  (lrf_select),
    .lrf_addr    (lrf_addr),
    .pop         (pop),
    .out_push    (out_push),
    .out_select  (out_select),
    .stream_read (stream_read)
  );

  // LOCAL REGISTER FILES
  wire [223:0] lrf_data;
  wire [223:0] lrf_read;
  wire [27:0]  read_addr = {comm_addr, mul_b, mul_a, alu1_b, alu1_a, alu0_b, alu0_a};

  genvar j;
  generate
    for (j = 0; j < 7; j = j + 1) begin : g_lrf
      spa_lrf #(
        .LRF_DEPTH (LRF_DEPTH)
      ) u_lrf (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (lrf_write[j]),
        .write_addr   (lrf_addr[4 * j +: 4]),
        .write_data   (lrf_data[32 * j +: 32]),
        .read_addr    (read_addr[4 * j +: 4]),
        .read_data    (lrf_read[32 * j +: 32])
      );
    end
  endgenerate

  // UNITS
  wire [31:0] alu0_result;
  wire [31:0] alu1_result;
  wire [31:0] mul_result;
  wire [31:0] received_word;

  spa_alu u_alu0 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .op        (alu0_op),
    .operand_a (lrf_read[0 +: 32]),
    .operand_b (lrf_read[32 +: 32]),
    .result    (alu0_result)
  );

  spa_alu u_alu1 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .op        (alu1_op),
    .operand_a (lrf_read[64 +: 32]),
    .operand_b (lrf_read[96 +: 32]),
    .result    (alu1_result)
  );

  spa_mul u_mul (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .op        (mul_op),
    .operand_a (lrf_read[128 +: 32]),
    .operand_b (lrf_read[160 +: 32]),
    .result    (mul_result)
  );

  spa_comm u_comm (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .send          (comm_send),
    .send_word     (lrf_read[192 +: 32]),
    .tx_data       (xsw_tx_data),
    .rx_data       (xsw_rx_data),
    .received_word (received_word)
  );

  // INTRA-CLUSTER SWITCH
  wire [127:0] stream_head;
  wire [63:0]  out_data;

  spa_icsw u_icsw (
    .alu0_result   (alu0_result),
    .alu1_result   (alu1_result),
    .mul_result    (mul_result),
    .received_word (received_word),
    .stream_head   (stream_head),
    .lrf_select    (lrf_select),
    .out_select    (out_select),
    .lrf_data      (lrf_data),
    .out_data      (out_data)
  );

  // KERNEL END
  // The flush follows the cycle in which the last microinstruction acts, so
  // its own pushes are in the output buffers first.
  reg kernel_flush;

  always @(posedge clk) begin
    if (reset)
      kernel_flush <= 1'b0;
    else
      kernel_flush <= uop_valid_q && uop_last_q;
  end

  // SRF SLICE
  wire srf_busy;

  spa_srf u_srf (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid_q),
    .cfg_buffer   (cfg_buffer_q),
    .cfg_bank     (cfg_bank_q),
    .cfg_row      (cfg_row_q),
    .cfg_count    (cfg_count_q),
    .kernel_uop   (uop_valid_q),
    .kernel_flush (kernel_flush),
    .pop          (pop),
    .stream_read  (stream_read),
    .stream_head  (stream_head),
    .out_push     (out_push),
    .out_data     (out_data),
    .load_valid   (ld_valid_q),
    .load_data    (ld_data_q),
    .load_credit  (mem_ld_credit),
    .store_valid  (mem_st_valid),
    .store_data   (mem_st_data),
    .store_credit (st_credit_q),
    .index_valid  (mem_ix_valid),
    .index_data   (mem_ix_data),
    .index_credit (ix_credit_q),
    .kready       (stat_kready),
    .kbusy        (stat_kbusy),
    .lbusy        (stat_lbusy),
    .busy         (srf_busy)
  );

  // BUSY
  // This output holds the partition's tap clock gate open. The unit pipelines
  // need no term of their own, because the kernel state keeps it high to the
  // end of the third cycle after the last microinstruction, whose edge loads
  // the accumulators.
  always @(posedge clk) begin
    if (reset)
      stat_busy <= 1'b0;
    else
      stat_busy <= uop_valid_q || cfg_valid_q || ld_valid_q || srf_busy;
  end

  assign scan_out = 2'b00;

endmodule
