--- a/rtl/hn_own.sv
+++ b/rtl/hn_own.sv
@@ -111,7 +111,9 @@
         state[b]      <= ENG_READ;
         wait_count[b] <= '0;
       end else begin
-        if (state[b] != ENG_IDLE && wait_count[b] != 5'd16) begin
+        if (state[b] == ENG_IDLE) begin
+          wait_count[b] <= '0;
+        end else if (wait_count[b] != 5'd16) begin
           wait_count[b] <= wait_count[b] + 5'd1;
         end
         case (state[b])
@@ -201,7 +203,7 @@
       if (state[b] != ENG_IDLE) begin
         write_busy[idx[b]] = 1'b1;
       end
-      write_stall = write_stall | wait_count[b] == 5'd16;
+      write_stall = write_stall | (state[b] != ENG_IDLE && wait_count[b] == 5'd16);
     end
   end
 
