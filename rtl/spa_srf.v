// Stream register file slice of one cluster: four banks, nine stream buffers and the bank arbiters.
module spa_srf (
  input          clk,
  input          reset,
  input          scan_en,

  input          cfg_valid,
  input  [3:0]   cfg_buffer,
  input  [1:0]   cfg_bank,
  input  [7:0]   cfg_row,
  input  [9:0]   cfg_count,

  input          kernel_uop,
  input          kernel_flush,
  input  [3:0]   pop,
  input  [3:0]   stream_read,
  output [127:0] stream_head,
  input  [1:0]   out_push,
  input  [63:0]  out_data,

  input          load_valid,
  input  [31:0]  load_data,
  output reg     load_credit,
  output         store_valid,
  output [31:0]  store_data,
  input          store_credit,
  output         index_valid,
  output [31:0]  index_data,
  input          index_credit,

  output reg     kready,
  output reg     kbusy,
  output reg     lbusy,
  output         busy
);

  localparam LOAD = 6;
  localparam STORE = 7;
  localparam INDEX = 8;

  // BUFFER SIGNALS, INDEXED AS cfg_buffer
  wire [8:0]   configure;
  wire [8:0]   request;
  wire [8:0]   grant;
  wire [17:0]  buffer_bank;
  wire [71:0]  buffer_row;
  wire [191:0] write_data;
  wire [8:0]   buffer_busy;
  wire [3:0]   primed;
  wire [255:0] bank_rdata;
  wire [35:0]  bank_grant;

  genvar k;
  generate
    for (k = 0; k < 9; k = k + 1) begin : g_configure
      localparam [3:0] NUMBER = k;

      assign configure[k] = cfg_valid && cfg_buffer == NUMBER;
    end
  endgenerate

  // KERNEL INPUT BUFFERS
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_input
      spa_stream_in u_buffer (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .configure  (configure[k]),
        .cfg_bank   (cfg_bank),
        .cfg_row    (cfg_row),
        .cfg_count  (cfg_count),
        .discard    (kernel_flush),
        .request    (request[k]),
        .grant      (grant[k]),
        .bank       (buffer_bank[2 * k +: 2]),
        .row        (buffer_row[8 * k +: 8]),
        .bank_rdata (bank_rdata),
        .pop        (pop[k]),
        .read       (stream_read[k]),
        .head       (stream_head[32 * k +: 32]),
        .head_ready (),
        .primed     (primed[k]),
        .busy       (buffer_busy[k])
      );
    end
  endgenerate

  // KERNEL OUTPUT BUFFERS
  generate
    for (k = 0; k < 2; k = k + 1) begin : g_output
      spa_stream_out u_buffer (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .configure  (configure[4 + k]),
        .cfg_bank   (cfg_bank),
        .cfg_row    (cfg_row),
        .cfg_count  (cfg_count),
        .flush      (kernel_flush),
        .push       (out_push[k]),
        .push_data  (out_data[32 * k +: 32]),
        .ready      (),
        .accepting  (),
        .request    (request[4 + k]),
        .grant      (grant[4 + k]),
        .bank       (buffer_bank[2 * (4 + k) +: 2]),
        .row        (buffer_row[8 * (4 + k) +: 8]),
        .write_data (write_data[64 * k +: 64]),
        .busy       (buffer_busy[4 + k])
      );
    end
  endgenerate

  // LOAD PATH
  wire        landing_valid;
  wire [31:0] landing_head;
  wire        landing_busy;
  wire        load_ready;
  wire        load_accepting;
  wire        landing_pop = landing_valid && load_ready && load_accepting;

  spa_landing_fifo u_landing_fifo (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (load_valid),
    .push_data (load_data),
    .valid     (landing_valid),
    .head      (landing_head),
    .pop       (landing_pop),
    .busy      (landing_busy)
  );

  always @(posedge clk) begin
    if (reset)
      load_credit <= 1'b0;
    else
      load_credit <= landing_pop;
  end

  spa_stream_out u_load_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .configure  (configure[LOAD]),
    .cfg_bank   (cfg_bank),
    .cfg_row    (cfg_row),
    .cfg_count  (cfg_count),
    .flush      (1'b0),
    .push       (landing_pop),
    .push_data  (landing_head),
    .ready      (load_ready),
    .accepting  (load_accepting),
    .request    (request[LOAD]),
    .grant      (grant[LOAD]),
    .bank       (buffer_bank[2 * LOAD +: 2]),
    .row        (buffer_row[8 * LOAD +: 8]),
    .write_data (write_data[128 +: 64]),
    .busy       (buffer_busy[LOAD])
  );

  // STORE AND INDEX PATHS
  wire [31:0] store_head;
  wire        store_head_ready;
  wire        store_pop;
  wire        store_lane_busy;
  wire [31:0] index_head;
  wire        index_head_ready;
  wire        index_pop;
  wire        index_lane_busy;

  spa_stream_in u_store_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .configure  (configure[STORE]),
    .cfg_bank   (cfg_bank),
    .cfg_row    (cfg_row),
    .cfg_count  (cfg_count),
    .discard    (1'b0),
    .request    (request[STORE]),
    .grant      (grant[STORE]),
    .bank       (buffer_bank[2 * STORE +: 2]),
    .row        (buffer_row[8 * STORE +: 8]),
    .bank_rdata (bank_rdata),
    .pop        (store_pop),
    .read       (1'b0),
    .head       (store_head),
    .head_ready (store_head_ready),
    .primed     (),
    .busy       (buffer_busy[STORE])
  );

  spa_mem_lane u_store_lane (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .head_ready    (store_head_ready),
    .head          (store_head),
    .pop           (store_pop),
    .credit_return (store_credit),
    .valid         (store_valid),
    .data          (store_data),
    .busy          (store_lane_busy)
  );

  spa_stream_in u_index_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .configure  (configure[INDEX]),
    .cfg_bank   (cfg_bank),
    .cfg_row    (cfg_row),
    .cfg_count  (cfg_count),
    .discard    (1'b0),
    .request    (request[INDEX]),
    .grant      (grant[INDEX]),
    .bank       (buffer_bank[2 * INDEX +: 2]),
    .row        (buffer_row[8 * INDEX +: 8]),
    .bank_rdata (bank_rdata),
    .pop        (index_pop),
    .read       (1'b0),
    .head       (index_head),
    .head_ready (index_head_ready),
    .primed     (),
    .busy       (buffer_busy[INDEX])
  );

  spa_mem_lane u_index_lane (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .head_ready    (index_head_ready),
    .head          (index_head),
    .pop           (index_pop),
    .credit_return (index_credit),
    .valid         (index_valid),
    .data          (index_data),
    .busy          (index_lane_busy)
  );

  // BANKS AND ARBITERS
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      localparam [1:0] NUMBER = b;
      wire [8:0]  bank_request;
      wire        ce;
      wire        we;
      wire [7:0]  addr;
      wire [63:0] wdata;

      for (k = 0; k < 9; k = k + 1) begin : g_request
        assign bank_request[k] = request[k] && buffer_bank[2 * k +: 2] == NUMBER;
      end

      spa_bank_arbiter u_arbiter (
        .clk        (clk),
        .reset      (reset),
        .request    (bank_request),
        .row        (buffer_row),
        .write_data (write_data),
        .grant      (bank_grant[9 * b +: 9]),
        .ce         (ce),
        .we         (we),
        .addr       (addr),
        .wdata      (wdata)
      );

      spa_sram_256x64 u_bank (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (bank_rdata[64 * b +: 64])
      );
    end
  endgenerate

  // A buffer asks only its own bank, so its grant is the OR over the banks.
  assign grant = bank_grant[0 +: 9] | bank_grant[9 +: 9] | bank_grant[18 +: 9] | bank_grant[27 +: 9];

  // KERNEL STATE
  // The kernel ends once both output buffers have written their last row
  // after the flush.
  wire kernel_start = kernel_uop || (cfg_valid && cfg_buffer < 4'd6);
  wire input_configure = cfg_valid && cfg_buffer < 4'd4;
  reg  kernel_active;
  reg  kernel_ending;

  always @(posedge clk) begin
    if (reset) begin
      kernel_active <= 1'b0;
      kernel_ending <= 1'b0;
    end else if (kernel_ending && !buffer_busy[4] && !buffer_busy[5]) begin
      kernel_active <= 1'b0;
      kernel_ending <= 1'b0;
    end else begin
      if (kernel_start)
        kernel_active <= 1'b1;

      if (kernel_flush)
        kernel_ending <= 1'b1;
    end
  end

  // STATUS REGISTERS
  always @(posedge clk) begin
    if (reset) begin
      kready <= 1'b0;
      kbusy <= 1'b0;
      lbusy <= 1'b0;
    end else begin
      kready <= &primed && !input_configure;
      kbusy <= kernel_active || kernel_start;
      lbusy <= buffer_busy[LOAD] || configure[LOAD];
    end
  end

  assign busy = kernel_active || |buffer_busy || landing_busy || store_lane_busy || index_lane_busy;

endmodule
