--- a/tb/erciyes_hn_ref.sv
+++ b/tb/erciyes_hn_ref.sv
@@ -54,12 +54,16 @@
   localparam int DRSP = 2;
   localparam int MEMORY = -1;
   localparam int D2D_DEPTH = 128;
-  localparam logic [31:0] ID_VALUE = 32'h484E0001;
+  localparam logic [31:0] ID_VALUE = 32'h484E0002;
 
   // reset lag: the pin goes through a two-flop synchronizer and one more register before the logic it resets
   localparam int RESET_LAG = 6;
   localparam int SWEEP_CYCLES = 256;
 
+  // a parity event has reached the register block once the block has been quiet this long after the request
+  localparam int PARITY_SETTLE = 200;
+  localparam longint COUNT_MAX = 64'hFFFFFFFF;
+
   longint cycle;
   int errors;
   string first_error;
@@ -80,6 +84,16 @@
   bit [31:0]  unsure_alt [int];
   bit         refused_unsure;
 
+  // parity drops: the settled count, events still on their way, and events that a clear may or may not have met
+  bit         parity_mark [bit [30:0]];
+  longint     parity_count;
+  longint     parity_spread;
+  int         parity_flight;
+  bit         parity_flag;
+  bit         parity_flag_maybe;
+  int         parity_flag_flight;
+  longint     parity_last;
+
   // outstanding ACQs, keyed by requester and txn
   typedef struct {
     bit [33:0] line;
@@ -226,6 +240,36 @@
     unsure.delete();
     unsure_alt.delete();
     refused_unsure = 1'b0;
+    parity_mark.delete();
+    parity_count = 0;
+    parity_spread = 0;
+    parity_flight = 0;
+    parity_flag = 1'b0;
+    parity_flag_maybe = 1'b0;
+    parity_flag_flight = 0;
+    parity_last = cycle;
+  endfunction
+
+  // the testbench names each dreq request that the ingress buffer will corrupt
+  function automatic void mark_parity(input bit [30:0] user);
+    parity_mark[user] = 1'b1;
+  endfunction
+
+  function automatic bit parity_settled();
+    return quiet() && port_en && (cycle - port_en_cycle) > 64 && (cycle - parity_last) > PARITY_SETTLE;
+  endfunction
+
+  function automatic longint saturate(input longint value);
+    return value > COUNT_MAX ? COUNT_MAX : value;
+  endfunction
+
+  function automatic void settle_parity();
+    parity_count = saturate(parity_count + parity_flight);
+    parity_flight = 0;
+    if (parity_flag_flight != 0) begin
+      parity_flag = 1'b1;
+    end
+    parity_flag_flight = 0;
   endfunction
 
   function automatic void clear_protocol();
@@ -354,6 +398,13 @@
       $display("TRACE %0d port%0d op %0d src %0d txn %0d line %s tag %0d.%0d user %h", cycle, port, op, data[91:85],
                data[84:73], hex34(data[72:39]), data[38:37], data[36:31], data[30:0]);
     end
+    if (port == 1 && parity_mark.exists(data[30:0])) begin
+      parity_mark.delete(data[30:0]);
+      parity_flight++;
+      parity_flag_flight++;
+      parity_last = cycle;
+      return;
+    end
     if (port == 1) begin
       requester = remap_lookup(data[91:85]);
       if (requester < 0) begin
@@ -626,6 +677,9 @@
         fail($sformatf("slice %0d set %0d holds %0d lines", key >> 10, key & 1023, set_lines[key]));
       end
     end
+    if (parity_mark.size() != 0) begin
+      fail($sformatf("%0d requests marked for a parity drop never arrived on dreq", parity_mark.size()));
+    end
     if (expect_links && dreq_credits != D2D_DEPTH) begin
       fail($sformatf("dreq sender holds %0d credits when idle, expected %0d", dreq_credits, D2D_DEPTH));
     end
@@ -671,6 +725,9 @@
       since_release++;
     end
     core_reset = (!rst_n && rst_low_cycles >= RESET_LAG) || (rst_n && since_release < SWEEP_CYCLES && ever_reset);
+    if ((parity_flight != 0 || parity_flag_flight != 0) && parity_settled()) begin
+      settle_parity();
+    end
     if (armed) begin
 
     if (core_reset) begin
@@ -777,7 +834,10 @@
       if (refused_unsure) begin
         mask[0] = 1'b0;
       end
-      return {23'd0, 1'b1, 6'd0, remap_miss, cfg_refused};
+      if (parity_flag_flight != 0 || (parity_flag_maybe && !parity_flag)) begin
+        mask[2] = 1'b0;
+      end
+      return {23'd0, 1'b1, 5'd0, parity_flag, remap_miss, cfg_refused};
     end
     if (addr >= 16'h0010 && addr < 16'h0040 && addr[1:0] == 2'b00) begin
       int s;
@@ -792,6 +852,9 @@
         default: return 32'(fwd_count[s]);
       endcase
     end
+    if (addr == 16'h0040) begin
+      return 32'(parity_count);
+    end
     if (addr >= 16'h0100 && addr < 16'h0200 && addr[1:0] == 2'b00) begin
       int i;
       i = int'(addr[7:2]);
@@ -818,6 +881,15 @@
       if (wdata[1]) begin
         remap_miss = 1'b0;
       end
+      if (wdata[2]) begin
+        parity_flag = 1'b0;
+        parity_flag_maybe = parity_flag_flight != 0;
+        parity_flag_flight = 0;
+      end
+    end else if (addr == 16'h0040) begin
+      parity_count = 0;
+      parity_spread = parity_flight;
+      parity_flight = 0;
     end else if (addr >= 16'h0010 && addr < 16'h0040 && addr[1:0] == 2'b00) begin
       int s;
       s = int'(addr[3:2]);
@@ -841,6 +913,14 @@
     bit [31:0] mask;
     bit [31:0] expect_value;
     expect_value = expected_read(addr, exact, mask);
+    if (addr == 16'h0040) begin
+      check_parity_count(rdata);
+      return;
+    end
+    if (addr == 16'h000C && parity_flag_maybe && parity_flag_flight == 0 && parity_settled()) begin
+      parity_flag = rdata[2];
+      parity_flag_maybe = 1'b0;
+    end
     if (unsure.exists(int'(addr))) begin
       if ((rdata & mask) != (expect_value & mask) && (rdata & mask) != (unsure_alt[int'(addr)] & mask)) begin
         fail($sformatf("register %04h reads %08h, expected %08h or %08h", addr, rdata, expect_value,
@@ -857,6 +937,24 @@
     end
   endfunction
 
+  // a read between the settled count and every event that may have joined it; a settled read is adopted
+  function automatic void check_parity_count(input bit [31:0] rdata);
+    longint low;
+    longint high;
+    low = parity_count;
+    high = saturate(parity_count + parity_spread + parity_flight);
+    if (longint'(rdata) < low || longint'(rdata) > high) begin
+      if (low == high) begin
+        fail($sformatf("PARITY_COUNT reads %0d, expected %0d", rdata, low));
+      end else begin
+        fail($sformatf("PARITY_COUNT reads %0d, expected %0d to %0d", rdata, low, high));
+      end
+    end else if (parity_flight == 0 && parity_settled()) begin
+      parity_count = longint'(rdata);
+      parity_spread = 0;
+    end
+  endfunction
+
   // adopt the value of an abandoned write once a read shows that it took place
   function automatic void apply_write_quiet(input bit [15:0] addr, input bit [31:0] value);
     bit saved;
@@ -879,6 +977,16 @@
         bit [31:0] mask;
         bit [31:0] old_value;
         old_value = expected_read(access_addr, exact, mask);
+        if (access_addr == 16'h0040) begin
+          parity_spread = parity_count + parity_spread + parity_flight;
+          parity_count = 0;
+          parity_flight = 0;
+        end
+        if (access_addr == 16'h000C && access_wdata[2]) begin
+          parity_flag_maybe = parity_flag || parity_flag_maybe || parity_flag_flight != 0;
+          parity_flag = 1'b0;
+          parity_flag_flight = 0;
+        end
         if ((access_addr == 16'h0008 || (access_addr >= 16'h0100 && access_addr < 16'h0200)) && port_en) begin
           refused_unsure = 1'b1;
         end else if (access_addr == 16'h0004 || access_addr == 16'h0008 ||
