--- a/rtl/msc_cfg.v
+++ b/rtl/msc_cfg.v
@@ -83,9 +83,13 @@
   // PARITY_ERRORS
   // The increment is registered first so that the sort and compare paths
   // end at a flop.
+  // A read returns the count and clears it in the same cycle, so the counter
+  // keeps only the detections still waiting in count_q.
   reg [3:0] count_q;
   reg [7:0] errors_q;
-  wire [8:0] errors_sum = {1'b0, errors_q} + {5'd0, count_q};
+  wire       errors_read = local_access & ~in_write & (in_addr == 4'd1);
+  wire [7:0] errors_kept = errors_read ? 8'd0 : errors_q;
+  wire [8:0] errors_sum = {1'b0, errors_kept} + {5'd0, count_q};
 
   always @(posedge clk) begin
     if (!rst_n)
