// Reset sequencing that drains AXI before the unit's own logic is reset.
module spa_lsu_drain (
  input      clk,
  input      rst_n,
  input      por_n,
  input      idle,
  output reg reset,
  output     draining,
  output reg stat_rst
);

  localparam [1:0] RUN = 2'd0;
  localparam [1:0] DRAIN = 2'd1;
  localparam [1:0] HOLD = 2'd2;

  // INPUT REGISTERS
  reg rst_q;
  reg por_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
    por_q <= por_n;
  end

  // STATE
  // The fourth state code is taken as HOLD, so por_n settles any start value.
  reg [1:0] state;
  reg [1:0] next;

  always @(*) begin
    next = HOLD;
    if (por_q) begin
      case (state)
        RUN:     next = rst_q ? RUN : DRAIN;
        DRAIN:   next = idle ? HOLD : DRAIN;
        default: next = rst_q ? RUN : HOLD;
      endcase
    end
  end

  always @(posedge clk) begin
    state <= next;
    reset <= next == HOLD;
    stat_rst <= next != RUN;
  end

  // New requests stop in the first cycle that sees rst_n low.
  assign draining = state == DRAIN || (state == RUN && !rst_q);

endmodule
