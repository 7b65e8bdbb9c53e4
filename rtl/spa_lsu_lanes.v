// Store and index word lanes from the four clusters, with their credit returns.
module spa_lsu_lanes (
  input              clk,
  input              reset,
  input              scan_en,
  input      [3:0]   store_valid_in,
  input      [127:0] store_data_in,
  output reg [3:0]   store_credit,
  input      [3:0]   index_valid_in,
  input      [127:0] index_data_in,
  output reg [3:0]   index_credit,
  output     [3:0]   store_valid,
  output     [127:0] store_head,
  input      [3:0]   store_pop,
  output     [3:0]   index_valid,
  output     [127:0] index_head,
  input      [3:0]   index_pop,
  output             busy
);

  // PORT REGISTERS
  reg [3:0]   store_arrive;
  reg [127:0] store_word;
  reg [3:0]   index_arrive;
  reg [127:0] index_word;

  always @(posedge clk) begin
    if (reset) begin
      store_arrive <= 4'd0;
      index_arrive <= 4'd0;
      store_credit <= 4'd0;
      index_credit <= 4'd0;
    end else begin
      store_arrive <= store_valid_in;
      index_arrive <= index_valid_in;
      store_credit <= store_pop;
      index_credit <= index_pop;
    end
  end

  always @(posedge clk) begin
    store_word <= store_data_in;
    index_word <= index_data_in;
  end

  // LANE BUFFERS
  // Each cluster holds 16 credits on each lane, so 16 words a lane always fit
  // however far one cluster runs ahead of the others.
  wire [3:0] store_empty;
  wire [3:0] index_empty;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_lane
      wire [4:0] store_count;
      wire [4:0] index_count;

      spa_lsu_fifo #(
        .WIDTH (32),
        .DEPTH (16),
        .PTR   (4),
        .COUNT (5)
      ) u_store (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .clear     (1'b0),
        .push      (store_arrive[c]),
        .push_data (store_word[32 * c +: 32]),
        .pop       (store_pop[c]),
        .valid     (store_valid[c]),
        .head      (store_head[32 * c +: 32]),
        .count     (store_count)
      );

      spa_lsu_fifo #(
        .WIDTH (32),
        .DEPTH (16),
        .PTR   (4),
        .COUNT (5)
      ) u_index (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .clear     (1'b0),
        .push      (index_arrive[c]),
        .push_data (index_word[32 * c +: 32]),
        .pop       (index_pop[c]),
        .valid     (index_valid[c]),
        .head      (index_head[32 * c +: 32]),
        .count     (index_count)
      );

      assign store_empty[c] = store_count == 5'd0;
      assign index_empty[c] = index_count == 5'd0;
    end
  endgenerate

  assign busy = store_arrive != 4'd0 || index_arrive != 4'd0 ||
                store_empty != 4'hf || index_empty != 4'hf;

endmodule
