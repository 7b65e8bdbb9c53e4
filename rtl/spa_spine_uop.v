// Microinstruction fan-out from the sequencer to the north and south cluster pairs.
module spa_spine_uop (
  input              clk,
  input              rst_n,
  input              uop_valid,
  input              uop_last,
  input      [127:0] uop_data,
  output reg         north_valid,
  output reg         north_last,
  output reg [127:0] north_data,
  output reg         south_valid,
  output reg         south_last,
  output reg [127:0] south_data,
  output     [8:0]   switch_op      // comm_send and perm, two cycles ahead of the clusters
);

  reg         fan_valid;
  reg         fan_last;
  reg [127:0] fan_data;

  // FAN-OUT REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      fan_valid <= 1'b0;
      fan_last <= 1'b0;
    end else begin
      fan_valid <= uop_valid;
      fan_last <= uop_last;
    end
  end

  always @(posedge clk) begin
    fan_data <= uop_data;
  end

  // PAIR REGISTERS
  // The keep attribute stops synthesis from merging the two pair registers
  // into one, so each can be placed beside its own cluster pair.
  (* keep *) always @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      north_last <= 1'b0;
      south_valid <= 1'b0;
      south_last <= 1'b0;
    end else begin
      north_valid <= fan_valid;
      north_last <= fan_last;
      south_valid <= fan_valid;
      south_last <= fan_last;
    end
  end

  (* keep *) always @(posedge clk) begin
    north_data <= fan_data;
    south_data <= fan_data;
  end

  assign switch_op = {fan_data[112:105], fan_data[34]};

endmodule
