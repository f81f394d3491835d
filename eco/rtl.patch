--- a/rtl/gnn_csr.sv
+++ b/rtl/gnn_csr.sv
@@ -58,6 +58,9 @@
   localparam logic [3:0] INDEX_LAST_DROPS = 4'd7;
   localparam logic [3:0] INDEX_THRESHOLD = 4'd8;
 
+  // A started engine sends trailers only until THRESHOLD is written, since no score exceeds 127.
+  localparam logic [7:0] THRESHOLD_RESET = 8'h7F;
+
   // WEIGHT REGISTER INDICES
   localparam logic [3:0] INDEX_WSTAGE_LAST = 4'd7;
   localparam logic [3:0] INDEX_WADDR = 4'd8;
@@ -206,7 +209,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       run_q <= 1'b0;
-      threshold_q <= '0;
+      threshold_q <= THRESHOLD_RESET;
     end else if (write_ok && region == REGION_BASE) begin
       if (index == INDEX_CTRL) begin
         run_q <= wdata_q[0];
