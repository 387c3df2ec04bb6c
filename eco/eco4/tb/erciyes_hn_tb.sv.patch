--- a/tb/erciyes_hn_tb.sv
+++ b/tb/erciyes_hn_tb.sv
@@ -194,17 +194,19 @@
   );
 
   // run state
-  string  test;
-  longint cycle;
-  int     errors;
-  string  first_error;
-  bit     fault_run;
-  longint rng_state;
+  string   test;
+  bit      test_list;
+  longint  cycle;
+  int      errors;
+  string   first_error;
+  bit      fault_run;
+  longint  rng_state;
+  realtime watchdog_end;
 
   function automatic void fail(input string text);
     errors++;
     if (errors == 1) begin
-      first_error = text;
+      first_error = test_list ? {test, ": ", text} : text;
     end
     if (errors <= 40) begin
       $display("ERROR [cycle %0d] %s: %s", cycle, test, text);
@@ -314,6 +316,25 @@
   longint rx_count [3];
   bit     peer_up [4];
 
+  // a receiver's side dropped for drop_left cycles under traffic, and what the block sent around it
+  int     drop_left [3];
+  bit     pin_last [3];
+  bit     valid_last [3];
+  bit     busy_at_fall [3];
+  longint fall_cycle [3];
+  bit     awaiting_credit [3];
+  longint credit_cycle [3];
+  bit     rx_take_late;
+  int     late_taken [3];
+
+  // port and link events that the memory test runs are timed against
+  longint mreq_taken_cycle;
+  bit     mreq_taken_first;
+  bit     mreq_ready_last;
+  bit     links_up_last;
+  longint links_down_cycle;
+  longint start_delay;
+
   // generator settings
   int     gen_mode;
   int     local_count;
@@ -361,6 +382,13 @@
   logic [95:0] inject_data;
 
   initial begin
+    errors = 0;
+    first_error = "";
+    start_values();
+  end
+
+  // the state of a run's first cycle, for the start and for every scenario after the first in a list
+  function automatic void start_values();
     rst_n = 1'b0;
     mreq_valid = 1'b0;
     mreq_data = '0;
@@ -385,8 +413,6 @@
     jtag_tdi = 1'b0;
     jtag_trst_n = 1'b0;
     cycle = 0;
-    errors = 0;
-    first_error = "";
     rng_state = 64'h9E3779B97F4A7C15;
     for (int a = 0; a < 128; a++) begin
       agent_open[a] = 0;
@@ -421,10 +447,28 @@
       rx_delay_min[c] = 1;
       rx_delay_max[c] = 1;
       rx_count[c] = 0;
+      rx_free[c].delete();
     end
     for (int c = 0; c < 4; c++) begin
       peer_up[c] = 1'b1;
     end
+    for (int c = 0; c < 3; c++) begin
+      drop_left[c] = 0;
+      pin_last[c] = 1'b1;
+      valid_last[c] = 1'b0;
+      busy_at_fall[c] = 1'b0;
+      fall_cycle[c] = 0;
+      awaiting_credit[c] = 1'b0;
+      credit_cycle[c] = -1;
+      late_taken[c] = 0;
+    end
+    rx_take_late = 1'b0;
+    mreq_taken_cycle = -1;
+    mreq_taken_first = 1'b0;
+    mreq_ready_last = 1'b0;
+    links_up_last = 1'b0;
+    links_down_cycle = -1;
+    start_delay = -1;
     gen_mode = GEN_OFF;
     local_count = 64;
     next_local = 0;
@@ -453,7 +497,9 @@
     marked_sent_cycle = 0;
     inject_cycle = -1;
     inject_data = '0;
-  end
+    clear_traffic();
+    held.delete();
+  endfunction
 
   // message building
   function automatic logic [95:0] make_request(input bit [3:0] op, input bit [6:0] src, input bit [11:0] txn,
@@ -488,8 +534,8 @@
     waiting.push_back(entry);
   endfunction
 
-  // a new ACQ of agent (0..63 local, 64..127 remote) for a line
-  function automatic void issue_acq(input int agent, input bit [33:0] line);
+  // a new ACQ of agent (0..63 local, 64..127 remote) for a line, offered now or after a delay
+  function automatic void issue_acq(input int agent, input bit [33:0] line, input int delay = 0);
     tacq_t acq;
     int    port;
     bit [6:0] src;
@@ -505,7 +551,15 @@
     agent_open[agent]++;
     port = agent >= 64 ? 1 : 0;
     src = agent >= 64 ? remote_id[agent - 64] : 7'(agent);
-    push_port(port, make_request(OP_ACQ, src, acq.txn, line, 8'(rnd()), acq.user), 1'b0);
+    if (delay > 0) begin
+      push_later(port, make_request(OP_ACQ, src, acq.txn, line, 8'(rnd()), acq.user), 1'b0, delay);
+    end else begin
+      push_port(port, make_request(OP_ACQ, src, acq.txn, line, 8'(rnd()), acq.user), 1'b0);
+    end
+  endfunction
+
+  function automatic string channel_name(input int c);
+    return c == MSNP ? "msnp" : (c == MRSP ? "mrsp" : "drsp");
   endfunction
 
   function automatic void resend_acq(input int key, input int delay);
@@ -756,6 +810,10 @@
     dut_up[MSNP] = msnp_up;
     dut_up[MRSP] = mrsp_up;
     dut_up[DRSP] = drsp_up;
+    if (links_up_last && !(msnp_up === 1'b1 && mrsp_up === 1'b1 && drsp_up === 1'b1 && dreq_up === 1'b1)) begin
+      links_down_cycle = cycle;
+    end
+    links_up_last = msnp_up === 1'b1 && mrsp_up === 1'b1 && drsp_up === 1'b1 && dreq_up === 1'b1;
     valid[MSNP] = msnp_valid;
     valid[MRSP] = mrsp_valid;
     valid[DRSP] = drsp_valid;
@@ -767,6 +825,7 @@
     for (int c = 0; c < 3; c++) begin
       bit link;
       bit pin;
+      bit late;
       pin = c == MSNP ? msnp_peer_up : (c == MRSP ? mrsp_peer_up : drsp_peer_up);
       link = dut_up[c] === 1'b1 && pin && peer_up[c];
       if (!link) begin
@@ -777,10 +836,35 @@
         rx_free[c].delete();
       end
       rx_link[c] = link;
-      if (link && valid[c] === 1'b1) begin
+
+      // once this side has fallen, the block may send in that cycle and the next, then only on a new credit
+      if (!pin && pin_last[c]) begin
+        fall_cycle[c] = cycle;
+        awaiting_credit[c] = 1'b1;
+        credit_cycle[c] = -1;
+        busy_at_fall[c] = valid_last[c];
+      end
+      pin_last[c] = pin;
+      valid_last[c] = valid[c] === 1'b1;
+      if (awaiting_credit[c] && credit_cycle[c] >= 0 && cycle >= credit_cycle[c] + 2) begin
+        awaiting_credit[c] = 1'b0;
+      end
+      late = awaiting_credit[c] && cycle - fall_cycle[c] < 2;
+      if (valid[c] === 1'b1 && awaiting_credit[c] && !late) begin
+        fail($sformatf("%s_valid in cycle P + %0d after %s_peer_up fell in cycle P, before a credit of the new link",
+                       channel_name(c), cycle - fall_cycle[c], channel_name(c)));
+      end
+
+      // a real receiver loses a message sent in those two cycles. Runs that drop links under traffic pass it on, so
+      // that every request is still answered exactly once.
+      if (valid[c] === 1'b1 && (link || (late && rx_take_late))) begin
         rx_count[c]++;
         receive(c, data[c]);
-        rx_free[c].push_back(cycle + rnd_range(rx_delay_min[c], rx_delay_max[c]));
+        if (link) begin
+          rx_free[c].push_back(cycle + rnd_range(rx_delay_min[c], rx_delay_max[c]));
+        end else begin
+          late_taken[c]++;
+        end
       end
       for (int i = 0; i < rx_free[c].size(); i++) begin
         if (rx_free[c][i] <= cycle) begin
@@ -792,20 +876,28 @@
     end
     begin
       bit grant [3];
+      bit pin_next [3];
       for (int c = 0; c < 3; c++) begin
+        pin_next[c] = peer_up[c] && drop_left[c] == 0;
+        if (drop_left[c] > 0) begin
+          drop_left[c]--;
+        end
         grant[c] = force_credit;
         if (rx_link[c] && !rx_withhold[c] && rx_owed[c] > 0 && !force_credit) begin
           rx_owed[c]--;
           grant[c] = 1'b1;
         end
+        if (grant[c] && pin_next[c] && dut_up[c] && awaiting_credit[c] && credit_cycle[c] < 0) begin
+          credit_cycle[c] = cycle;
+        end
       end
       msnp_crd <= grant[MSNP];
       mrsp_crd <= grant[MRSP];
       drsp_crd <= grant[DRSP];
+      msnp_peer_up <= pin_next[MSNP];
+      mrsp_peer_up <= pin_next[MRSP];
+      drsp_peer_up <= pin_next[DRSP];
     end
-    msnp_peer_up <= peer_up[MSNP];
-    mrsp_peer_up <= peer_up[MRSP];
-    drsp_peer_up <= peer_up[DRSP];
     dreq_peer_up <= peer_up[3];
 
     if (running) begin
@@ -813,7 +905,10 @@
       if (mreq_valid && mreq_ready === 1'b1) begin
         mreq_busy = 1'b0;
         mreq_count++;
+        mreq_taken_cycle = cycle;
+        mreq_taken_first = !mreq_ready_last;
       end
+      mreq_ready_last = mreq_ready === 1'b1;
 
       // die-to-die credits
       dreq_link = dreq_up === 1'b1 && dreq_peer_up && peer_up[3];
@@ -2456,20 +2551,398 @@
     check_counters(1'b1);
   endtask
 
-  // watchdog
+  // the memory test's start step, with an ACQ timed so that mreq takes it offset cycles before the links fall. A
+  // negative offset sends no ACQ and measures the delay from the last shift to the fall instead.
+  task automatic mbist_start(input int offset, input int agent, input bit [33:0] line, output longint fall);
+    bit     tdo;
+    longint mark;
+    longint exit_cycle;
+    longint limit;
+    mark = cycle;
+    tap_move(1'b1);
+    tap_move(1'b0);
+    tap_move(1'b0);
+    tap_step(1'b1, 1'b1, tdo);
+    exit_cycle = cycle;
+    if (offset >= 0) begin
+      if (start_delay - offset - 1 < 1) begin
+        fail($sformatf("the links fall %0d cycles after the start shift, too soon to time an ACQ %0d cycles ahead",
+                       start_delay, offset));
+      end else begin
+        issue_acq(agent, line, int'(start_delay) - offset - 1);
+      end
+    end
+    tap_move(1'b1);
+    tap_move(1'b0);
+    limit = cycle + 400;
+    while (links_down_cycle <= mark && cycle < limit) begin
+      @(posedge clk);
+    end
+    fall = links_down_cycle;
+    if (links_down_cycle <= mark) begin
+      fail("the links did not fall after the memory test's start step");
+    end else if (offset < 0) begin
+      start_delay = fall - exit_cycle;
+    end
+  endtask
+
+  // one memory test on the idle block, after which three ACQs for slice 2 must be answered: one taken just before
+  // the links fall, one held at the closed port and taken in the first cycle it opens, and one sent once the block is
+  // up again
+  task automatic mbist_round(input int offset, input int round);
+    longint    fall;
+    longint    mark;
+    longint    limit;
+    bit [33:0] timed_line;
+    bit [33:0] held_line;
+    bit [33:0] later_line;
+    timed_line = make_line(2, 600 + round, 0);
+    held_line = make_line(2, 640 + round, 0);
+    later_line = make_line(2, 680 + round, 0);
+    mbist_start(offset, 10, timed_line, fall);
+    wait_cycles(4);
+    if (offset >= 0 && fall - mreq_taken_cycle != offset) begin
+      fail($sformatf("the timed ACQ was taken %0d cycles before the links fell, not %0d", fall - mreq_taken_cycle,
+                     offset));
+    end
+    u_ref.tables_cleared(1'b1);
+    mark = mreq_count;
+    issue_acq(11, held_line);
+    wait_links(5000);
+    limit = cycle + 100;
+    while (mreq_count == mark && cycle < limit) begin
+      @(posedge clk);
+    end
+    if (mreq_count == mark) begin
+      fail("mreq did not take the ACQ held at its closed port after the memory test");
+    end else if (!mreq_taken_first) begin
+      fail("mreq took the held ACQ after the first cycle in which it opened");
+    end
+
+    limit = cycle + 600;
+    while ((agent_open[10] != 0 || agent_open[11] != 0) && cycle < limit) begin
+      @(posedge clk);
+    end
+    if (agent_open[10] != 0) begin
+      fail($sformatf("the ACQ taken %0d cycles before the links fell for the memory test was never answered",
+                     offset));
+    end
+    if (agent_open[11] != 0) begin
+      fail($sformatf("the ACQ taken in the first cycle in which mreq opened after memory test %0d was never answered",
+                     round));
+    end
+    issue_acq(12, later_line);
+    limit = cycle + 400;
+    while (agent_open[12] != 0 && cycle < limit) begin
+      @(posedge clk);
+    end
+    if (agent_open[12] != 0) begin
+      fail($sformatf("an ACQ for slice 2 sent after memory test %0d was never answered", round));
+    end
+    wait_quiet(3000);
+  endtask
+
+  task automatic run_mbist_acq();
+    bit [3:0] captured;
+    setup(16);
+    ack_first = 1'b1;
+    tap_reset_pin();
+    tap_ir(4'b1000, captured);
+    mbist_round(-1, 0);
+    print_figure("mbist_start_to_fall_cycles", start_delay);
+    // the latest request first, so that the later tests also run behind a slice that it may have stopped
+    for (int offset = 4; offset >= 0; offset--) begin
+      mbist_round(offset, 5 - offset);
+    end
+    check_counters(1'b1);
+  endtask
+
+  // messages for one channel pile up while its receiver withholds credits. The receiver then grants again and drops
+  // its side for the given number of cycles while the messages stream out.
+  task automatic peer_drop(input int c, input int length, input int base);
+    longint before_rx;
+    int     late_before;
+    int     count;
+    count = 40;
+    if (c == MSNP) begin
+      // owners first, so that the requests below are forwarded to them on msnp
+      for (int i = 0; i < count; i++) begin
+        issue_acq(i, storm_line(base + i));
+      end
+      wait_quiet(3000);
+    end
+    before_rx = rx_count[c];
+    late_before = late_taken[c];
+    rx_withhold[c] = 1'b1;
+    for (int i = 0; i < count; i++) begin
+      case (c)
+        MSNP: issue_acq(20 + i, storm_line(base + i));
+        MRSP: issue_acq(i, storm_line(base + i));
+        default: issue_acq(64 + i % 16, storm_line(base + i));
+      endcase
+    end
+    wait_cycles(200);
+    rx_withhold[c] = 1'b0;
+    wait_cycles(10);
+    drop_left[c] = length;
+    wait_cycles(length + 2);
+    if (!busy_at_fall[c]) begin
+      fail($sformatf("%s sent nothing in the cycle before its peer's side fell", channel_name(c)));
+    end
+    wait_quiet(4000);
+    $display("peer_drop: %s low for %0d cycles, %0d messages sent in the two cycles the block may send after the fall",
+             channel_name(c), length, late_taken[c] - late_before);
+    if (rx_count[c] - before_rx != count) begin
+      fail($sformatf("%s delivered %0d messages for %0d requests around a drop of %0d cycles", channel_name(c),
+                     rx_count[c] - before_rx, count, length));
+    end
+  endtask
+
+  task automatic run_peer_drop();
+    int base;
+    setup(16);
+    ack_first = 1'b1;
+    rx_take_late = 1'b1;
+    base = 1000;
+    for (int c = DRSP; c >= MSNP; c--) begin
+      for (int length = 2; length <= 4; length++) begin
+        peer_drop(c, length, base);
+        base += 40;
+      end
+    end
+    check_counters(1'b1);
+  endtask
+
+  // rst_n low for length clk cycles from the offset-th clk edge on. The port's inputs here change a little after the
+  // edges, like a flop's output, so that every simulator samples them at the next edge.
+  task automatic pulse_reset(input int offset, input int length);
+    repeat (offset + 1) @(posedge clk);
+    #0.1;
+    rst_n = 1'b0;
+    repeat (length) @(posedge clk);
+    #0.1;
+    rst_n = 1'b1;
+  endtask
+
+  // the host writes MEM_AGENT with PORT_EN clear. At the reg_clk edge where it sees reg_ack, it lowers reg_req and
+  // puts the words of a CTRL write on the port without requesting it, or keeps the MEM_AGENT words with keep set.
+  // rst_n falls offset clk cycles later for the given number of cycles.
+  task automatic reset_after_write(input bit keep, input int offset, input int length);
+    bit [31:0] value;
+    int        waited;
+    @(posedge reg_clk);
+    #0.1;
+    reg_req = 1'b1;
+    reg_we = 1'b1;
+    reg_addr = 16'h0008;
+    reg_wdata = 32'd5;
+    waited = 0;
+    do begin
+      @(posedge reg_clk);
+      waited++;
+    end while (reg_ack !== 1'b1 && waited < 100);
+    if (waited >= 100) begin
+      fail("the MEM_AGENT write was never acknowledged");
+    end
+    #0.1;
+    reg_req = 1'b0;
+    if (!keep) begin
+      reg_we = 1'b1;
+      reg_addr = 16'h0004;
+      reg_wdata = 32'd1;
+    end
+    pulse_reset(offset, length);
+    waited = 0;
+    while (reg_ack !== 1'b0 && waited < 100) begin
+      @(posedge reg_clk);
+      waited++;
+    end
+    if (reg_ack !== 1'b0) begin
+      fail("reg_ack stays high after the core reset");
+    end
+    wait_links(3000);
+
+    if (!keep) begin
+      reg_read(16'h0004, value);
+      if (value != 32'd0) begin
+        fail($sformatf("CTRL reads %0d after a core reset of %0d cycles %0d cycles after the MEM_AGENT write",
+                       value, length, offset));
+      end
+    end
+    reg_read(16'h0008, value);
+    if (value != 32'd0) begin
+      fail($sformatf("MEM_AGENT reads %0d after a core reset of %0d cycles %0d cycles after its write%s", value,
+                     length, offset, keep ? ", with its words kept on the port" : ""));
+    end
+  endtask
+
+  // a MEM_AGENT write requested offset clk cycles before rst_n falls, and not yet acknowledged, completes after the
+  // reset
+  task automatic reset_during_write(input int offset, input int length, input bit [6:0] agent);
+    bit [31:0] value;
+    int        waited;
+    @(posedge reg_clk);
+    #0.1;
+    reg_req = 1'b1;
+    reg_we = 1'b1;
+    reg_addr = 16'h0008;
+    reg_wdata = {25'd0, agent};
+    pulse_reset(offset, length);
+    if (reg_ack === 1'b1) begin
+      fail($sformatf("the MEM_AGENT write was acknowledged by the end of the core reset %0d cycles after its request",
+                     offset));
+    end
+    waited = 0;
+    while (reg_ack !== 1'b1 && waited < 400) begin
+      @(posedge reg_clk);
+      waited++;
+    end
+    if (waited >= 400) begin
+      fail($sformatf("a MEM_AGENT write requested %0d cycles before a core reset of %0d cycles was never acknowledged",
+                     offset, length));
+    end
+    #0.1;
+    reg_req = 1'b0;
+    waited = 0;
+    do begin
+      @(posedge reg_clk);
+      waited++;
+    end while (reg_ack !== 1'b0 && waited < 100);
+    if (reg_ack !== 1'b0) begin
+      fail("reg_ack of the MEM_AGENT write never falls after the core reset");
+    end
+    wait_links(3000);
+    reg_read(16'h0008, value);
+    if (value != {25'd0, agent}) begin
+      fail($sformatf("MEM_AGENT reads %0d after a core reset of %0d cycles %0d cycles into its write, expected %0d",
+                     value, length, offset, agent));
+    end
+  endtask
+
+  task automatic run_reset_write();
+    wait_links(3000);
+    for (int offset = 0; offset <= 27; offset++) begin
+      reset_after_write(1'b0, offset, 2 + offset % 3);
+    end
+    for (int offset = 0; offset <= 15; offset++) begin
+      reset_after_write(1'b1, offset, 2 + (offset + 1) % 3);
+    end
+    reset_during_write(0, 4, 7'h2A);
+    for (int offset = 8; offset <= 15; offset++) begin
+      reset_during_write(offset, 4 - offset % 3, 7'(offset + 32));
+    end
+    wait_cycles(200);
+  endtask
+
+  // reference model back to time zero, errors kept
+  function automatic void restart_model();
+    u_ref.cycle = 0;
+    u_ref.clear_registers();
+    u_ref.clear_protocol();
+    u_ref.ctrl_write_open = 1'b0;
+    u_ref.dreq_credits = 0;
+    u_ref.seq_count[0] = 0;
+    u_ref.seq_count[1] = 0;
+    u_ref.last_event = 0;
+    u_ref.rst_low_cycles = 0;
+    u_ref.since_release = 0;
+    for (int c = 0; c < 3; c++) begin
+      u_ref.peer_low[c] = 0;
+      u_ref.sender_credits[c] = 0;
+    end
+    u_ref.up_after_reset = -1;
+    u_ref.armed = 1'b0;
+    u_ref.reg_armed = 1'b0;
+    u_ref.access_open = 1'b0;
+    u_ref.access_acked = 1'b0;
+    u_ref.access_in_reset = 1'b0;
+    u_ref.ack_low_wait = 0;
+    u_ref.grants_seen = 0;
+    u_ref.forwards_seen = 0;
+    u_ref.retries_seen = 0;
+    u_ref.invs_seen = 0;
+    u_ref.acks_seen = 0;
+  endfunction
+
+  // resets released in the order of a run's start
+  task automatic release_resets();
+    wait_cycles(20);
+    @(negedge jtag_tck);
+    jtag_trst_n <= 1'b1;
+    @(posedge reg_clk);
+    reg_rst_n <= 1'b1;
+    release_pending = 1'b1;
+    wait_cycles(2);
+  endtask
+
+  // every clock repeats its start phase each 20 ns, on a clk falling edge
+  function automatic bit start_phase();
+    return longint'($realtime * 1000.0) % 64'd20000 == 0;
+  endfunction
+
+  // a scenario after the first in a list: every reset asserted, then on a 20 ns mark the testbench and the model go
+  // back to their time-zero state and the resets are released as at the start, so that cycle numbers, seeds and
+  // clock phases are those of the scenario run alone
+  task automatic restart_block();
+    int waited;
+    core_reset_begin();
+    reg_rst_n <= 1'b0;
+    jtag_trst_n <= 1'b0;
+    wait_cycles(16);
+    waited = 0;
+    do begin
+      @(negedge clk);
+      waited++;
+    end while (!start_phase() && waited < 4096);
+    if (!start_phase()) begin
+      $display("note: the next test starts off the clock phases of a run alone");
+    end
+    start_values();
+    restart_model();
+    watchdog_end = $realtime + 200us;
+    fork
+      align_tck();
+    join_none
+    release_resets();
+  endtask
+
+  // the TAP reset in the resets scenario stops jtag_tck across one of its edges, and a simulator may wake the clock
+  // process or the testbench first at that edge, which can leave the clock inverted. One edge is skipped here while
+  // the TAP is still held in reset, to bring it back.
+  task automatic align_tck();
+    #1;
+    if (jtag_tck !== 1'b1) begin
+      tck_run = 1'b0;
+      #4;
+      tck_run = 1'b1;
+    end
+  endtask
+
+  // watchdog, restarted with every scenario
   initial begin
-    #(200us);
+    watchdog_end = 200us;
+    while ($realtime < watchdog_end) begin
+      #(watchdog_end - $realtime);
+    end
     fail("watchdog: the run did not finish");
     finish_run();
   end
 
-  task automatic finish_run();
+  task automatic check_run();
     int model_errors;
     model_errors = u_ref.final_check(rst_n === 1'b1 && dreq_up === 1'b1);
     $display("summary: %0d GRANT, %0d forwards, %0d RETRY, %0d SNP_INV, %0d ACK; received %0d/%0d/%0d; sent %0d/%0d",
              u_ref.grants_seen, u_ref.forwards_seen, u_ref.retries_seen, u_ref.invs_seen, u_ref.acks_seen,
              rx_count[MSNP], rx_count[MRSP], rx_count[DRSP], mreq_count, dreq_count);
     print_figure("cycles", cycle);
+  endtask
+
+  task automatic finish_run();
+    check_run();
+    verdict();
+  endtask
+
+  task automatic verdict();
     if (errors == 0 && u_ref.errors == 0) begin
       $display("BENCH PASS");
     end else if (errors != 0) begin
@@ -2480,20 +2953,8 @@
     $finish;
   endtask
 
-  // sequence of a run
-  initial begin
-    if (!$value$plusargs("test=%s", test)) begin
-      test = "storm";
-    end
-    fault_run = $test$plusargs("fault_fakeregfile_128x64");
-    wait_cycles(20);
-    @(negedge jtag_tck);
-    jtag_trst_n <= 1'b1;
-    @(posedge reg_clk);
-    reg_rst_n <= 1'b1;
-    release_pending = 1'b1;
-    wait_cycles(2);
-    case (test)
+  task automatic run_test(input string name);
+    case (name)
       "storm": run_storm(1'b0);
       "onestorm": run_storm(1'b1);
       "drsp_hold": run_drsp_hold();
@@ -2514,9 +2975,50 @@
       "fill": run_fill();
       "random": run_random();
       "parity_count": run_parity_count();
-      default: fail($sformatf("unknown test %s", test));
+      "mbist_acq": run_mbist_acq();
+      "peer_drop": run_peer_drop();
+      "reset_write": run_reset_write();
+      default: fail($sformatf("unknown test %s", name));
     endcase
-    finish_run();
+  endtask
+
+  // sequence of a run: one test, or a comma-separated list run one after another
+  initial begin
+    string names [$];
+    int    from;
+    int    errors_before;
+    int    model_before;
+    if (!$value$plusargs("test=%s", test)) begin
+      test = "storm";
+    end
+    from = 0;
+    for (int i = 0; i <= test.len(); i++) begin
+      if (i == test.len() || test[i] == ",") begin
+        names.push_back(test.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+    test_list = names.size() > 1;
+    fault_run = $test$plusargs("fault_fakeregfile_128x64");
+    release_resets();
+
+    for (int n = 0; n < names.size(); n++) begin
+      if (n > 0) begin
+        restart_block();
+      end
+      test = names[n];
+      errors_before = errors;
+      model_before = u_ref.errors;
+      run_test(test);
+      check_run();
+      if (test_list && errors == errors_before && u_ref.errors == model_before) begin
+        $display("test %s passed", test);
+      end else if (test_list) begin
+        $display("test %s failed with %0d testbench and %0d model errors", test, errors - errors_before,
+                 u_ref.errors - model_before);
+      end
+    end
+    verdict();
   end
 
 endmodule
