--- a/rtl/spa_array.v
+++ b/rtl/spa_array.v
@@ -229,6 +229,8 @@
     .perf_uops       (perf_uops),
     .axi_read_error  (lsu_stat_rd_err),
     .axi_write_error (lsu_stat_wr_err),
+    .axi_rbeat       (axi_rvalid & axi_rready),
+    .axi_wbeat       (axi_wvalid & axi_wready),
     .kbusy           (kbusy),
     .lbusy           (lbusy),
     .sbusy           (sbusy),
--- a/rtl/spa_host.v
+++ b/rtl/spa_host.v
@@ -22,6 +22,8 @@
   input      [31:0]  perf_uops,
   input              axi_read_error,
   input              axi_write_error,
+  input              axi_rbeat,      // R beat accepted at the AXI port
+  input              axi_wbeat,      // W beat accepted at the AXI port
   output reg         kbusy,
   output reg         lbusy,
   output reg         sbusy,
@@ -91,6 +93,8 @@
   localparam [6:0] A_INDEX_SRF    = 7'h50;
   localparam [6:0] A_PERF_CYCLES  = 7'h60;
   localparam [6:0] A_PERF_UOPS    = 7'h61;
+  localparam [6:0] A_PERF_RBEATS  = 7'h62;
+  localparam [6:0] A_PERF_WBEATS  = 7'h63;
 
   localparam [31:0] ID_VALUE = 32'h5350_4101;
 
@@ -109,6 +113,11 @@
   reg [8:0]  ucode_addr;
   reg [95:0] ucode_stage;
 
+  reg        rbeat_q;
+  reg        wbeat_q;
+  reg [11:0] perf_rbeats;    // 2048 beats at most, for 2048 single-beat words
+  reg [11:0] perf_wbeats;
+
   integer k;
   integer n;
 
@@ -239,6 +248,33 @@
     end
   end
 
+  // AXI BEAT COUNTERS
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      rbeat_q <= 1'b0;
+      wbeat_q <= 1'b0;
+    end else begin
+      rbeat_q <= axi_rbeat;
+      wbeat_q <= axi_wbeat;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      perf_rbeats <= 12'd0;
+      perf_wbeats <= 12'd0;
+    end else begin
+      if (lstart)
+        perf_rbeats <= 12'd0;
+      else if (rbeat_q)
+        perf_rbeats <= perf_rbeats + 12'd1;
+      if (sstart)
+        perf_wbeats <= 12'd0;
+      else if (wbeat_q)
+        perf_wbeats <= perf_wbeats + 12'd1;
+    end
+  end
+
   // REGISTER WRITES
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -340,6 +376,8 @@
       A_INDEX_SRF:    read_data = {22'd0, index_srf};
       A_PERF_CYCLES:  read_data = perf_uops;
       A_PERF_UOPS:    read_data = perf_uops;
+      A_PERF_RBEATS:  read_data = {20'd0, perf_rbeats};
+      A_PERF_WBEATS:  read_data = {20'd0, perf_wbeats};
       default:        read_data = 32'd0;
     endcase
 
