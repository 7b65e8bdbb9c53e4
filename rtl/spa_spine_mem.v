// Load, store and index lanes between the load-store unit and the clusters, three registers each way.
module spa_spine_mem (
  input              clk,
  input              rst_n,

  input      [3:0]   lsu_ld_valid,     // lane c in bit c and bits 32c + 31 to 32c
  input      [127:0] lsu_ld_data,
  output     [3:0]   lsu_ld_credit,
  output     [3:0]   lsu_st_valid,
  output     [127:0] lsu_st_data,
  input      [3:0]   lsu_st_credit,
  output     [3:0]   lsu_ix_valid,
  output     [127:0] lsu_ix_data,
  input      [3:0]   lsu_ix_credit,

  output     [3:0]   cluster_ld_valid,
  output     [127:0] cluster_ld_data,
  input      [3:0]   cluster_ld_credit,
  input      [3:0]   cluster_st_valid,
  input      [127:0] cluster_st_data,
  output     [3:0]   cluster_st_credit,
  input      [3:0]   cluster_ix_valid,
  input      [127:0] cluster_ix_data,
  output     [3:0]   cluster_ix_credit
);

  // Each lane passes three registers: one beside the load-store unit, one at
  // the middle of the spine and one beside the cluster pairs. The newest
  // stage is in the low bits.
  reg [11:0]  ld_valid;
  reg [383:0] ld_data;
  reg [11:0]  st_credit;
  reg [11:0]  ix_credit;
  reg [11:0]  st_valid;
  reg [383:0] st_data;
  reg [11:0]  ix_valid;
  reg [383:0] ix_data;
  reg [11:0]  ld_credit;

  // TOWARDS THE CLUSTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 12'd0;
      st_credit <= 12'd0;
      ix_credit <= 12'd0;
    end else begin
      ld_valid <= {ld_valid[7:0], lsu_ld_valid};
      st_credit <= {st_credit[7:0], lsu_st_credit};
      ix_credit <= {ix_credit[7:0], lsu_ix_credit};
    end
  end

  always @(posedge clk) begin
    ld_data <= {ld_data[255:0], lsu_ld_data};
  end

  assign cluster_ld_valid = ld_valid[11:8];
  assign cluster_ld_data = ld_data[383:256];
  assign cluster_st_credit = st_credit[11:8];
  assign cluster_ix_credit = ix_credit[11:8];

  // TOWARDS THE LOAD-STORE UNIT
  always @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 12'd0;
      ix_valid <= 12'd0;
      ld_credit <= 12'd0;
    end else begin
      st_valid <= {st_valid[7:0], cluster_st_valid};
      ix_valid <= {ix_valid[7:0], cluster_ix_valid};
      ld_credit <= {ld_credit[7:0], cluster_ld_credit};
    end
  end

  always @(posedge clk) begin
    st_data <= {st_data[255:0], cluster_st_data};
    ix_data <= {ix_data[255:0], cluster_ix_data};
  end

  assign lsu_st_valid = st_valid[11:8];
  assign lsu_st_data = st_data[383:256];
  assign lsu_ix_valid = ix_valid[11:8];
  assign lsu_ix_data = ix_data[383:256];
  assign lsu_ld_credit = ld_credit[11:8];

endmodule
