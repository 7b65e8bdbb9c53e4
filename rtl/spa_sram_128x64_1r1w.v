// Two-port 128 x 64 register file, one write and one registered read port.
module spa_sram_128x64_1r1w (
  input         clk,
  input         wen,
  input  [6:0]  waddr,
  input  [63:0] wdata,
  input         ren,
  input  [6:0]  raddr,
  output [63:0] rdata
);

  // Both ports run on the core clock, and every write is a full word.
  fakeregfile_128x64 u_ram (
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
