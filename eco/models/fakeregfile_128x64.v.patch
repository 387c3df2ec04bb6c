--- a/models/fakeregfile_128x64.v
+++ b/models/fakeregfile_128x64.v
@@ -13,12 +13,19 @@
 
   reg [63:0] mem [0:127];
   reg        fault_last_word;
+  reg        fault_marked;
 
   // +fault_fakeregfile_128x64 inverts bit 0 of the last word on every read, for the BIST fault run
   initial begin
     fault_last_word = $test$plusargs("fault_fakeregfile_128x64");
   end
 
+  // +fault_marked_fakeregfile_128x64 inverts bit 0 of every word read whose top byte is 8'hA5, for the parity runs;
+  // the high halves of the die-to-die buffers always hold zero there, so only the low half of a marked word flips
+  initial begin
+    fault_marked = $test$plusargs("fault_marked_fakeregfile_128x64");
+  end
+
   always @(posedge wclk) begin
     if (wen_in) begin
       mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
@@ -27,7 +34,8 @@
 
   always @(posedge rclk) begin
     if (ren_in) begin
-      rdata_out <= mem[raddr_in] ^ {63'd0, fault_last_word && raddr_in == 7'd127};
+      rdata_out <= mem[raddr_in] ^ {63'd0, (fault_last_word && raddr_in == 7'd127) ^
+                                           (fault_marked && mem[raddr_in][63:56] == 8'hA5)};
     end
   end
 
