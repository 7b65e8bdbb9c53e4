// Round-robin arbiter and command mux for one SRF bank.
module spa_bank_arbiter (
  input          clk,
  input          reset,
  input  [8:0]   request,         // IN0 to IN3, OUT0, OUT1, load, store, index
  input  [71:0]  row,
  input  [191:0] write_data,      // OUT0, OUT1 and load buffers
  output [8:0]   grant,
  output         ce,
  output         we,
  output [7:0]   addr,
  output [63:0]  wdata
);

  // ROUND ROBIN
  // Buffers above the last grant come first, so two buffers that both ask
  // every cycle take alternate cycles.
  reg  [8:0] priority_mask;
  wire [8:0] masked = request & priority_mask;
  wire [8:0] candidates = masked != 9'd0 ? masked : request;

  assign grant = candidates & (~candidates + 9'd1);

  always @(posedge clk) begin
    if (reset)
      priority_mask <= 9'h1ff;
    else if (grant != 9'd0)
      priority_mask <= ~(grant | (grant - 9'd1));
  end

  // BANK COMMAND
  reg [7:0] addr_mux;

  integer k;
  always @* begin
    addr_mux = 8'd0;
    for (k = 0; k < 9; k = k + 1)
      addr_mux = addr_mux | (row[8 * k +: 8] & {8{grant[k]}});
  end

  assign ce = grant != 9'd0;
  assign we = grant[4] || grant[5] || grant[6];
  assign addr = addr_mux;
  assign wdata = (write_data[0 +: 64] & {64{grant[4]}})
               | (write_data[64 +: 64] & {64{grant[5]}})
               | (write_data[128 +: 64] & {64{grant[6]}});

endmodule
