// Stream descriptors to the clusters, commands to the load-store unit and stream completion.
module spa_stream_ctl (
  input             clk,
  input             rst_n,

  input             kstart,
  input             lstart,
  input             sstart,
  input      [59:0] stream_base,
  input      [71:0] stream_length,
  input      [31:0] load_addr,
  input      [31:0] load_stride,
  input      [11:0] load_length,
  input      [1:0]  load_mode,
  input      [9:0]  load_srf,
  input      [31:0] store_addr,
  input      [31:0] store_stride,
  input      [11:0] store_length,
  input      [1:0]  store_mode,
  input      [9:0]  store_srf,
  input      [9:0]  index_srf,

  input             cluster_ready,
  input             lsu_ready,
  input      [3:0]  stat_lbusy,
  input             stat_ld_busy,
  input             stat_st_busy,

  output            cfg_pending,    // kernel descriptors not yet sent
  output            load_done,
  output            store_done,
  output            index_busy,

  output reg [3:0]  cfg_valid,
  output reg [3:0]  cfg_buffer,
  output reg [1:0]  cfg_bank,
  output reg [7:0]  cfg_row,
  output reg [39:0] cfg_count,      // ten bits per cluster

  output reg        cmd_valid,
  output reg        cmd_store,
  output reg [1:0]  cmd_mode,
  output reg [31:0] cmd_addr,
  output reg [31:0] cmd_stride,
  output reg [11:0] cmd_count
);

  // The load-store unit shows a command, and a cluster a descriptor, on its
  // status pins at most four cycles after its input register takes it. With
  // the spine's status register, six cycles after the command leaves.
  localparam [2:0] LSU_GUARD = 3'd6;

  localparam [1:0] INDEXED = 2'd2;

  // kernel stream copies
  reg [59:0] kernel_base;
  reg [71:0] kernel_length;
  reg [5:0]  kernel_pending;

  // load, store and index copies
  reg [31:0] ld_addr;
  reg [31:0] ld_stride;
  reg [11:0] ld_length;
  reg [1:0]  ld_mode;
  reg [9:0]  ld_srf;
  reg [31:0] st_addr;
  reg [31:0] st_stride;
  reg [11:0] st_length;
  reg [1:0]  st_mode;
  reg [9:0]  st_srf;
  reg [9:0]  ix_srf;

  reg        ld_cfg_pending;
  reg        ldix_cfg_pending;
  reg        st_cfg_pending;
  reg        stix_cfg_pending;
  reg        ld_cmd_pending;
  reg        st_cmd_pending;
  reg        ld_run;
  reg        st_run;
  reg [2:0]  ld_guard;
  reg [2:0]  st_guard;

  reg [3:0]  lbusy_q;
  reg        ld_busy_q;
  reg        st_busy_q;

  integer k;
  integer n;

  // STATUS REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      lbusy_q <= 4'd0;
      ld_busy_q <= 1'b0;
      st_busy_q <= 1'b0;
    end else begin
      lbusy_q <= stat_lbusy;
      ld_busy_q <= stat_ld_busy;
      st_busy_q <= stat_st_busy;
    end
  end

  // COPIES AT START
  always @(posedge clk) begin
    if (kstart) begin
      kernel_base <= stream_base;
      kernel_length <= stream_length;
    end
    if (lstart) begin
      ld_addr <= load_addr;
      ld_stride <= load_stride;
      ld_length <= load_length;
      ld_mode <= load_mode;
      ld_srf <= load_srf;
    end
    if (sstart) begin
      st_addr <= store_addr;
      st_stride <= store_stride;
      st_length <= store_length;
      st_mode <= store_mode;
      st_srf <= store_srf;
    end
    if ((lstart & (load_mode == INDEXED)) | (sstart & (store_mode == INDEXED)))
      ix_srf <= index_srf;
  end

  assign index_busy = (ld_run & (ld_mode == INDEXED)) | (st_run & (st_mode == INDEXED));

  // DESCRIPTOR SELECT
  // Load and store descriptors go first, then the lowest pending kernel
  // stream, which a one-hot mask picks without an encoder in the clear path.
  wire       memory_pending = ld_cfg_pending | ldix_cfg_pending | st_cfg_pending | stix_cfg_pending;
  wire [5:0] kernel_first = kernel_pending & ~(kernel_pending - 6'd1);

  reg        pick;
  reg [3:0]  pick_buffer;
  reg [9:0]  pick_base;
  reg [11:0] pick_length;

  always @(*) begin
    pick = 1'b1;
    pick_buffer = 4'd0;
    pick_base = 10'd0;
    pick_length = 12'd0;
    if (ld_cfg_pending) begin
      pick_buffer = 4'd6;
      pick_base = ld_srf;
      pick_length = ld_length;
    end else if (ldix_cfg_pending) begin
      pick_buffer = 4'd8;
      pick_base = ix_srf;
      pick_length = ld_length;
    end else if (st_cfg_pending) begin
      pick_buffer = 4'd7;
      pick_base = st_srf;
      pick_length = st_length;
    end else if (stix_cfg_pending) begin
      pick_buffer = 4'd8;
      pick_base = ix_srf;
      pick_length = st_length;
    end else begin
      pick = |kernel_pending;
      pick_buffer = {1'b0, kernel_first[4] | kernel_first[5], kernel_first[2] | kernel_first[3], kernel_first[1] | kernel_first[3] | kernel_first[5]};
      for (k = 0; k < 6; k = k + 1) begin
        pick_base = pick_base | ({10{kernel_first[k]}} & kernel_base[10 * k +: 10]);
        pick_length = pick_length | ({12{kernel_first[k]}} & kernel_length[12 * k +: 12]);
      end
    end
  end

  wire send = pick & cluster_ready;

  // PENDING DESCRIPTORS
  always @(posedge clk) begin
    if (!rst_n) begin
      kernel_pending <= 6'd0;
      ld_cfg_pending <= 1'b0;
      ldix_cfg_pending <= 1'b0;
      st_cfg_pending <= 1'b0;
      stix_cfg_pending <= 1'b0;
    end else begin
      if (kstart) begin
        for (n = 0; n < 6; n = n + 1)
          kernel_pending[n] <= (stream_length[12 * n +: 12] != 12'd0);
      end else if (cluster_ready & ~memory_pending) begin
        kernel_pending <= kernel_pending & ~kernel_first;
      end

      if (lstart) begin
        ld_cfg_pending <= (load_length != 12'd0);
        ldix_cfg_pending <= (load_length != 12'd0) & (load_mode == INDEXED);
      end else if (cluster_ready & ld_cfg_pending) begin
        ld_cfg_pending <= 1'b0;
      end else if (cluster_ready & ldix_cfg_pending) begin
        ldix_cfg_pending <= 1'b0;
      end

      if (sstart) begin
        st_cfg_pending <= (store_length != 12'd0);
        stix_cfg_pending <= (store_length != 12'd0) & (store_mode == INDEXED);
      end else if (cluster_ready & ~ld_cfg_pending & ~ldix_cfg_pending & st_cfg_pending) begin
        st_cfg_pending <= 1'b0;
      end else if (cluster_ready & ~ld_cfg_pending & ~ldix_cfg_pending & stix_cfg_pending) begin
        stix_cfg_pending <= 1'b0;
      end
    end
  end

  assign cfg_pending = |kernel_pending;

  // DESCRIPTOR REGISTERS
  // The pick is registered before the word counts are formed, so the select
  // and the count's carry chain fall in different cycles.
  reg        picked;
  reg [3:0]  picked_buffer;
  reg [9:0]  picked_base;
  reg [11:0] picked_length;

  always @(posedge clk) begin
    if (!rst_n)
      picked <= 1'b0;
    else
      picked <= send;
  end

  always @(posedge clk) begin
    picked_buffer <= pick_buffer;
    picked_base <= pick_base;
    picked_length <= pick_length;
  end

  // Cluster c holds (length + 3 - c) div 4 words, and a cluster with none
  // gets no descriptor.
  always @(posedge clk) begin
    if (!rst_n)
      cfg_valid <= 4'd0;
    else
      cfg_valid <= {4{picked}} & {picked_length > 12'd3, picked_length > 12'd2, picked_length > 12'd1, picked_length != 12'd0};
  end

  always @(posedge clk) begin
    cfg_buffer <= picked_buffer;
    cfg_bank <= picked_base[9:8];
    cfg_row <= picked_base[7:0];
    cfg_count[9:0] <= picked_length[11:2] + {9'd0, picked_length[1:0] != 2'd0};
    cfg_count[19:10] <= picked_length[11:2] + {9'd0, picked_length[1:0] > 2'd1};
    cfg_count[29:20] <= picked_length[11:2] + {9'd0, picked_length[1:0] > 2'd2};
    cfg_count[39:30] <= picked_length[11:2];
  end

  // LSU COMMANDS
  // A command follows the descriptors of its own stream.
  wire send_ld_cmd = lsu_ready & ld_cmd_pending & ~ld_cfg_pending & ~ldix_cfg_pending;
  wire send_st_cmd = lsu_ready & st_cmd_pending & ~st_cfg_pending & ~stix_cfg_pending & ~send_ld_cmd;

  always @(posedge clk) begin
    if (!rst_n)
      cmd_valid <= 1'b0;
    else
      cmd_valid <= send_ld_cmd | send_st_cmd;
  end

  always @(posedge clk) begin
    cmd_store <= ~send_ld_cmd;
    cmd_mode <= send_ld_cmd ? ld_mode : st_mode;
    cmd_addr <= send_ld_cmd ? ld_addr : st_addr;
    cmd_stride <= send_ld_cmd ? ld_stride : st_stride;
    cmd_count <= send_ld_cmd ? ld_length : st_length;
  end

  // LOAD AND STORE COMPLETION
  // A stream of length zero sends nothing and completes after the guard.
  assign load_done = ld_run & ~ld_cmd_pending & (ld_guard == 3'd0) & ~ld_busy_q & (lbusy_q == 4'd0);
  assign store_done = st_run & ~st_cmd_pending & (st_guard == 3'd0) & ~st_busy_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ld_run <= 1'b0;
      ld_cmd_pending <= 1'b0;
      ld_guard <= 3'd0;
    end else if (lstart) begin
      ld_run <= 1'b1;
      ld_cmd_pending <= (load_length != 12'd0);
      ld_guard <= LSU_GUARD;
    end else if (ld_cmd_pending) begin
      if (send_ld_cmd) begin
        ld_cmd_pending <= 1'b0;
        ld_guard <= LSU_GUARD;
      end
    end else if (ld_guard != 3'd0) begin
      ld_guard <= ld_guard - 3'd1;
    end else if (load_done) begin
      ld_run <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      st_run <= 1'b0;
      st_cmd_pending <= 1'b0;
      st_guard <= 3'd0;
    end else if (sstart) begin
      st_run <= 1'b1;
      st_cmd_pending <= (store_length != 12'd0);
      st_guard <= LSU_GUARD;
    end else if (st_cmd_pending) begin
      if (send_st_cmd) begin
        st_cmd_pending <= 1'b0;
        st_guard <= LSU_GUARD;
      end
    end else if (st_guard != 3'd0) begin
      st_guard <= st_guard - 3'd1;
    end else if (store_done) begin
      st_run <= 1'b0;
    end
  end

endmodule
