--- a/tb/erciyes_hn_ref.sv
+++ b/tb/erciyes_hn_ref.sv
@@ -155,6 +155,7 @@
   longint last_event;
   longint rst_low_cycles;
   longint since_release;
+  int     peer_low [3];
   longint up_after_reset;
   bit     ever_reset;
   bit     trace;
@@ -180,6 +181,9 @@
     last_event = 0;
     rst_low_cycles = 0;
     since_release = 0;
+    for (int c = 0; c < 3; c++) begin
+      peer_low[c] = 0;
+    end
     up_after_reset = -1;
     ever_reset = 1'b0;
     trace = $test$plusargs("trace");
@@ -288,12 +292,18 @@
     inv_unpaired.delete();
   endfunction
 
-  // the owner tables are cleared (memory test); the block must be idle
-  function automatic void tables_cleared();
-    if (acq_open.size() != 0 || fids_open != 0 || pending_total != 0) begin
+  // the owner tables are cleared (memory test) and the block must be idle. With requests_open, requests taken just
+  // before the test started stay open and wait for their answers.
+  function automatic void tables_cleared(input bit requests_open = 1'b0);
+    acq_t kept [int];
+    if ((!requests_open && acq_open.size() != 0) || fids_open != 0 || pending_total != 0) begin
       fail($sformatf("owner tables cleared with %0d requests and %0d forwards open", acq_open.size(), fids_open));
     end
+    kept = acq_open;
     clear_protocol();
+    if (requests_open) begin
+      acq_open = kept;
+    end
   endfunction
 
   function automatic bit idle();
@@ -708,12 +718,9 @@
     crd[MRSP] = mrsp_crd;
     crd[DRSP] = drsp_crd;
 
-    // core reset
-    if (!rst_n) begin
+    // core reset, which clears everything once it has passed the synchronizer, also after a pulse shorter than that
+    if (!rst_n || (rst_low_cycles > 0 && rst_low_cycles < RESET_LAG)) begin
       rst_low_cycles++;
-      since_release = 0;
-      ever_reset = 1'b1;
-      up_after_reset = -1;
       if (rst_low_cycles == RESET_LAG) begin
         armed = 1'b1;
         clear_protocol();
@@ -722,9 +729,16 @@
       end
     end else begin
       rst_low_cycles = 0;
+    end
+    if (!rst_n) begin
+      since_release = 0;
+      ever_reset = 1'b1;
+      up_after_reset = -1;
+    end else begin
       since_release++;
     end
-    core_reset = (!rst_n && rst_low_cycles >= RESET_LAG) || (rst_n && since_release < SWEEP_CYCLES && ever_reset);
+    core_reset = (!rst_n && rst_low_cycles >= RESET_LAG) ||
+                 (rst_n && since_release < SWEEP_CYCLES && ever_reset && rst_low_cycles == 0);
     if ((parity_flight != 0 || parity_flag_flight != 0) && parity_settled()) begin
       settle_parity();
     end
@@ -751,10 +765,17 @@
     end
 
     // output channels: a message needs a credit taken in an earlier cycle
+    peer_low[MSNP] = msnp_peer_up ? 0 : peer_low[MSNP] + 1;
+    peer_low[MRSP] = mrsp_peer_up ? 0 : peer_low[MRSP] + 1;
+    peer_low[DRSP] = drsp_peer_up ? 0 : peer_low[DRSP] + 1;
     for (int c = 0; c < 3; c++) begin
       if (!up[c]) begin
         sender_credits[c] = 0;
-        if (valid[c]) begin
+        if (valid[c] && (c == MSNP ? msnp_up : (c == MRSP ? mrsp_up : drsp_up)) && peer_low[c] <= 2) begin
+          // the block may still send in the cycle in which the peer's signal falls and in the one after, and such a
+          // message counts as delivered
+          take_message(c, data[c]);
+        end else if (valid[c]) begin
           fail($sformatf("channel %0d sends while its link is down", c));
         end
       end else begin
