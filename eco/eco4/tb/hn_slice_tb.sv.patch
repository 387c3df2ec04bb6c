--- a/tb/hn_slice_tb.sv
+++ b/tb/hn_slice_tb.sv
@@ -86,6 +86,13 @@
 
   slice_model  model;
   string       test;
+  string       runs[$];
+  int          run_index;
+  longint      run_start;
+  int          total_errors;
+  string       clock_rng_state;
+  string       start_rng_state;
+  bit          restore_clock_rng;
   real         period_ns;
   int          seed;
   bit          bank_fault;
@@ -94,6 +101,7 @@
   int          errors;
 
   acq_t        acq_q[$];
+  acq_t        resend_q[$];
   acq_t        acq_rec[int];
   int          next_seq;
   int          next_logical;
@@ -112,6 +120,10 @@
   bit          no_retry;
   bit          ready_must_hold;
   bit          offer_paused;
+  bit          resend_aside;
+  bit          ack_lanes;
+  int          forward_gap_limit;
+  int          ready_idle_limit;
 
   // observed
   logic [2:0]  ready_prev;
@@ -142,6 +154,12 @@
   bit          busy_prev;
   longint      last_ack;
   int          release_worst;
+  longint      last_forward_at;
+  int          ready_idle_run;
+  int          offer_side;
+  int          ack_pick;
+  bit          ack_yielded;
+  int          next_tag;
 
   // clock
   initial begin
@@ -160,6 +178,14 @@
     end
   endfunction
 
+  function automatic void abandon(string what);
+    fail(what);
+    model.report_open(cyc);
+    $display("BENCH FAIL run %s stopped at cycle %0d, %0d RETRY seen, %0d requests not yet taken", test, cyc, retries_seen,
+             acq_q.size() + resend_q.size());
+    $finish;
+  endfunction
+
   // line of a set and a tag that hashes to this slice
   function automatic logic [LINE_W-1:0] line_of(int set, int tag);
     logic [LINE_W-1:0] line;
@@ -275,12 +301,14 @@
   endfunction
 
   function automatic bit quiet();
-    return acq_q.size() == 0 && model.idle() && ack_sched.size() == 0 && held_q.size() == 0 && !req_valid;
+    return acq_q.size() == 0 && resend_q.size() == 0 && model.idle() && ack_sched.size() == 0 && held_q.size() == 0 &&
+           !req_valid;
   endfunction
 
   function automatic void model_reset();
     model.reset();
     acq_q.delete();
+    resend_q.delete();
     ack_sched.delete();
     held_q.delete();
     fwd_seen_at.delete();
@@ -307,6 +335,14 @@
     bit         lost;
     c = cyc;
     ready_now = fwd_ready;
+
+    // random state
+    if (c == 0) clock_rng_state = process::self().get_randstate();
+    if (restore_clock_rng && c == reset_at) begin
+      process::self().set_randstate(clock_rng_state);
+      restore_clock_rng = 0;
+    end
+
     in_reset = !rst_n;
     lost = (c >= reset_at && c < reset_at + 3) || in_reset;
 
@@ -408,7 +444,10 @@
           if (m.body.opcode == OP_GRANT) grants_seen++;
           if (m.body.opcode == OP_SNP_FWD) snoops_seen++;
           if (m.body.opcode == OP_SNP_INV) invals_seen++;
-          if (m.body.opcode != OP_SNP_INV) forwards_seen++;
+          if (m.body.opcode != OP_SNP_INV) begin
+            forwards_seen++;
+            last_forward_at = c;
+          end
           if (fwd_seen_at.exists(key)) begin
             fail($sformatf("second forward for request %0d", m.body.user));
           end else begin
@@ -437,11 +476,15 @@
             a = acq_rec[int'(m.body.user)];
             a.attempt++;
             if (a.attempt > worst_attempt) worst_attempt = a.attempt;
-            a.seq = next_seq;
             a.not_before = c + $urandom_range(resend_max_delay, 1);
-            next_seq++;
-            acq_q.push_back(a);
-            acq_rec[a.seq] = a;
+            if (resend_aside) begin
+              resend_q.push_back(a);
+            end else begin
+              a.seq = next_seq;
+              next_seq++;
+              acq_q.push_back(a);
+              acq_rec[a.seq] = a;
+            end
           end
         end
         default: ;
@@ -461,18 +504,61 @@
       $finish;
     end
 
+    // progress
+    if (forward_gap_limit > 0 && c - last_forward_at > forward_gap_limit &&
+        (!model.idle() || (acq_q.size() != 0 && acq_q[0].not_before <= c)))
+      abandon($sformatf("no GRANT or SNP_FWD for %0d cycles with requests open", c - last_forward_at));
+    if (ready_idle_limit > 0 && rst_n && !req_ready && cfg_port_en && bist_state != 1 && c >= release_at + SWEEP &&
+        outstanding == 0 && held_q.size() == 0)
+      ready_idle_run++;
+    else
+      ready_idle_run = 0;
+    if (ready_idle_limit > 0 && ready_idle_run > ready_idle_limit)
+      abandon($sformatf("req_ready low for %0d cycles with no forward outstanding", ready_idle_run));
+
     // next cycle
     cyc = c + 1;
+    // With resend_aside set, a resent request joins the port queue only once it is due, so that an agent waiting
+    // to resend holds up no other agent.
+    begin
+      int i;
+      i = 0;
+      while (i < resend_q.size()) begin
+        if (resend_q[i].not_before <= cyc) begin
+          acq_t a;
+          a = resend_q[i];
+          a.seq = next_seq;
+          next_seq++;
+          acq_q.push_back(a);
+          acq_rec[a.seq] = a;
+          resend_q.delete(i);
+        end else begin
+          i++;
+        end
+      end
+    end
+    offer_side = -1;
     if (acq_q.size() != 0 && acq_q[0].not_before <= cyc && !offer_paused) begin
       req_valid <= 1'b1;
       req_data <= acq_body(acq_q[0]);
+      offer_side = acq_q[0].src >= 64;
     end else begin
       req_valid <= 1'b0;
       req_data <= REQ_W'({$urandom, $urandom, $urandom});
     end
-    if (ack_sched.size() != 0 && ack_sched[0].due <= cyc) begin
+    // With ack_lanes set, an agent's ACK shares its side's lane (mreq or dreq) with the requests of that side. It
+    // gives way to an offered request of its side, but never in two cycles running.
+    ack_pick = -1;
+    foreach (ack_sched[i]) begin
+      if (ack_pick < 0 && ack_sched[i].due <= cyc &&
+          !(ack_lanes && !ack_yielded && int'(ack_sched[i].dst >= 64) == offer_side))
+        ack_pick = i;
+    end
+    ack_yielded = ack_pick < 0 && ack_sched.size() != 0 && ack_sched[0].due <= cyc;
+    if (ack_pick >= 0) begin
       ack_t k;
-      k = ack_sched.pop_front();
+      k = ack_sched[ack_pick];
+      ack_sched.delete(ack_pick);
       ack_valid <= 1'b1;
       ack_data <= ack_body(k.fid, k.tag_slice);
       if (k.key >= 0) begin
@@ -567,10 +653,16 @@
     drain(100);
     model.report_open(cyc);
     $display("run %s: %0d cycles, %0d accepted, %0d GRANT, %0d SNP_FWD, %0d SNP_INV, %0d RETRY (%0d required, %0d tolerated), %0d dropped ACKs",
-             test, cyc, model.accepted, model.grants, model.snoops, model.invals, model.retries,
+             test, cyc - run_start, model.accepted, model.grants, model.snoops, model.invals, model.retries,
              model.retries_required, model.retries_tolerated, drops_sent);
-    if (errors == 0 && model.errors == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL %0d errors", errors + model.errors);
+    total_errors += errors + model.errors;
+    if (runs.size() > 1) begin
+      if (errors + model.errors == 0) $display("run %s: passed", test);
+      else $display("run %s: %0d errors", test, errors + model.errors);
+    end
+    if (run_index < runs.size() - 1) return;
+    if (total_errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL %0d errors", total_errors);
     $finish;
   endtask
 
@@ -1022,7 +1114,7 @@
       end
     end
 
-    // case 2: R1 is retried for want of a forward ID, R2 one or two cycles behind must be retried too
+    // case 2: R1 is retried for want of a forward ID, R2 one or two cycles behind is judged on its own
     for (int gap = 1; gap <= 2; gap++) begin
       for (int d = -8; d <= 2; d++) begin
         int h0;
@@ -1286,24 +1378,185 @@
     finish_run();
   endtask
 
-  initial begin
-    rst_n = 1'b0;
-    req_valid = 1'b0;
-    req_data = '0;
-    ack_valid = 1'b0;
-    ack_data = '0;
-    fwd_ready = 3'b111;
-    cfg_slice_id = SLICE_W'(SLICE_ID);
-    cfg_mem_agent = AGENT_W'(MEM_AGENT);
-    cfg_port_en = 1'b0;
-    bist_start = 1'b0;
-    test_mode = 1'b0;
-    scan_en = 1'b0;
-    scan_in = 4'b0000;
-    cyc = 0;
+  task automatic wait_quiet(int bound, string what);
+    longint limit;
+    limit = cyc + bound;
+    while (!quiet()) begin
+      if (cyc > limit) abandon($sformatf("%s: requests still open %0d cycles on", what, bound));
+      @(negedge clk);
+    end
+  endtask
+
+  // new lines at 0.25 ACQ a cycle from each of a local and a remote agent
+  task automatic fresh_lines(int cycles, int first_bank, int banks);
+    for (int t = 0; t < cycles; t++) begin
+      for (int port = 0; port < 2; port++) begin
+        if ($urandom_range(3) == 0) begin
+          int set;
+          set = 4 * $urandom_range(255) + first_bank + $urandom_range(banks - 1);
+          void'(send_at(port ? remote_agent(next_tag) : local_agent(next_tag), line_of(set, next_tag), cyc));
+          next_tag++;
+        end
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic run_evictwait();
+    logic [LINE_W-1:0] lines[2];
+    logic [LINE_W-1:0] x;
+    int                owners[2];
+    int                z;
+    int                fw0;
+    longint            ack_at;
+    ack_delay_min = 16;
+    ack_delay_max = 16;
+    resend = 1;
+    resend_max_delay = 1;
+
+    // full set, then a miss that evicts one of its lines
+    owners = '{local_agent(20), remote_agent(20)};
+    for (int w = 0; w < 2; w++) begin
+      lines[w] = line_of(37, 1 + w);
+      void'(send(owners[w], lines[w]));
+    end
+    drain(40);
+    ack_hold = 1;
+    z = send(local_agent(21), line_of(37, 3));
+    while (acq_q.size() != 0 || !model.idle() || held_q.size() < 2) @(negedge clk);
+    ack_hold = 0;
+    void'(release_key(longint'(z) * 2, cyc + 16));
+    x = held_q[0].dst == owners[0] ? lines[0] : lines[1];
+
+    // the victim's owner holds its ACK while ten local and ten remote agents ask for the victim, each again in
+    // the cycle after its RETRY
+    for (int i = 0; i < 10; i++) begin
+      void'(send(local_agent(i), x));
+      void'(send(remote_agent(i), x));
+    end
+    wait_cycles(300);
+    fw0 = forwards_seen;
+    ack_at = cyc + 1;
+    void'(release_key(longint'(z) * 2 + 1, ack_at));
+    while (forwards_seen == fw0) begin
+      if (cyc > ack_at + 100)
+        abandon($sformatf("line %h not served 100 cycles after the ACK of its SNP_INV", x));
+      @(negedge clk);
+    end
+    $display("run evictwait: line %h served %0d cycles after the ACK of its SNP_INV", x, last_forward_at - ack_at);
+    wait_quiet(2000, $sformatf("twenty agents asking for line %h", x));
+    finish_run();
+  endtask
+
+  task automatic run_hotretry();
+    logic [LINE_W-1:0] line;
+    ack_delay_min = 16;
+    ack_delay_max = 16;
+    resend = 1;
+    resend_max_delay = 1;
+    resend_aside = 1;
+    ack_lanes = 1;
+    forward_gap_limit = 200;
+    last_forward_at = cyc;
+
+    // a new agent every cycle, local or remote, all for one line
+    line = line_of(91, 7);
+    for (int i = 0; i < 3000; i++) begin
+      void'(send_at($urandom_range(1) ? remote_agent(i) : local_agent(i), line, cyc));
+      @(negedge clk);
+    end
+    wait_quiet(3000, $sformatf("hot line %h", line));
+    finish_run();
+  endtask
+
+  task automatic run_bankfull();
+    ack_delay_min = 16;
+    ack_delay_max = 16;
+    resend = 1;
+    resend_max_delay = 20;
+    resend_aside = 1;
+
+    // two lines in every set of owner bank 2
+    for (int row = 0; row < 256; row++) begin
+      for (int w = 0; w < 2; w++) begin
+        void'(send_at(agent(2 * row + w), line_of(4 * row + 2, 1 + w), cyc + 6 * row + 3 * w));
+      end
+    end
+    drain(40);
+
+    ready_idle_limit = 100;
+    fresh_lines(2000, 2, 1);
+    wait_quiet(20000, "new lines of a full owner bank");
+    finish_run();
+  endtask
+
+  task automatic crowd(int set);
+    for (int i = 0; i < 10; i++) begin
+      void'(send(local_agent(i), line_of(set, next_tag)));
+      void'(send(remote_agent(i), line_of(set, next_tag + 1)));
+      next_tag += 2;
+    end
+  endtask
+
+  task automatic run_setcrowd();
+    int held;
+    ack_delay_min = 4;
+    ack_delay_max = 4;
+    resend = 1;
+    resend_max_delay = 1;
+    ready_idle_limit = 100;
+
+    // twenty agents, each asking once for a line of its own in one set, first empty, then full
+    for (int round = 0; round < 8; round++) begin
+      crowd(200 + 65 * (round / 2));
+      wait_quiet(2000, $sformatf("twenty agents in set %0d", 200 + 65 * (round / 2)));
+      wait_cycles(20);
+    end
+
+    // The same with one way held by an owner that keeps its ACK for 200 cycles. The one write to the bank then
+    // waits out the reads of the retried agents, with no other write behind it.
+    for (int round = 0; round < 4; round++) begin
+      int set;
+      set = 520 + 65 * round;
+      ack_hold = 1;
+      held = send(local_agent(30 + round), line_of(set, next_tag));
+      next_tag++;
+      while (acq_q.size() != 0 || !model.idle()) @(negedge clk);
+      ack_hold = 0;
+      void'(release_key(longint'(held) * 2, cyc + 200));
+      crowd(set);
+      wait_quiet(2000, $sformatf("twenty agents in set %0d with one way held", set));
+      wait_cycles(20);
+    end
+    finish_run();
+  endtask
+
+  task automatic run_onebank();
+    longint start;
+    int     fw0;
+    ack_delay_min = 16;
+    ack_delay_max = 16;
+    resend = 1;
+    resend_max_delay = 20;
+    resend_aside = 1;
+    for (int pass = 0; pass < 2; pass++) begin
+      start = cyc;
+      fw0 = forwards_seen;
+      fresh_lines(2000, pass == 0 ? 0 : 1, pass == 0 ? 4 : 1);
+      if (pass == 0) $display("FIGURE fourbank_fwd_per_kcycle %0d", (forwards_seen - fw0) * 1000 / (cyc - start));
+      else $display("FIGURE onebank_fwd_per_kcycle %0d", (forwards_seen - fw0) * 1000 / (cyc - start));
+      wait_quiet(20000, pass == 0 ? "new lines in every owner bank" : "new lines of one owner bank");
+      drain(40);
+    end
+    finish_run();
+  endtask
+
+  // agent behaviour and counts that every run starts from
+  function automatic void clear_run();
     errors = 0;
     next_seq = 1;
     next_logical = 1;
+    acq_rec.delete();
     ack_delay_min = 16;
     ack_delay_max = 16;
     ack_hold = 0;
@@ -1313,14 +1566,10 @@
     no_retry = 0;
     ready_must_hold = 0;
     offer_paused = 0;
-    ready_prev = 3'b000;
-    reset_at = 0;
-    release_at = 64'sh3fff_ffff_ffff_ffff;
-    ready_at = -1;
-    port_closed_at = 0;
-    bist_state = 0;
-    bist_started = 0;
-    bist_finished = 0;
+    resend_aside = 0;
+    ack_lanes = 0;
+    forward_gap_limit = 0;
+    ready_idle_limit = 0;
     handshakes = 0;
     forwards_seen = 0;
     grants_seen = 0;
@@ -1337,20 +1586,69 @@
     inflight_peak = 0;
     worst_attempt = 0;
     busy_prev = 0;
-    last_ack = 0;
     release_worst = 0;
+    ready_idle_run = 0;
+    ack_yielded = 0;
+    next_tag = 100;
     ready_low_cycles = 0;
     channel_sent = '{0, 0, 0};
+  endfunction
+
+  initial begin
+    rst_n = 1'b0;
+    req_valid = 1'b0;
+    req_data = '0;
+    ack_valid = 1'b0;
+    ack_data = '0;
+    fwd_ready = 3'b111;
+    cfg_slice_id = SLICE_W'(SLICE_ID);
+    cfg_mem_agent = AGENT_W'(MEM_AGENT);
+    cfg_port_en = 1'b0;
+    bist_start = 1'b0;
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    scan_in = 4'b0000;
+    cyc = 0;
+    clear_run();
+    ready_prev = 3'b000;
+    reset_at = 0;
+    release_at = 64'sh3fff_ffff_ffff_ffff;
+    ready_at = -1;
+    port_closed_at = 0;
+    bist_state = 0;
+    bist_started = 0;
+    bist_finished = 0;
+    run_start = 0;
+    last_ack = 0;
+    last_forward_at = 0;
     watchdog = 60000;
     seed = 1;
     test = "storm";
     void'($value$plusargs("test=%s", test));
+
+    // a comma-separated list runs one scenario after another
+    begin
+      int first;
+      first = 0;
+      for (int i = 0; i <= test.len(); i++) begin
+        if (i == test.len() || test[i] == ",") begin
+          runs.push_back(test.substr(first, i - 1));
+          first = i + 1;
+        end
+      end
+    end
+    test = runs[0];
+    run_index = 0;
+    total_errors = 0;
+    restore_clock_rng = 0;
+
     void'($value$plusargs("seed=%d", seed));
     bank_fault = $test$plusargs("fault_fakeram_256x64");
     void'($urandom(seed));
     model = new(SLICE_ID, MEM_AGENT, hn_pkg::TRK_DEPTH);
     if ($value$plusargs("verbose=%d", seed)) model.verbose = 1;
     void'($value$plusargs("seed=%d", seed));
+    start_rng_state = process::self().get_randstate();
 
     // the first request waits from the first cycle after reset
     if (test == "reset") void'(send(agent(1), line_of(1, 1)));
@@ -1363,24 +1661,71 @@
     port_closed_at = 64'sh3fff_ffff_ffff_ffff;
     if (test != "reset") wait_ready();
 
-    case (test)
-      "latency": run_latency();
-      "storm": run_storm();
-      "hotline": run_hotline();
-      "exhaust": run_exhaust();
-      "ooo": run_ooo();
-      "c1c3": run_c1c3();
-      "sameset": run_sameset();
-      "reset": run_reset();
-      "credit": run_credit();
-      "bist": run_bist();
-      "random": run_random(12, 5);
-      "random_wide": run_random(200, 4);
-      default: begin
-        fail($sformatf("unknown run %s", test));
-        $finish;
+    for (run_index = 0; run_index < runs.size(); run_index++) begin
+      test = runs[run_index];
+
+      // Every later run starts as the first one did, from reset with the port closed and with the random state
+      // of each process as it was at time zero, so that it drives what it would drive alone. Verilator keeps one
+      // random state for all processes, which the clock process restores, so this process leaves it alone there.
+      if (run_index > 0) begin
+        clear_run();
+        model.clear_counts();
+        model.first_error = "";
+        cfg_port_en = 1'b0;
+        port_closed_at = cyc;
+        restore_clock_rng = 1;
+        if (test == "reset") begin
+          // the first request goes in after do_reset has emptied the queues and before the first reset edge
+          fork
+            do_reset(8);
+          join_none
+          wait (rst_n === 1'b0);
+          #(period_ns / 4.0);
+`ifndef VERILATOR
+          process::self().set_randstate(start_rng_state);
+`endif
+          void'(send(agent(1), line_of(1, 1)));
+          wait (rst_n === 1'b1);
+        end else begin
+          do_reset(8);
+        end
+        run_start = reset_at;
+        last_ack = reset_at;
+        last_forward_at = reset_at;
+        watchdog = reset_at + 60000;
+        @(negedge clk);
+        cfg_port_en = 1'b1;
+        port_closed_at = 64'sh3fff_ffff_ffff_ffff;
+        if (test != "reset") wait_ready();
+`ifndef VERILATOR
+        if (test != "reset") process::self().set_randstate(start_rng_state);
+`endif
       end
-    endcase
+
+      case (test)
+        "latency": run_latency();
+        "storm": run_storm();
+        "hotline": run_hotline();
+        "exhaust": run_exhaust();
+        "ooo": run_ooo();
+        "c1c3": run_c1c3();
+        "sameset": run_sameset();
+        "reset": run_reset();
+        "credit": run_credit();
+        "bist": run_bist();
+        "random": run_random(12, 5);
+        "random_wide": run_random(200, 4);
+        "evictwait": run_evictwait();
+        "hotretry": run_hotretry();
+        "bankfull": run_bankfull();
+        "setcrowd": run_setcrowd();
+        "onebank": run_onebank();
+        default: begin
+          fail($sformatf("unknown run %s", test));
+          $finish;
+        end
+      endcase
+    end
   end
 
 endmodule
