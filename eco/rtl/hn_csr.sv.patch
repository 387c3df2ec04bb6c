--- a/rtl/hn_csr.sv
+++ b/rtl/hn_csr.sv
@@ -135,6 +135,7 @@
   logic        sel_status;
   logic        sel_counter;
   logic        sel_remap;
+  logic        sel_parity_count;
   logic [1:0]  counter_group;
   logic [1:0]  counter_slice;
   logic [11:0] counter_hit;
@@ -152,6 +153,7 @@
     sel_status    <= addr_c == 16'h000C;
     sel_counter   <= addr_c[15:6] == '0 && addr_c[5:4] != 2'd0 && addr_c[1:0] == 2'd0;
     sel_remap     <= addr_c[15:8] == 8'h01 && addr_c[1:0] == 2'd0;
+    sel_parity_count <= addr_c == 16'h0040;
     for (int i = 0; i < 12; i++) begin
       counter_hit[i] <= addr_c[15:6] == '0 && addr_c[5:2] == 4'(i + 4) && addr_c[1:0] == 2'd0;
     end
@@ -238,6 +240,29 @@
     end
   end
 
+  // parity drop counter, saturating like the retry and drop counters
+  logic [31:0] parity_count;
+  logic        parity_clear;
+  logic        parity_low_full;
+  logic        parity_saturated;
+
+  assign parity_clear = write && sel_parity_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || parity_clear) begin
+      parity_count     <= '0;
+      parity_low_full  <= 1'b0;
+      parity_saturated <= 1'b0;
+    end else if (parity_error && !parity_saturated) begin
+      parity_count[15:0] <= parity_count[15:0] + 1'b1;
+      if (parity_low_full) begin
+        parity_count[31:16] <= parity_count[31:16] + 1'b1;
+      end
+      parity_low_full  <= parity_count[15:0] == 16'hFFFE;
+      parity_saturated <= parity_count == 32'hFFFF_FFFE;
+    end
+  end
+
   // read data
   logic [31:0] read_value;
   logic [31:0] rdata_c;
@@ -246,7 +271,7 @@
   always_comb begin
     read_value = '0;
     if (sel_id) begin
-      read_value = 32'h484E_0001;
+      read_value = 32'h484E_0002;
     end
     if (sel_ctrl) begin
       read_value = {31'd0, port_en};
@@ -267,6 +292,9 @@
     if (sel_remap) begin
       read_value = {24'd0, remap_rdata};
     end
+    if (sel_parity_count) begin
+      read_value = parity_count;
+    end
   end
 
   hn_clkgate u_read_gate (
