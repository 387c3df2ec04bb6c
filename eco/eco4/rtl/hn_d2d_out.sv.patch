--- a/rtl/hn_d2d_out.sv
+++ b/rtl/hn_d2d_out.sv
@@ -132,7 +132,8 @@
   logic [CRD_W-1:0] credit;
 
   assign link_up = drsp_up && drsp_peer_up;
-  assign read    = stored != '0 && credit != '0;
+  // the credit count clears only at the edge after the fall, so the read also needs the link itself
+  assign read    = stored != '0 && credit != '0 && link_up;
   assign freed   = read;
 
   always_ff @(posedge clk) begin
