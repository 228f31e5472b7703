--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -216,6 +216,7 @@
   logic [7:0]  stream_drops;
   logic [7:0]  occasion_drops;
   logic [7:0]  overflows;
+  logic        overflow_sticky;
 
   assign read_status = (ar_addr == STATUS_ADDR);
   assign read_context = ~ar_addr[7] & (ar_addr[1:0] == 2'b00);
@@ -233,7 +234,7 @@
       end
     end else if (read_status) begin
       read_resp = RESP_OKAY;
-      read_word = {datapath_reset, 7'd0, overflows, occasion_drops, stream_drops};
+      read_word = {datapath_reset, 6'd0, overflow_sticky, overflows, occasion_drops, stream_drops};
     end
   end
 
@@ -269,6 +270,17 @@
     .count  (occasion_drops)
   );
 
+  // Sticky overflow flag; an event in the cycle of the clearing read wins
+  always_ff @(posedge axi_clk) begin
+    if (!axi_rst_n) begin
+      overflow_sticky <= 1'b0;
+    end else if (overflow_count != 3'd0) begin
+      overflow_sticky <= 1'b1;
+    end else if (status_clear) begin
+      overflow_sticky <= 1'b0;
+    end
+  end
+
   status_counter u_overflows (
     .clk    (axi_clk),
     .rst_n  (axi_rst_n),
