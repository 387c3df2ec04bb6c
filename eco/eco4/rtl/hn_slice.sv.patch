--- a/rtl/hn_slice.sv
+++ b/rtl/hn_slice.sv
@@ -141,6 +141,7 @@
   logic               s3_evict;
   logic [LINE_W-1:0]  s3_victim_line;
   logic [AGENT_W-1:0] s3_victim_owner;
+  logic               go;
 
   // outcome of the request that left C3 in the previous cycle
   logic               last_retry;
@@ -224,6 +225,8 @@
   logic [63:0]        table_wdata;
 
   // C0: line compare against the tracker and the requests ahead
+  // a request ahead counts only if it is served (go in C3, !last_retry once it has left), and a retried one
+  // changes nothing, so every request makes its own lookup and falls back on it
   logic same1_c0;
   logic same2_c0;
   logic same3_c0;
@@ -240,10 +243,10 @@
     same1_c0  = s0_valid && s1_valid && s1_line == s0_line;
     same2_c0  = s0_valid && s2_valid && s2_line == s0_line;
     same3_c0  = s0_valid && s3_valid && s3_line == s0_line;
-    victim_c0 = s3_valid && s3_evict && s3_victim_line == s0_line;
+    victim_c0 = victim_en && s3_victim_line == s0_line;
     set1_c0   = s1_valid && s1_line[SET_W-1:0] == s0_line[SET_W-1:0];
     set2_c0   = s2_valid && s2_line[SET_W-1:0] == s0_line[SET_W-1:0];
-    set3_c0   = s3_valid && s3_way_valid && s3_line[SET_W-1:0] == s0_line[SET_W-1:0];
+    set3_c0   = go && s3_way_valid && s3_line[SET_W-1:0] == s0_line[SET_W-1:0];
     taken_c0  = '0;
     taken_c0[s3_way] = set3_c0;
   end
@@ -263,7 +266,7 @@
     s1_user   <= s0_user;
     s1_target <= hit_c0;
     s1_retry  <= cmp_evict || victim_c0;
-    s1_read   <= s0_valid && !(|cmp_hit) && !cmp_evict && !same1_c0 && !same2_c0 && !same3_c0;
+    s1_read   <= s0_valid && !(|cmp_hit) && !cmp_evict;
     s1_same1  <= same1_c0;
     s1_same2  <= same2_c0;
     s1_same3  <= same3_c0;
@@ -276,11 +279,13 @@
   // C1: owner bank read, outcome of the request three ahead
   logic [1:0]         taken_c1;
   logic               victim_c1;
+  logic               chain_c1;
 
   always_comb begin
     taken_c1 = s1_taken;
-    taken_c1[s3_way] = taken_c1[s3_way] | (s1_set2 && s3_valid && s3_way_valid);
-    victim_c1 = s3_valid && s3_evict && s3_victim_line == s1_line;
+    taken_c1[s3_way] = taken_c1[s3_way] | (s1_set2 && go && s3_way_valid);
+    victim_c1 = victim_en && s3_victim_line == s1_line;
+    chain_c1  = s1_same3 && !last_retry;
   end
 
   always_ff @(posedge clk) begin
@@ -296,11 +301,11 @@
     s2_txn    <= s1_txn;
     s2_line   <= s1_line;
     s2_user   <= s1_user;
-    s2_target <= s1_same3 ? last_hot : s1_target;
-    s2_hit    <= s1_same3 || (|s1_target);
-    s2_retry  <= s1_retry || victim_c1 || (s1_same3 && last_retry);
-    s2_dst    <= s1_same3 ? last_src : read_tail;
-    s2_way    <= s1_same3 ? last_way : read_way;
+    s2_target <= chain_c1 ? last_hot : s1_target;
+    s2_hit    <= chain_c1 || (|s1_target);
+    s2_retry  <= s1_retry || victim_c1;
+    s2_dst    <= chain_c1 ? last_src : read_tail;
+    s2_way    <= chain_c1 ? last_way : read_way;
     s2_read   <= s1_read;
     s2_same1  <= s1_same1;
     s2_same2  <= s1_same2;
@@ -323,6 +328,7 @@
   logic               evict_way;
   logic               full_c2;
   logic               hit_c2;
+  logic               chain_c2;
   logic               round_robin;
   logic [TAG_W-1:0]   victim_c2_tag;
   logic [AGENT_W-1:0] victim_c2_owner;
@@ -330,9 +336,9 @@
   always_comb begin
     row = own_row_t'(row_data);
     taken_c2 = s2_taken;
-    taken_c2[s3_way] = taken_c2[s3_way] | (s2_set1 && s3_valid && s3_way_valid);
+    taken_c2[s3_way] = taken_c2[s3_way] | (s2_set1 && go && s3_way_valid);
     held_c2 = s2_held | taken_c2;
-    victim_c2 = s3_valid && s3_evict && s3_victim_line == s2_line;
+    victim_c2 = victim_en && s3_victim_line == s2_line;
 
     // a way that an entry fills may still show the line it replaces; a way taken by a request ahead
     // loses this line only as that request's victim, which the victim compare retries
@@ -356,7 +362,8 @@
     evict_c2      = !table_hit && (&way_used) && !full_c2;
     victim_c2_tag   = evict_way ? row.way1.tag : row.way0.tag;
     victim_c2_owner = evict_way ? row.way1.owner : row.way0.owner;
-    hit_c2        = s2_hit || s2_same2 || s2_same1;
+    chain_c2      = s2_same2 && !last_retry;
+    hit_c2        = s2_hit || chain_c2 || (s2_same1 && go);
   end
 
   always_ff @(posedge clk) begin
@@ -380,17 +387,16 @@
     s3_txn          <= s2_txn;
     s3_line         <= s2_line;
     s3_user         <= s2_user;
-    s3_target       <= s2_same2 ? last_hot : s2_target;
+    s3_target       <= chain_c2 ? last_hot : s2_target;
     s3_hit          <= hit_c2;
     s3_same1        <= s2_same1;
-    s3_retry        <= s2_retry || victim_c2 || (s2_same2 && last_retry) ||
-                       (!hit_c2 && !table_hit && (&way_used) && full_c2);
+    s3_retry        <= s2_retry || victim_c2 || (!hit_c2 && !table_hit && (&way_used) && full_c2);
     s3_snoop        <= hit_c2 || table_hit;
     s3_way_valid    <= !hit_c2 && s2_read;
     s3_evict        <= !hit_c2 && s2_read && evict_c2;
     s3_victim_line  <= {victim_c2_tag, s2_line[SET_W-1:0]};
     s3_victim_owner <= victim_c2_owner;
-    if (s2_same2) begin
+    if (chain_c2) begin
       s3_dst <= last_src;
       s3_way <= last_way;
     end else if (s2_hit) begin
@@ -412,13 +418,14 @@
   logic               need_two;
   logic               room;
   logic               retry_c3;
-  logic               go;
   logic [IW-1:0]      new_idx;
   logic               way_c3;
   logic [AGENT_W-1:0] dst_c3;
+  logic               chain_c3;
 
   always_comb begin
-    target_c3  = s3_same1 ? last_hot : s3_target;
+    chain_c3   = s3_same1 && !last_retry;
+    target_c3  = chain_c3 ? last_hot : s3_target;
     target_idx = '0;
     for (int e = 0; e < DEPTH; e++) begin
       target_idx = target_idx | (IW'(e) & {IW{target_c3[e]}});
@@ -432,13 +439,13 @@
     end else begin
       room = (fid_a_valid || fid_b_valid) && (slot_a_valid || slot_b_valid);
     end
-    retry_c3 = s3_retry || (s3_same1 && last_retry) || !room;
+    retry_c3 = s3_retry || !room;
     go       = s3_valid && !retry_c3;
     new_idx  = slot_a_valid ? slot_a : slot_b;
     main_fid = fid_a_valid ? fid_a : fid_b;
     victim_fid = fid_b;
-    way_c3   = s3_same1 ? last_way : s3_way;
-    dst_c3   = s3_same1 ? last_src : s3_dst;
+    way_c3   = chain_c3 ? last_way : s3_way;
+    dst_c3   = chain_c3 ? last_src : s3_dst;
   end
 
   assign alloc_en     = go && !hit_c3;
