// Stream load-store unit between the cluster lanes and the AXI4 master port.
module spa_lsu (
  input          clk,
  input          rst_n,
  input          por_n,
  output         axi_awvalid,
  output [3:0]   axi_awid,
  output [31:0]  axi_awaddr,
  output [7:0]   axi_awlen,
  output [2:0]   axi_awsize,
  output [1:0]   axi_awburst,
  input          axi_awready,
  output         axi_wvalid,
  output [127:0] axi_wdata,
  output [15:0]  axi_wstrb,
  output         axi_wlast,
  input          axi_wready,
  input          axi_bvalid,
  input  [3:0]   axi_bid,
  input  [1:0]   axi_bresp,
  output         axi_bready,
  output         axi_arvalid,
  output [3:0]   axi_arid,
  output [31:0]  axi_araddr,
  output [7:0]   axi_arlen,
  output [2:0]   axi_arsize,
  output [1:0]   axi_arburst,
  input          axi_arready,
  input          axi_rvalid,
  input  [3:0]   axi_rid,
  input  [127:0] axi_rdata,
  input  [1:0]   axi_rresp,
  input          axi_rlast,
  output         axi_rready,
  output [3:0]   mem_ld_valid,
  output [127:0] mem_ld_data,
  input  [3:0]   mem_ld_credit,
  input  [3:0]   mem_st_valid,
  input  [127:0] mem_st_data,
  output [3:0]   mem_st_credit,
  input  [3:0]   mem_ix_valid,
  input  [127:0] mem_ix_data,
  output [3:0]   mem_ix_credit,
  input          cmd_valid,
  input          cmd_store,
  input  [1:0]   cmd_mode,
  input  [31:0]  cmd_addr,
  input  [31:0]  cmd_stride,
  input  [11:0]  cmd_count,
  output reg     stat_busy,
  output         stat_ld_busy,
  output         stat_st_busy,
  output         stat_rd_err,
  output         stat_wr_err,
  output         stat_rst,
  input          scan_en,
  input  [2:0]   scan_in,
  output [2:0]   scan_out
);

  // RESET AND DRAIN
  wire reset;
  wire draining;
  wire read_idle;
  wire write_idle;

  spa_lsu_drain u_drain (
    .clk      (clk),
    .rst_n    (rst_n),
    .por_n    (por_n),
    .idle     (read_idle && write_idle),
    .reset    (reset),
    .draining (draining),
    .stat_rst (stat_rst)
  );

  // COMMAND REGISTERS
  reg        command;
  reg        command_store;
  reg [1:0]  command_mode;
  reg [31:0] command_addr;
  reg [31:0] command_stride;
  reg [11:0] command_count;

  always @(posedge clk) begin
    if (reset)
      command <= 1'b0;
    else
      command <= cmd_valid;
  end

  always @(posedge clk) begin
    command_store <= cmd_store;
    command_mode <= cmd_mode;
    command_addr <= cmd_addr;
    command_stride <= cmd_stride;
    command_count <= cmd_count;
  end

  // LANES
  wire [3:0]   store_valid;
  wire [127:0] store_head;
  wire [3:0]   store_pop;
  wire [3:0]   index_valid;
  wire [127:0] index_head;
  wire         lanes_busy;

  // One indexed stream runs at a time, so the two index pops never meet.
  wire       load_index_pop;
  wire [1:0] load_index_lane;
  wire       store_index_pop;
  wire [1:0] store_index_lane;
  wire [3:0] index_pop = ({3'd0, load_index_pop} << load_index_lane) |
                         ({3'd0, store_index_pop} << store_index_lane);

  spa_lsu_lanes u_lanes (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .store_valid_in (mem_st_valid),
    .store_data_in  (mem_st_data),
    .store_credit   (mem_st_credit),
    .index_valid_in (mem_ix_valid),
    .index_data_in  (mem_ix_data),
    .index_credit   (mem_ix_credit),
    .store_valid    (store_valid),
    .store_head     (store_head),
    .store_pop      (store_pop),
    .index_valid    (index_valid),
    .index_head     (index_head),
    .index_pop      (index_pop),
    .busy           (lanes_busy)
  );

  // LOADS
  wire read_busy;

  spa_lsu_rd u_rd (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .draining    (draining),
    .start       (command && !command_store),
    .mode        (command_mode),
    .addr        (command_addr),
    .stride      (command_stride),
    .count       (command_count),
    .index_valid (index_valid[load_index_lane]),
    .index_data  (index_head[32 * load_index_lane +: 32]),
    .index_pop   (load_index_pop),
    .index_lane  (load_index_lane),
    .arvalid     (axi_arvalid),
    .araddr      (axi_araddr),
    .arlen       (axi_arlen),
    .arsize      (axi_arsize),
    .arready     (axi_arready),
    .rvalid      (axi_rvalid),
    .rdata       (axi_rdata),
    .rresp       (axi_rresp),
    .rlast       (axi_rlast),
    .rready      (axi_rready),
    .ld_valid    (mem_ld_valid),
    .ld_data     (mem_ld_data),
    .ld_credit   (mem_ld_credit),
    .active      (stat_ld_busy),
    .error       (stat_rd_err),
    .idle        (read_idle),
    .busy        (read_busy)
  );

  // STORES
  wire write_busy;

  spa_lsu_wr u_wr (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .draining    (draining),
    .start       (command && command_store),
    .mode        (command_mode),
    .addr        (command_addr),
    .stride      (command_stride),
    .count       (command_count),
    .index_valid (index_valid[store_index_lane]),
    .index_data  (index_head[32 * store_index_lane +: 32]),
    .index_pop   (store_index_pop),
    .index_lane  (store_index_lane),
    .word_valid  (store_valid),
    .word_data   (store_head),
    .word_pop    (store_pop),
    .awvalid     (axi_awvalid),
    .awaddr      (axi_awaddr),
    .awlen       (axi_awlen),
    .awsize      (axi_awsize),
    .awready     (axi_awready),
    .wvalid      (axi_wvalid),
    .wdata       (axi_wdata),
    .wstrb       (axi_wstrb),
    .wlast       (axi_wlast),
    .wready      (axi_wready),
    .bvalid      (axi_bvalid),
    .bresp       (axi_bresp),
    .bready      (axi_bready),
    .active      (stat_st_busy),
    .error       (stat_wr_err),
    .idle        (write_idle),
    .busy        (write_busy)
  );

  // STATUS
  always @(posedge clk) begin
    if (reset)
      stat_busy <= 1'b0;
    else
      stat_busy <= command || draining || lanes_busy || read_busy || write_busy;
  end

  // CONSTANT OUTPUTS
  // Responses come back in order on ID 0, so the response IDs are not read.
  assign axi_awid = 4'd0;
  assign axi_awburst = 2'b01;
  assign axi_arid = 4'd0;
  assign axi_arburst = 2'b01;
  assign scan_out = 3'b000;

  wire unused = &{1'b0, axi_bid, axi_rid, scan_in};

endmodule
