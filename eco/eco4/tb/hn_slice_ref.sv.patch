--- a/tb/hn_slice_ref.sv
+++ b/tb/hn_slice_ref.sv
@@ -15,9 +15,9 @@
   localparam int RETIRE_LAG   = 4;   // ACK on the port to a retirement slot, at one retirement a cycle
   localparam int RETIRE_SLACK = 4;
   // A pending owner write waits at most 16 cycles, then takes the bank within the few reads still in the pipeline
-  // and spends two slots on its read-modify-write; older writes to other sets of its bank go first.
+  // and spends two slots on its read-modify-write. Older writes to other sets of its bank go first, and while
+  // reads keep coming each of them can wait as long.
   localparam int OWNER_WRITE  = 24;
-  localparam int OWNER_SLOTS  = 2;
   localparam int MATCH_HOLD   = 7;   // a matching request in C1 to C3 keeps the entry
   localparam int HOLD_MARGIN  = 2;
 
@@ -97,7 +97,6 @@
     msg_t              msgs[$];
     longint            seen[$];
     bit                resolved;
-    bit                retried;
   endclass
 
   class set_c;
@@ -124,8 +123,6 @@
 
     request_c          pending[$];
     request_c          by_seq[int];
-    request_c          last_req[logic [LINE_W-1:0]];
-    request_c          recent[$];
     int                last_seq_on[3];
 
     // last eviction that chose freely between two free ways, while no RETRY has come since
@@ -190,8 +187,6 @@
       ack_at.delete();
       pending.delete();
       by_seq.delete();
-      last_req.delete();
-      recent.delete();
       waiting.delete();
       busy.delete();
       busy_left = 0;
@@ -203,7 +198,6 @@
     function void clear_table();
       sets.delete();
       owner_of.delete();
-      last_req.delete();
       rr_known = 0;
     endfunction
 
@@ -226,7 +220,6 @@
       r.line = line;
       r.acc = acc;
       r.resolved = 0;
-      r.retried = 0;
       pending.push_back(r);
       by_seq[user] = r;
       accepted++;
@@ -442,7 +435,7 @@
         if (entries[i] != e && !entries[i].evict && entries[i].line[1:0] == e.line[1:0] && entries[i].write_done > t)
           ahead++;
       end
-      e.write_done = t + OWNER_WRITE + OWNER_SLOTS * ahead;
+      e.write_done = t + OWNER_WRITE * (ahead + 1);
     endfunction
 
     function entry_c new_entry(logic [LINE_W-1:0] line, bit evict, longint t);
@@ -487,7 +480,6 @@
       int                need_ent_high;
       string             must_retry;
       string             may_retry;
-      request_c          prev;
       int                ev_hold;
       entry_c            e;
       forward_c          f;
@@ -539,19 +531,8 @@
       held[0] = 0;
       held[1] = 0;
 
-      prev = last_req.exists(r.line) ? last_req[r.line] : null;
-      if (prev != null) begin
-        if (r.acc - prev.acc <= 2 && prev.retried) must_retry = "the request for its line one or two cycles ahead was retried";
-      end
-
-      // a retried request one or two cycles ahead in the same set counts its way as held and its victim as under
-      // eviction, so this one may be retried where a later look would serve it
-      while (recent.size() != 0 && recent[0].acc < r.acc - 2) void'(recent.pop_front());
-      foreach (recent[i]) begin
-        if (recent[i].retried && set_of(recent[i].line) == set_of(r.line))
-          may_retry = "a request to its set one or two cycles ahead was retried";
-      end
-
+      // A retried request ahead counts for nothing. Its line, way and victim are judged as if it had never been
+      // sent, and every RETRY below needs a cause of its own.
       if (evict_entry.exists(r.line)) begin
         ev_hold = evict_entry[r.line].hold(t3);
         if (ev_hold == 2) must_retry = "its line is under eviction";
@@ -609,13 +590,10 @@
       if (evict_entry.exists(r.line)) begin
         if (evict_entry[r.line].last_match < t3) evict_entry[r.line].last_match = t3;
       end
-      last_req[r.line] = r;
-      recent.push_back(r);
 
       if (got_retry) begin
         // a request retried after its victim choice may still have moved the round robin
         rr_known = 0;
-        r.retried = 1;
         retries++;
         void'(check_fields(r, m_main, r.src, r.src, r.line, 0, "RETRY"));
         if (m_main.body.tag_fid != 0) fail($sformatf("%s: RETRY carries forward ID %0d", ctx, m_main.body.tag_fid));
