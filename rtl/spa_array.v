// Four-cluster stream processor lane array with its spine, switch and load-store unit.
module spa_array (
  input          clk,
  input          rst_n,
  input          por_n,

  input          ctl_req,
  input          ctl_we,
  input  [15:0]  ctl_addr,
  input  [31:0]  ctl_wdata,
  output         ctl_ack,
  output [31:0]  ctl_rdata,
  output         ctl_irq,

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

  input          scan_en,
  input  [10:0]  scan_in,
  output [10:0]  scan_out
);

  // CLOCKS AND RESETS
  wire         host_clk;
  wire         spine_clk;
  wire [3:0]   cluster_clk;
  wire         lsu_clk;
  wire         array_rst_n;
  wire [3:0]   cluster_rst_n;
  wire         lsu_rst_n;
  wire         lsu_por_n;
  wire         window;
  wire         cluster_ready;
  wire         lsu_ready;

  // HOST AND SEQUENCER
  wire         kstart;
  wire         lstart;
  wire         sstart;
  wire         kernel_done;
  wire         load_done;
  wire         store_done;
  wire         index_busy;
  wire         kmacro;
  wire [31:0]  perf_uops;
  wire         kbusy;
  wire         lbusy;
  wire         sbusy;
  wire [8:0]   kernel_start;
  wire [8:0]   kernel_end;
  wire [8:0]   loop0_end;
  wire [15:0]  loop0_count;
  wire [8:0]   loop1_end;
  wire [15:0]  loop1_count;

  // Bit 8 of a loop start is the macro, which the kernel start fixes.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [8:0]   loop0_start;
  wire [8:0]   loop1_start;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [59:0]  stream_base;
  wire [71:0]  stream_length;
  wire [31:0]  load_addr;
  wire [31:0]  load_stride;
  wire [11:0]  load_length;
  wire [1:0]   load_mode;
  wire [9:0]   load_srf;
  wire [31:0]  store_addr;
  wire [31:0]  store_stride;
  wire [11:0]  store_length;
  wire [1:0]   store_mode;
  wire [9:0]   store_srf;
  wire [9:0]   index_srf;
  wire [1:0]   ucode_we;
  wire [7:0]   ucode_row;
  wire [127:0] ucode_wdata;
  wire         cfg_pending;
  wire         seq_valid;
  wire         seq_last;
  wire [127:0] seq_data;

  // SPINE TO CLUSTERS
  wire         north_valid;
  wire         north_last;
  wire [127:0] north_data;
  wire         south_valid;
  wire         south_last;
  wire [127:0] south_data;
  wire [8:0]   switch_op;
  wire [127:0] xsw_tx;
  wire [127:0] xsw_rx;
  wire [3:0]   cfg_valid;
  wire [3:0]   cfg_buffer;
  wire [1:0]   cfg_bank;
  wire [7:0]   cfg_row;
  wire [39:0]  cfg_count;
  wire [3:0]   cluster_ld_valid;
  wire [127:0] cluster_ld_data;
  wire [3:0]   cluster_ld_credit;
  wire [3:0]   cluster_st_valid;
  wire [127:0] cluster_st_data;
  wire [3:0]   cluster_st_credit;
  wire [3:0]   cluster_ix_valid;
  wire [127:0] cluster_ix_data;
  wire [3:0]   cluster_ix_credit;
  wire [3:0]   stat_busy;
  wire [3:0]   stat_kready;
  wire [3:0]   stat_kbusy;
  wire [3:0]   stat_lbusy;

  // Partition scan outputs stay open until the chains are stitched in the
  // netlist.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [10:0]  partition_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // SPINE TO LOAD-STORE UNIT
  wire         cmd_valid;
  wire         cmd_store;
  wire [1:0]   cmd_mode;
  wire [31:0]  cmd_addr;
  wire [31:0]  cmd_stride;
  wire [11:0]  cmd_count;
  wire [3:0]   lsu_ld_valid;
  wire [127:0] lsu_ld_data;
  wire [3:0]   lsu_ld_credit;
  wire [3:0]   lsu_st_valid;
  wire [127:0] lsu_st_data;
  wire [3:0]   lsu_st_credit;
  wire [3:0]   lsu_ix_valid;
  wire [127:0] lsu_ix_data;
  wire [3:0]   lsu_ix_credit;
  wire         lsu_stat_busy;
  wire         lsu_stat_ld_busy;
  wire         lsu_stat_st_busy;
  wire         lsu_stat_rd_err;
  wire         lsu_stat_wr_err;
  wire         lsu_stat_rst;

  assign scan_out = 11'd0;

  // SCAN HEADS
  // Each partition chain takes its scan input from a register on the host
  // tap next to the scan_in pin, so that the long wire to the partition is
  // a register-to-register path rather than part of the port budget.
  reg  [10:0]  scan_head_q;

  always @(posedge host_clk)
    scan_head_q <= scan_in;

  // RESET PIPELINE
  spa_reset u_reset (
    .clk           (host_clk),
    .rst_n         (rst_n),
    .por_n         (por_n),
    .lsu_stat_rst  (lsu_stat_rst),
    .array_rst_n   (array_rst_n),
    .cluster_rst_n (cluster_rst_n),
    .lsu_rst_n     (lsu_rst_n),
    .lsu_por_n     (lsu_por_n),
    .window        (window)
  );

  // CLOCK TAPS
  spa_taps u_taps (
    .clk               (clk),
    .rst_n             (array_rst_n),
    .scan_en           (scan_en),
    .cluster_request   (kbusy | lbusy | sbusy),
    .lsu_request       (lbusy | sbusy),
    .window            (window),
    .cluster_stat_busy (stat_busy),
    .lsu_stat_busy     (lsu_stat_busy),
    .host_clk          (host_clk),
    .spine_clk         (spine_clk),
    .cluster_clk       (cluster_clk),
    .lsu_clk           (lsu_clk),
    .cluster_ready     (cluster_ready),
    .lsu_ready         (lsu_ready)
  );

  // REGISTER PORT
  spa_host u_host (
    .clk             (host_clk),
    .rst_n           (array_rst_n),
    .ctl_req         (ctl_req),
    .ctl_we          (ctl_we),
    .ctl_addr        (ctl_addr),
    .ctl_wdata       (ctl_wdata),
    .ctl_ack         (ctl_ack),
    .ctl_rdata       (ctl_rdata),
    .ctl_irq         (ctl_irq),
    .kstart          (kstart),
    .lstart          (lstart),
    .sstart          (sstart),
    .kernel_done     (kernel_done),
    .load_done       (load_done),
    .store_done      (store_done),
    .index_busy      (index_busy),
    .kmacro          (kmacro),
    .perf_uops       (perf_uops),
    .axi_read_error  (lsu_stat_rd_err),
    .axi_write_error (lsu_stat_wr_err),
    .kbusy           (kbusy),
    .lbusy           (lbusy),
    .sbusy           (sbusy),
    .kernel_start    (kernel_start),
    .kernel_end      (kernel_end),
    .loop0_start     (loop0_start),
    .loop0_end       (loop0_end),
    .loop0_count     (loop0_count),
    .loop1_start     (loop1_start),
    .loop1_end       (loop1_end),
    .loop1_count     (loop1_count),
    .stream_base     (stream_base),
    .stream_length   (stream_length),
    .load_addr       (load_addr),
    .load_stride     (load_stride),
    .load_length     (load_length),
    .load_mode       (load_mode),
    .load_srf        (load_srf),
    .store_addr      (store_addr),
    .store_stride    (store_stride),
    .store_length    (store_length),
    .store_mode      (store_mode),
    .store_srf       (store_srf),
    .index_srf       (index_srf),
    .ucode_we        (ucode_we),
    .ucode_row       (ucode_row),
    .ucode_wdata     (ucode_wdata)
  );

  // SEQUENCER
  spa_useq u_useq (
    .clk          (spine_clk),
    .rst_n        (array_rst_n),
    .kstart       (kstart),
    .kernel_start (kernel_start),
    .kernel_end   (kernel_end),
    .loop0_start  (loop0_start[7:0]),
    .loop0_end    (loop0_end),
    .loop0_count  (loop0_count),
    .loop1_start  (loop1_start[7:0]),
    .loop1_end    (loop1_end),
    .loop1_count  (loop1_count),
    .cfg_pending  (cfg_pending),
    .stat_kready  (stat_kready),
    .stat_kbusy   (stat_kbusy),
    .kernel_done  (kernel_done),
    .kmacro       (kmacro),
    .perf_uops    (perf_uops),
    .ucode_we     (ucode_we),
    .ucode_row    (ucode_row),
    .ucode_wdata  (ucode_wdata),
    .uop_valid    (seq_valid),
    .uop_last     (seq_last),
    .uop_data     (seq_data)
  );

  // STREAM DESCRIPTORS AND COMMANDS
  spa_stream_ctl u_stream_ctl (
    .clk           (spine_clk),
    .rst_n         (array_rst_n),
    .kstart        (kstart),
    .lstart        (lstart),
    .sstart        (sstart),
    .stream_base   (stream_base),
    .stream_length (stream_length),
    .load_addr     (load_addr),
    .load_stride   (load_stride),
    .load_length   (load_length),
    .load_mode     (load_mode),
    .load_srf      (load_srf),
    .store_addr    (store_addr),
    .store_stride  (store_stride),
    .store_length  (store_length),
    .store_mode    (store_mode),
    .store_srf     (store_srf),
    .index_srf     (index_srf),
    .cluster_ready (cluster_ready),
    .lsu_ready     (lsu_ready),
    .stat_lbusy    (stat_lbusy),
    .stat_ld_busy  (lsu_stat_ld_busy),
    .stat_st_busy  (lsu_stat_st_busy),
    .cfg_pending   (cfg_pending),
    .load_done     (load_done),
    .store_done    (store_done),
    .index_busy    (index_busy),
    .cfg_valid     (cfg_valid),
    .cfg_buffer    (cfg_buffer),
    .cfg_bank      (cfg_bank),
    .cfg_row       (cfg_row),
    .cfg_count     (cfg_count),
    .cmd_valid     (cmd_valid),
    .cmd_store     (cmd_store),
    .cmd_mode      (cmd_mode),
    .cmd_addr      (cmd_addr),
    .cmd_stride    (cmd_stride),
    .cmd_count     (cmd_count)
  );

  // MICROINSTRUCTION FAN-OUT
  spa_spine_uop u_spine_uop (
    .clk         (spine_clk),
    .rst_n       (array_rst_n),
    .uop_valid   (seq_valid),
    .uop_last    (seq_last),
    .uop_data    (seq_data),
    .north_valid (north_valid),
    .north_last  (north_last),
    .north_data  (north_data),
    .south_valid (south_valid),
    .south_last  (south_last),
    .south_data  (south_data),
    .switch_op   (switch_op)
  );

  // INTER-CLUSTER SWITCH
  spa_xsw u_xsw (
    .clk       (spine_clk),
    .rst_n     (array_rst_n),
    .switch_op (switch_op),
    .tx_data   (xsw_tx),
    .rx_data   (xsw_rx)
  );

  // MEMORY LANES
  spa_spine_mem u_spine_mem (
    .clk               (spine_clk),
    .rst_n             (array_rst_n),
    .lsu_ld_valid      (lsu_ld_valid),
    .lsu_ld_data       (lsu_ld_data),
    .lsu_ld_credit     (lsu_ld_credit),
    .lsu_st_valid      (lsu_st_valid),
    .lsu_st_data       (lsu_st_data),
    .lsu_st_credit     (lsu_st_credit),
    .lsu_ix_valid      (lsu_ix_valid),
    .lsu_ix_data       (lsu_ix_data),
    .lsu_ix_credit     (lsu_ix_credit),
    .cluster_ld_valid  (cluster_ld_valid),
    .cluster_ld_data   (cluster_ld_data),
    .cluster_ld_credit (cluster_ld_credit),
    .cluster_st_valid  (cluster_st_valid),
    .cluster_st_data   (cluster_st_data),
    .cluster_st_credit (cluster_st_credit),
    .cluster_ix_valid  (cluster_ix_valid),
    .cluster_ix_data   (cluster_ix_data),
    .cluster_ix_credit (cluster_ix_credit)
  );

  // CLUSTER 0, NORTH-WEST
  spa_cluster u_cluster_0 (
    .clk           (cluster_clk[0]),
    .rst_n         (cluster_rst_n[0]),
    .uop_valid     (north_valid),
    .uop_last      (north_last),
    .uop_data      (north_data),
    .xsw_tx_data   (xsw_tx[31:0]),
    .xsw_rx_data   (xsw_rx[31:0]),
    .mem_ld_valid  (cluster_ld_valid[0]),
    .mem_ld_data   (cluster_ld_data[31:0]),
    .mem_ld_credit (cluster_ld_credit[0]),
    .mem_st_valid  (cluster_st_valid[0]),
    .mem_st_data   (cluster_st_data[31:0]),
    .mem_st_credit (cluster_st_credit[0]),
    .mem_ix_valid  (cluster_ix_valid[0]),
    .mem_ix_data   (cluster_ix_data[31:0]),
    .mem_ix_credit (cluster_ix_credit[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_buffer    (cfg_buffer),
    .cfg_bank      (cfg_bank),
    .cfg_row       (cfg_row),
    .cfg_count     (cfg_count[9:0]),
    .stat_busy     (stat_busy[0]),
    .stat_kready   (stat_kready[0]),
    .stat_kbusy    (stat_kbusy[0]),
    .stat_lbusy    (stat_lbusy[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_head_q[1:0]),
    .scan_out      (partition_scan_out[1:0])
  );

  // CLUSTER 1, NORTH-EAST
  spa_cluster u_cluster_1 (
    .clk           (cluster_clk[1]),
    .rst_n         (cluster_rst_n[1]),
    .uop_valid     (north_valid),
    .uop_last      (north_last),
    .uop_data      (north_data),
    .xsw_tx_data   (xsw_tx[63:32]),
    .xsw_rx_data   (xsw_rx[63:32]),
    .mem_ld_valid  (cluster_ld_valid[1]),
    .mem_ld_data   (cluster_ld_data[63:32]),
    .mem_ld_credit (cluster_ld_credit[1]),
    .mem_st_valid  (cluster_st_valid[1]),
    .mem_st_data   (cluster_st_data[63:32]),
    .mem_st_credit (cluster_st_credit[1]),
    .mem_ix_valid  (cluster_ix_valid[1]),
    .mem_ix_data   (cluster_ix_data[63:32]),
    .mem_ix_credit (cluster_ix_credit[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_buffer    (cfg_buffer),
    .cfg_bank      (cfg_bank),
    .cfg_row       (cfg_row),
    .cfg_count     (cfg_count[19:10]),
    .stat_busy     (stat_busy[1]),
    .stat_kready   (stat_kready[1]),
    .stat_kbusy    (stat_kbusy[1]),
    .stat_lbusy    (stat_lbusy[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_head_q[3:2]),
    .scan_out      (partition_scan_out[3:2])
  );

  // CLUSTER 2, SOUTH-WEST
  spa_cluster u_cluster_2 (
    .clk           (cluster_clk[2]),
    .rst_n         (cluster_rst_n[2]),
    .uop_valid     (south_valid),
    .uop_last      (south_last),
    .uop_data      (south_data),
    .xsw_tx_data   (xsw_tx[95:64]),
    .xsw_rx_data   (xsw_rx[95:64]),
    .mem_ld_valid  (cluster_ld_valid[2]),
    .mem_ld_data   (cluster_ld_data[95:64]),
    .mem_ld_credit (cluster_ld_credit[2]),
    .mem_st_valid  (cluster_st_valid[2]),
    .mem_st_data   (cluster_st_data[95:64]),
    .mem_st_credit (cluster_st_credit[2]),
    .mem_ix_valid  (cluster_ix_valid[2]),
    .mem_ix_data   (cluster_ix_data[95:64]),
    .mem_ix_credit (cluster_ix_credit[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_buffer    (cfg_buffer),
    .cfg_bank      (cfg_bank),
    .cfg_row       (cfg_row),
    .cfg_count     (cfg_count[29:20]),
    .stat_busy     (stat_busy[2]),
    .stat_kready   (stat_kready[2]),
    .stat_kbusy    (stat_kbusy[2]),
    .stat_lbusy    (stat_lbusy[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_head_q[5:4]),
    .scan_out      (partition_scan_out[5:4])
  );

  // CLUSTER 3, SOUTH-EAST
  spa_cluster u_cluster_3 (
    .clk           (cluster_clk[3]),
    .rst_n         (cluster_rst_n[3]),
    .uop_valid     (south_valid),
    .uop_last      (south_last),
    .uop_data      (south_data),
    .xsw_tx_data   (xsw_tx[127:96]),
    .xsw_rx_data   (xsw_rx[127:96]),
    .mem_ld_valid  (cluster_ld_valid[3]),
    .mem_ld_data   (cluster_ld_data[127:96]),
    .mem_ld_credit (cluster_ld_credit[3]),
    .mem_st_valid  (cluster_st_valid[3]),
    .mem_st_data   (cluster_st_data[127:96]),
    .mem_st_credit (cluster_st_credit[3]),
    .mem_ix_valid  (cluster_ix_valid[3]),
    .mem_ix_data   (cluster_ix_data[127:96]),
    .mem_ix_credit (cluster_ix_credit[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_buffer    (cfg_buffer),
    .cfg_bank      (cfg_bank),
    .cfg_row       (cfg_row),
    .cfg_count     (cfg_count[39:30]),
    .stat_busy     (stat_busy[3]),
    .stat_kready   (stat_kready[3]),
    .stat_kbusy    (stat_kbusy[3]),
    .stat_lbusy    (stat_lbusy[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_head_q[7:6]),
    .scan_out      (partition_scan_out[7:6])
  );

  // AXI FIELDS FIXED AT THE TOP
  // The IDs, the burst type and the upper length bits never change. They are
  // tied here, because a partition's timing view has no arc to a constant
  // output and the top would see those ports as unconstrained.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0]   lsu_awid;
  wire [7:0]   lsu_awlen;
  wire [1:0]   lsu_awburst;
  wire [3:0]   lsu_arid;
  wire [7:0]   lsu_arlen;
  wire [1:0]   lsu_arburst;
  /* verilator lint_on UNUSEDSIGNAL */

  assign axi_awid = 4'd0;
  assign axi_awlen = {4'd0, lsu_awlen[3:0]};
  assign axi_awburst = 2'b01;
  assign axi_arid = 4'd0;
  assign axi_arlen = {4'd0, lsu_arlen[3:0]};
  assign axi_arburst = 2'b01;

  // LOAD-STORE UNIT
  spa_lsu u_lsu (
    .clk           (lsu_clk),
    .rst_n         (lsu_rst_n),
    .por_n         (lsu_por_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awid      (lsu_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (lsu_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (lsu_awburst),
    .axi_awready   (axi_awready),
    .axi_wvalid    (axi_wvalid),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wready    (axi_wready),
    .axi_bvalid    (axi_bvalid),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bready    (axi_bready),
    .axi_arvalid   (axi_arvalid),
    .axi_arid      (lsu_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (lsu_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (lsu_arburst),
    .axi_arready   (axi_arready),
    .axi_rvalid    (axi_rvalid),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rready    (axi_rready),
    .mem_ld_valid  (lsu_ld_valid),
    .mem_ld_data   (lsu_ld_data),
    .mem_ld_credit (lsu_ld_credit),
    .mem_st_valid  (lsu_st_valid),
    .mem_st_data   (lsu_st_data),
    .mem_st_credit (lsu_st_credit),
    .mem_ix_valid  (lsu_ix_valid),
    .mem_ix_data   (lsu_ix_data),
    .mem_ix_credit (lsu_ix_credit),
    .cmd_valid     (cmd_valid),
    .cmd_store     (cmd_store),
    .cmd_mode      (cmd_mode),
    .cmd_addr      (cmd_addr),
    .cmd_stride    (cmd_stride),
    .cmd_count     (cmd_count),
    .stat_busy     (lsu_stat_busy),
    .stat_ld_busy  (lsu_stat_ld_busy),
    .stat_st_busy  (lsu_stat_st_busy),
    .stat_rd_err   (lsu_stat_rd_err),
    .stat_wr_err   (lsu_stat_wr_err),
    .stat_rst      (lsu_stat_rst),
    .scan_en       (scan_en),
    .scan_in       (scan_head_q[10:8]),
    .scan_out      (partition_scan_out[10:8])
  );

endmodule
