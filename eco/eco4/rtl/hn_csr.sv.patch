--- a/rtl/hn_csr.sv
+++ b/rtl/hn_csr.sv
@@ -83,16 +83,15 @@
   logic [15:0] addr_c;
   logic [7:0]  wdata_c;
 
-  assign capture = state == IDLE && req_sync;
+  assign capture = state == IDLE && req_sync && !ack_c;
 
   always_ff @(posedge clk) begin
     if (!bridge_rst_n) begin
       state <= IDLE;
-      ack_c <= 1'b0;
     end else begin
       case (state)
         IDLE: begin
-          if (req_sync) begin
+          if (req_sync && !ack_c) begin
             state <= LOOKUP;
           end
         end
@@ -101,18 +100,28 @@
         end
         EXEC: begin
           state <= DONE;
-          ack_c <= 1'b1;
         end
         default: begin
           if (!req_sync) begin
             state <= IDLE;
-            ack_c <= 1'b0;
           end
         end
       endcase
     end
   end
 
+  // only the port's reset clears the acknowledge level, so a request level already served before a core reset is
+  // left to fall and is not served again with the words that the host has released
+  always_ff @(posedge clk) begin
+    if (!reg_rst_sync_n) begin
+      ack_c <= 1'b0;
+    end else if (state == EXEC && rst_n) begin
+      ack_c <= 1'b1;
+    end else if (!req_sync) begin
+      ack_c <= 1'b0;
+    end
+  end
+
   hn_clkgate u_capture_gate (
     .clk     (clk),
     .en      (capture),
