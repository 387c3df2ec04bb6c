--- a/tb/erciyes_hn_tb.sv
+++ b/tb/erciyes_hn_tb.sv
@@ -11,10 +11,14 @@
   localparam int MSNP = 0;
   localparam int MRSP = 1;
   localparam int DRSP = 2;
-  localparam logic [31:0] ID_VALUE = 32'h484E0001;
+  localparam logic [31:0] ID_VALUE = 32'h484E0002;
   localparam logic [31:0] IDCODE_VALUE = 32'h0484E001;
   localparam logic [6:0] MEM_AGENT = 7'h45;
 
+  // +fault_marked_fakeregfile_128x64 makes the die-to-die buffer model invert bit 0 of a word whose top byte holds
+  // the marker, so a dreq request with the marker in line bits 24:17 fails its parity check
+  localparam logic [7:0] PARITY_MARKER = 8'hA5;
+
   // traffic generators
   localparam int GEN_OFF    = 0;
   localparam int GEN_STORM  = 1;
@@ -279,6 +283,7 @@
     longint      due;
     int          port;
     bit          is_ack;
+    bit          marked;
   } pmsg_t;
   pmsg_t portq [2][$];
   pmsg_t waiting [$];
@@ -346,6 +351,15 @@
   bit    ack_hold;
   held_t held [$];
 
+  // requests that fail their parity check, and one sent at a chosen cycle
+  bit          marker_guard;
+  int          marked_queued;
+  int          parity_sent;
+  longint      parity_expect;
+  longint      marked_sent_cycle;
+  longint      inject_cycle;
+  logic [95:0] inject_data;
+
   initial begin
     rst_n = 1'b0;
     mreq_valid = 1'b0;
@@ -432,11 +446,22 @@
     inv_victim = '0;
     inv_seen_cycle = 0;
     ack_hold = 1'b0;
+    marker_guard = $test$plusargs("fault_marked_fakeregfile_128x64");
+    marked_queued = 0;
+    parity_sent = 0;
+    parity_expect = 0;
+    marked_sent_cycle = 0;
+    inject_cycle = -1;
+    inject_data = '0;
   end
 
   // message building
   function automatic logic [95:0] make_request(input bit [3:0] op, input bit [6:0] src, input bit [11:0] txn,
                                                input bit [33:0] line, input bit [7:0] tag, input bit [30:0] user);
+    // random ACK lines must not carry the marker while the buffer model corrupts marked words
+    if (marker_guard && line[24:17] == PARITY_MARKER) begin
+      line[17] = ~line[17];
+    end
     return {op, src, txn, line, tag, user};
   endfunction
 
@@ -446,6 +471,7 @@
     entry.due = cycle;
     entry.port = port;
     entry.is_ack = is_ack;
+    entry.marked = 1'b0;
     portq[port].push_back(entry);
     if (!is_ack) begin
       acq_queued[port]++;
@@ -458,6 +484,7 @@
     entry.due = cycle + delay;
     entry.port = port;
     entry.is_ack = is_ack;
+    entry.marked = 1'b0;
     waiting.push_back(entry);
   endfunction
 
@@ -826,7 +853,19 @@
       mreq_data <= mreq_busy ? mreq_cur.data : '0;
 
       if (!force_credit) begin
-        if (port_open && dreq_link && dreq_credits > 0 && portq[1].size() != 0) begin
+        if (inject_cycle == cycle) begin
+          inject_cycle = -1;
+          if (port_open && dreq_link && dreq_credits > 0) begin
+            dreq_credits--;
+            dreq_count++;
+            marked_sent_cycle = cycle;
+            dreq_valid <= 1'b1;
+            dreq_data <= inject_data;
+          end else begin
+            fail("no dreq credit for the timed parity request");
+            dreq_valid <= 1'b0;
+          end
+        end else if (port_open && dreq_link && dreq_credits > 0 && portq[1].size() != 0) begin
           int    index;
           pmsg_t entry;
           index = pick_index(1);
@@ -835,6 +874,10 @@
           if (!entry.is_ack) begin
             acq_queued[1]--;
           end
+          if (entry.marked) begin
+            marked_queued--;
+            marked_sent_cycle = cycle;
+          end
           dreq_credits--;
           dreq_count++;
           dreq_valid <= 1'b1;
@@ -2126,6 +2169,293 @@
     check_counters(1'b1);
   endtask
 
+  // a remote request whose line carries the marker in the top byte of the buffer's low word
+  function automatic logic [95:0] marked_request(input bit [3:0] op);
+    logic [95:0] data;
+    bit [30:0]   user;
+    bit [7:0]    tag;
+    user = {7'd125, 24'(parity_sent)};
+    tag = op == OP_ACK ? {2'(parity_sent), 6'd63} : 8'd0;
+    data = make_request(op, remote_id[parity_sent % remote_count], 12'(parity_sent), storm_line(700000 + parity_sent),
+                        tag, user);
+    data[63:56] = PARITY_MARKER;
+    u_ref.mark_parity(user);
+    parity_sent++;
+    return data;
+  endfunction
+
+  function automatic void push_marked(input bit [3:0] op);
+    push_port(1, marked_request(op), op == OP_ACK);
+    portq[1][portq[1].size() - 1].marked = 1'b1;
+    marked_queued++;
+    parity_expect++;
+  endfunction
+
+  // every marked request has left the port and has had time to pass the buffer's check stage
+  task automatic wait_marked();
+    int waited;
+    waited = 0;
+    while ((marked_queued != 0 || inject_cycle >= 0) && waited < 4000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= 4000) begin
+      fail("marked requests still wait at the dreq port");
+    end
+    while (cycle - marked_sent_cycle < 150) begin
+      @(posedge clk);
+    end
+  endtask
+
+  task automatic expect_parity(input string context_text);
+    bit [31:0] value;
+    reg_read(16'h0040, value);
+    if (value != 32'(parity_expect)) begin
+      fail($sformatf("PARITY_COUNT reads %0d %s, expected %0d", value, context_text, parity_expect));
+    end
+  endtask
+
+  // an access to PARITY_COUNT that starts on the second reg_clk edge after base, with a marked request sent on dreq
+  // offset cycles after base
+  task automatic timed_access(input bit we, input int offset, output bit [31:0] rdata);
+    longint base;
+    @(posedge reg_clk);
+    base = cycle;
+    inject_data = marked_request(OP_ACQ);
+    inject_cycle = base + offset;
+    parity_expect++;
+    @(posedge reg_clk);
+    reg_access(we, 16'h0040, 32'hFFFFFFFF, rdata);
+    wait_marked();
+  endtask
+
+  task automatic read_sees_event(input int offset, output bit seen);
+    bit [31:0] value;
+    timed_access(1'b0, offset, value);
+    seen = value == 32'(parity_expect);
+    if (!seen && value != 32'(parity_expect - 1)) begin
+      fail($sformatf("PARITY_COUNT reads %0d with the event sent at offset %0d, expected %0d or %0d", value, offset,
+                     parity_expect - 1, parity_expect));
+    end
+  endtask
+
+  task automatic core_reset_begin();
+    @(posedge clk);
+    rst_n <= 1'b0;
+    gen_mode = GEN_OFF;
+    clear_traffic();
+    marked_queued = 0;
+    inject_cycle = -1;
+    parity_expect = 0;
+  endtask
+
+  task automatic run_parity_count();
+    bit [31:0] value;
+    longint    mark;
+    int        seen;
+    int        meet;
+    bit        hit;
+    bit        read_done;
+    if (!marker_guard) begin
+      fail("parity_count needs +fault_marked_fakeregfile_128x64, which makes the buffer model corrupt marked words");
+    end
+    setup(16);
+    ack_first = 1'b0;
+    ack_delay_min = 4;
+    ack_delay_max = 30;
+    inv_delay_min = 4;
+    inv_delay_max = 30;
+    local_count = 16;
+    p_mreq = 50;
+    p_dreq = 40;
+    reg_expect(16'h0000, ID_VALUE);
+    expect_parity("after reset");
+
+    // parity failures among good requests on both ports
+    gen_mode = GEN_RANDOM;
+    wait_cycles(300);
+    for (int i = 0; i < 6; i++) begin
+      push_marked(OP_ACQ);
+      wait_cycles(rnd_range(20, 150));
+    end
+    reg_read(16'h0040, value);
+    wait_marked();
+    wait_cycles(200);
+    gen_mode = GEN_OFF;
+    wait_quiet(6000);
+    push_marked(OP_ACK);
+    wait_marked();
+    wait_quiet(2000);
+    expect_parity("after traffic");
+    reg_expect(16'h000C, 32'h104);
+    check_counters(1'b0);
+
+    // no other address reaches the counter, and clearing STATUS leaves it
+    reg_write(16'h0044, 32'hFFFFFFFF);
+    reg_write(16'h0042, 32'hFFFFFFFF);
+    reg_write(16'h0440, 32'hFFFFFFFF);
+    reg_write(16'h8040, 32'hFFFFFFFF);
+    reg_write(16'h00C0, 32'hFFFFFFFF);
+    reg_write(16'h003C, 32'h0);
+    reg_expect(16'h0042, 32'd0);
+    reg_expect(16'h0440, 32'd0);
+    reg_expect(16'h8040, 32'd0);
+    reg_expect(16'h0044, 32'd0);
+    expect_parity("after writes to other addresses");
+    reg_write(16'h000C, 32'h4);
+    reg_expect(16'h000C, 32'h100);
+    expect_parity("after STATUS was cleared");
+
+    // write to clear, whatever the data
+    reg_write(16'h0040, 32'h0);
+    parity_expect = 0;
+    expect_parity("after a write of zero");
+    reg_expect(16'h000C, 32'h100);
+    check_counters(1'b0);
+    for (int i = 0; i < 3; i++) begin
+      push_marked(OP_ACQ);
+      wait_cycles(7);
+    end
+    wait_marked();
+    expect_parity("after three more");
+    reg_expect(16'h000C, 32'h104);
+    reg_write(16'h0040, 32'hFFFFFFFF);
+    parity_expect = 0;
+    expect_parity("after a write of ones");
+
+    // find the offset at which the event meets the execute cycle: a read takes the count in that cycle, so it still
+    // sees an event one cycle earlier and misses one in the same cycle
+    seen = -1;
+    meet = -1;
+    for (int offset = 1; offset < 128 && meet < 0; offset += 8) begin
+      read_sees_event(offset, hit);
+      if (hit) begin
+        seen = offset;
+      end else if (seen < 0) begin
+        fail($sformatf("a read missed an event sent %0d cycles after its reference edge", offset));
+        seen = 0;
+      end else begin
+        meet = offset;
+      end
+    end
+    for (int offset = seen + 1; offset < meet; offset++) begin
+      read_sees_event(offset, hit);
+      if (!hit) begin
+        meet = offset;
+      end
+    end
+    if (meet < 0) begin
+      fail("no offset put the parity event behind the read");
+      meet = 1;
+    end
+    $display("parity_count: an event sent at offset %0d meets the execute cycle", meet);
+    expect_parity("after the read sweep");
+
+    // clears one cycle ahead of the increment, with it and one cycle after it
+    for (int step = -1; step <= 1; step++) begin
+      push_marked(OP_ACQ);
+      wait_marked();
+      expect_parity("before the timed clear");
+      timed_access(1'b1, meet + step, value);
+      parity_expect = step > 0 ? 1 : 0;
+      expect_parity($sformatf("after a clear with the increment at offset %0d from it", step));
+    end
+    wait_quiet(2000);
+    reg_expect(16'h000C, 32'h104);
+
+    // core reset in mid-count, with events in flight and a read of the count waiting through it
+    reg_write(16'h0040, 32'h0);
+    parity_expect = 0;
+    gen_mode = GEN_RANDOM;
+    wait_cycles(200);
+    for (int i = 0; i < 4; i++) begin
+      push_marked(OP_ACQ);
+      wait_cycles(rnd_range(20, 80));
+    end
+    wait_marked();
+    reg_read(16'h0040, value);
+    if (value != 32'(parity_expect)) begin
+      fail($sformatf("PARITY_COUNT reads %0d in mid-count, expected %0d", value, parity_expect));
+    end
+    push_marked(OP_ACQ);
+    push_marked(OP_ACQ);
+    wait_cycles(4);
+    core_reset_begin();
+    read_done = 1'b0;
+    fork
+      begin
+        bit [31:0] waited_value;
+        wait_cycles(3);
+        reg_read(16'h0040, waited_value);
+        if (waited_value != 32'd0) begin
+          fail($sformatf("PARITY_COUNT read across the core reset gives %0d", waited_value));
+        end
+        read_done = 1'b1;
+      end
+    join_none
+    wait_cycles(40);
+    release_pending = 1'b1;
+    wait_links(3000);
+    while (!read_done) begin
+      @(posedge reg_clk);
+    end
+    reg_expect(16'h0000, ID_VALUE);
+    reg_expect(16'h000C, 32'h100);
+    expect_parity("after the core reset");
+
+    // a second core reset, with the first access in the first reg_clk cycle after it
+    core_reset_begin();
+    wait_cycles(40);
+    release_pending = 1'b1;
+    while (rst_n !== 1'b1) begin
+      @(posedge clk);
+    end
+    @(posedge reg_clk);
+    reg_access(1'b0, 16'h0040, 32'd0, value, 1'b1);
+    if (value != 32'd0) begin
+      fail($sformatf("first read after the core reset gives PARITY_COUNT %0d", value));
+    end
+    wait_links(3000);
+    reg_expect(16'h0000, ID_VALUE);
+
+    // counting again after the reset
+    program_block(16);
+    gen_mode = GEN_RANDOM;
+    wait_cycles(200);
+    push_marked(OP_ACQ);
+    wait_cycles(60);
+    push_marked(OP_ACQ);
+    wait_marked();
+    expect_parity("in mid-traffic after the core reset");
+
+    // register port reset alone in mid-count: an event during it still counts
+    @(posedge reg_clk);
+    mark = mreq_count;
+    reg_rst_n <= 1'b0;
+    push_marked(OP_ACQ);
+    wait_marked();
+    @(posedge reg_clk);
+    if (mreq_count == mark) begin
+      fail("mesh traffic stopped during the register port reset");
+    end
+    reg_rst_n <= 1'b1;
+    reg_access(1'b0, 16'h0040, 32'd0, value, 1'b1);
+    if (value != 32'(parity_expect)) begin
+      fail($sformatf("first read after the register port reset gives PARITY_COUNT %0d, expected %0d", value,
+                     parity_expect));
+    end
+    reg_expect(16'h0000, ID_VALUE);
+    push_marked(OP_ACQ);
+    wait_marked();
+    expect_parity("after the register port reset");
+
+    gen_mode = GEN_OFF;
+    wait_quiet(6000);
+    expect_parity("at the end");
+    reg_expect(16'h000C, 32'h104);
+    check_counters(1'b1);
+  endtask
+
   // watchdog
   initial begin
     #(200us);
@@ -2167,12 +2497,23 @@
       "storm": run_storm(1'b0);
       "onestorm": run_storm(1'b1);
       "drsp_hold": run_drsp_hold();
-      "cfg": run_cfg();
+      "cfg": begin
+        run_cfg();
+        // with the marked-word fault, the parity counter's sequence follows from a core reset
+        if (marker_guard) begin
+          core_reset_begin();
+          wait_cycles(40);
+          release_pending = 1'b1;
+          wait_links(3000);
+          run_parity_count();
+        end
+      end
       "resets": run_resets();
       "mbist": run_mbist();
       "retry": run_retry();
       "fill": run_fill();
       "random": run_random();
+      "parity_count": run_parity_count();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
