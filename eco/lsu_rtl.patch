--- a/rtl/spa_lsu_wr.v
+++ b/rtl/spa_lsu_wr.v
@@ -47,7 +47,9 @@
   wire begin_store = start && !active && count != 12'd0;
   wire agen_busy;
   wire aw_empty;
-  reg  [7:0] aw_outstanding;
+  // A store of up to 2,048 words can leave every one of its writes
+  // unanswered, so the count holds 0 to 4,095.
+  reg  [11:0] aw_outstanding;
 
   // A store is done when every AW is issued and answered.
   always @(posedge clk) begin
@@ -55,7 +57,7 @@
       active <= 1'b0;
     else if (begin_store)
       active <= 1'b1;
-    else if (!agen_busy && aw_empty && aw_outstanding == 8'd0)
+    else if (!agen_busy && aw_empty && aw_outstanding == 12'd0)
       active <= 1'b0;
   end
 
@@ -349,16 +351,16 @@
   // OUTSTANDING WRITES
   always @(posedge clk) begin
     if (reset) begin
-      aw_outstanding <= 8'd0;
+      aw_outstanding <= 12'd0;
       error <= 1'b0;
     end else begin
-      aw_outstanding <= aw_outstanding + {7'd0, aw_offered} - {7'd0, response};
+      aw_outstanding <= aw_outstanding + {11'd0, aw_offered} - {11'd0, response};
       error <= response && b_resp != 2'd0 && !draining;
     end
   end
 
   // STATUS
-  assign idle = aw_outstanding == 8'd0 && aw_empty && burst_count == 4'd0 && !format_valid && w_empty;
+  assign idle = aw_outstanding == 12'd0 && aw_empty && burst_count == 4'd0 && !format_valid && w_empty;
   assign busy = active || agen_busy || !idle || b_valid;
 
 endmodule
