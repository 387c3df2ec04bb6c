`timescale 1ns/1ps

module erciyes_hn_tb;

  localparam logic [3:0] OP_ACQ     = 4'h1;
  localparam logic [3:0] OP_ACK     = 4'h2;
  localparam logic [3:0] OP_SNP_FWD = 4'h8;
  localparam logic [3:0] OP_SNP_INV = 4'h9;
  localparam logic [3:0] OP_GRANT   = 4'hA;
  localparam logic [3:0] OP_RETRY   = 4'hB;
  localparam int MSNP = 0;
  localparam int MRSP = 1;
  localparam int DRSP = 2;
  localparam logic [31:0] ID_VALUE = 32'h484E0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0484E001;
  localparam logic [6:0] MEM_AGENT = 7'h45;

  // traffic generators
  localparam int GEN_OFF    = 0;
  localparam int GEN_STORM  = 1;
  localparam int GEN_ONE    = 2;
  localparam int GEN_MESH   = 3;
  localparam int GEN_RANDOM = 4;
  localparam int GEN_FILL   = 5;
  localparam int GEN_HOT    = 6;
  localparam int GEN_HEAVY  = 7;

  // clocks
  real  period_ns;
  logic clk;
  logic reg_clk;
  logic jtag_tck;
  bit   tck_run;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // the register clock starts off phase so that its edges never meet the core clock's
  initial begin
    reg_clk = 1'b0;
    #0.37;
    forever begin
      #10.0;
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    jtag_tck = 1'b0;
    tck_run = 1'b1;
    #3.1;
    forever begin
      #10.0;
      if (tck_run) begin
        jtag_tck = ~jtag_tck;
      end else begin
        jtag_tck = 1'b0;
      end
    end
  end

  // design ports
  logic         rst_n;
  logic         mreq_valid;
  logic [95:0]  mreq_data;
  logic         mreq_ready;
  logic         msnp_valid;
  logic [103:0] msnp_data;
  logic         msnp_crd;
  logic         msnp_up;
  logic         msnp_peer_up;
  logic         mrsp_valid;
  logic [103:0] mrsp_data;
  logic         mrsp_crd;
  logic         mrsp_up;
  logic         mrsp_peer_up;
  logic         dreq_valid;
  logic [95:0]  dreq_data;
  logic         dreq_crd;
  logic         dreq_up;
  logic         dreq_peer_up;
  logic         drsp_valid;
  logic [103:0] drsp_data;
  logic         drsp_crd;
  logic         drsp_up;
  logic         drsp_peer_up;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_trst_n;
  logic         jtag_tdo;

  erciyes_hn dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .mreq_valid   (mreq_valid),
    .mreq_data    (mreq_data),
    .mreq_ready   (mreq_ready),
    .msnp_valid   (msnp_valid),
    .msnp_data    (msnp_data),
    .msnp_crd     (msnp_crd),
    .msnp_up      (msnp_up),
    .msnp_peer_up (msnp_peer_up),
    .mrsp_valid   (mrsp_valid),
    .mrsp_data    (mrsp_data),
    .mrsp_crd     (mrsp_crd),
    .mrsp_up      (mrsp_up),
    .mrsp_peer_up (mrsp_peer_up),
    .dreq_valid   (dreq_valid),
    .dreq_data    (dreq_data),
    .dreq_crd     (dreq_crd),
    .dreq_up      (dreq_up),
    .dreq_peer_up (dreq_peer_up),
    .drsp_valid   (drsp_valid),
    .drsp_data    (drsp_data),
    .drsp_crd     (drsp_crd),
    .drsp_up      (drsp_up),
    .drsp_peer_up (drsp_peer_up),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .jtag_tck     (jtag_tck),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_trst_n  (jtag_trst_n),
    .jtag_tdo     (jtag_tdo)
  );

  erciyes_hn_ref u_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .mreq_valid   (mreq_valid),
    .mreq_data    (mreq_data),
    .mreq_ready   (mreq_ready),
    .msnp_valid   (msnp_valid),
    .msnp_data    (msnp_data),
    .msnp_crd     (msnp_crd),
    .msnp_up      (msnp_up),
    .msnp_peer_up (msnp_peer_up),
    .mrsp_valid   (mrsp_valid),
    .mrsp_data    (mrsp_data),
    .mrsp_crd     (mrsp_crd),
    .mrsp_up      (mrsp_up),
    .mrsp_peer_up (mrsp_peer_up),
    .dreq_valid   (dreq_valid),
    .dreq_data    (dreq_data),
    .dreq_crd     (dreq_crd),
    .dreq_up      (dreq_up),
    .dreq_peer_up (dreq_peer_up),
    .drsp_valid   (drsp_valid),
    .drsp_data    (drsp_data),
    .drsp_crd     (drsp_crd),
    .drsp_up      (drsp_up),
    .drsp_peer_up (drsp_peer_up),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // run state
  string  test;
  longint cycle;
  int     errors;
  string  first_error;
  bit     fault_run;
  longint rng_state;

  function automatic void fail(input string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    if (errors <= 40) begin
      $display("ERROR [cycle %0d] %s: %s", cycle, test, text);
    end
  endfunction

  // xorshift, so that a run does not depend on the simulator's generator
  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[40:9];
  endfunction

  function automatic int rnd_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic int line_slice(input bit [33:0] line);
    bit [1:0] fold;
    fold = 2'b00;
    for (int i = 0; i < 17; i++) begin
      fold = fold ^ line[2*i +: 2];
    end
    return int'(fold);
  endfunction

  // the k-th line of a given slice and set
  function automatic bit [33:0] make_line(input int slice, input int set, input int k);
    bit [23:0] tag;
    bit [33:0] line;
    int        fold;
    tag = 24'(k * 40503) << 2;
    line = {tag, 10'(set)};
    fold = line_slice(line);
    line[11:10] = 2'(fold ^ slice);
    return line;
  endfunction

  // remote agents: local ID 64 + i is remote ID remote_id[i]
  bit [6:0] remote_id [64];
  int       remote_count;

  function automatic int remote_local(input bit [6:0] remote);
    for (int i = 0; i < 64; i++) begin
      if (remote_id[i] == remote) begin
        return 64 + i;
      end
    end
    return -1;
  endfunction

  // open ACQs of the agents, keyed by user (agent and sequence number)
  typedef struct {
    int        agent;
    bit [11:0] txn;
    bit [33:0] line;
    bit [30:0] user;
    int        retries;
    longint    born;
  } tacq_t;
  tacq_t  open_acq [int];
  int     agent_open [128];
  bit [11:0] agent_txn [128];
  int     user_seq;
  int     worst_retries;
  longint retry_total;
  longint completed;

  // messages ready for a port, and messages waiting for their time
  typedef struct {
    logic [95:0] data;
    longint      due;
    int          port;
    bit          is_ack;
  } pmsg_t;
  pmsg_t portq [2][$];
  pmsg_t waiting [$];
  int    acq_queued [2];

  // port drivers
  bit          mreq_busy;
  pmsg_t       mreq_cur;
  int          dreq_credits;
  bit          port_open;
  longint      mreq_count;
  longint      dreq_count;
  bit          ack_first;
  int          ack_delay_min;
  int          ack_delay_max;
  int          inv_delay_min;
  int          inv_delay_max;
  int          retry_delay;

  // receivers of msnp, mrsp and drsp
  bit     rx_link [3];
  int     rx_owed [3];
  longint rx_free [3][$];
  bit     rx_withhold [3];
  int     rx_depth [3];
  int     rx_delay_min [3];
  int     rx_delay_max [3];
  longint rx_count [3];
  bit     peer_up [4];

  // generator settings
  int     gen_mode;
  int     local_count;
  int     next_local;
  int     next_remote;
  longint pool_next;
  int     p_mreq;
  int     p_dreq;
  int     max_open;
  int     hot_slice;
  int     hot_set;
  bit     hot_enable;
  bit     hot_third;
  int     gen_slice;

  // reset handshakes with the clock process
  bit     release_pending;
  bit     first_cycle_offer;
  bit [30:0] ignored_user;

  bit        id_read_done;

  // eviction follow-up of the retry run
  bit        inv_watch;
  bit [33:0] inv_victim;
  longint    inv_seen_cycle;

  // ACKs held back, for runs that release them in an order of their own
  typedef struct {
    int        agent;
    bit [7:0]  tag;
    bit [33:0] line;
    bit [3:0]  op;
  } held_t;
  bit    ack_hold;
  held_t held [$];

  initial begin
    rst_n = 1'b0;
    mreq_valid = 1'b0;
    mreq_data = '0;
    msnp_crd = 1'b0;
    mrsp_crd = 1'b0;
    drsp_crd = 1'b0;
    msnp_peer_up = 1'b1;
    mrsp_peer_up = 1'b1;
    drsp_peer_up = 1'b1;
    dreq_peer_up = 1'b1;
    dreq_valid = 1'b0;
    dreq_data = '0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    jtag_trst_n = 1'b0;
    cycle = 0;
    errors = 0;
    first_error = "";
    rng_state = 64'h9E3779B97F4A7C15;
    for (int a = 0; a < 128; a++) begin
      agent_open[a] = 0;
      agent_txn[a] = 12'(a * 97);
    end
    for (int i = 0; i < 64; i++) begin
      remote_id[i] = 7'((i * 5 + 17) % 128);
    end
    remote_count = 16;
    user_seq = 0;
    worst_retries = 0;
    retry_total = 0;
    completed = 0;
    acq_queued[0] = 0;
    acq_queued[1] = 0;
    mreq_busy = 1'b0;
    dreq_credits = 0;
    port_open = 1'b0;
    mreq_count = 0;
    dreq_count = 0;
    ack_first = 1'b1;
    ack_delay_min = 16;
    ack_delay_max = 16;
    inv_delay_min = 16;
    inv_delay_max = 16;
    retry_delay = 4;
    for (int c = 0; c < 3; c++) begin
      rx_link[c] = 1'b0;
      rx_owed[c] = 0;
      rx_withhold[c] = 1'b0;
      rx_depth[c] = 16;
      rx_delay_min[c] = 1;
      rx_delay_max[c] = 1;
      rx_count[c] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      peer_up[c] = 1'b1;
    end
    gen_mode = GEN_OFF;
    local_count = 64;
    next_local = 0;
    next_remote = 0;
    pool_next = 0;
    p_mreq = 50;
    p_dreq = 50;
    max_open = 2;
    hot_slice = 1;
    hot_set = 77;
    hot_enable = 1'b0;
    hot_third = 1'b0;
    gen_slice = 0;
    release_pending = 1'b0;
    first_cycle_offer = 1'b0;
    ignored_user = '0;
    inv_watch = 1'b0;
    id_read_done = 1'b0;
    inv_victim = '0;
    inv_seen_cycle = 0;
    ack_hold = 1'b0;
  end

  // message building
  function automatic logic [95:0] make_request(input bit [3:0] op, input bit [6:0] src, input bit [11:0] txn,
                                               input bit [33:0] line, input bit [7:0] tag, input bit [30:0] user);
    return {op, src, txn, line, tag, user};
  endfunction

  function automatic void push_port(input int port, input logic [95:0] data, input bit is_ack);
    pmsg_t entry;
    entry.data = data;
    entry.due = cycle;
    entry.port = port;
    entry.is_ack = is_ack;
    portq[port].push_back(entry);
    if (!is_ack) begin
      acq_queued[port]++;
    end
  endfunction

  function automatic void push_later(input int port, input logic [95:0] data, input bit is_ack, input int delay);
    pmsg_t entry;
    entry.data = data;
    entry.due = cycle + delay;
    entry.port = port;
    entry.is_ack = is_ack;
    waiting.push_back(entry);
  endfunction

  // a new ACQ of agent (0..63 local, 64..127 remote) for a line
  function automatic void issue_acq(input int agent, input bit [33:0] line);
    tacq_t acq;
    int    port;
    bit [6:0] src;
    acq.agent = agent;
    agent_txn[agent] = agent_txn[agent] + 12'd1;
    acq.txn = agent_txn[agent];
    acq.line = line;
    acq.user = {7'(agent), 24'(user_seq)};
    user_seq++;
    acq.retries = 0;
    acq.born = cycle;
    open_acq[int'(acq.user)] = acq;
    agent_open[agent]++;
    port = agent >= 64 ? 1 : 0;
    src = agent >= 64 ? remote_id[agent - 64] : 7'(agent);
    push_port(port, make_request(OP_ACQ, src, acq.txn, line, 8'(rnd()), acq.user), 1'b0);
  endfunction

  function automatic void resend_acq(input int key, input int delay);
    tacq_t acq;
    int    port;
    bit [6:0] src;
    acq = open_acq[key];
    port = acq.agent >= 64 ? 1 : 0;
    src = acq.agent >= 64 ? remote_id[acq.agent - 64] : 7'(acq.agent);
    push_later(port, make_request(OP_ACQ, src, acq.txn, acq.line, 8'(rnd()), acq.user), 1'b0, delay);
  endfunction

  function automatic void send_ack(input int agent, input bit [7:0] tag, input int delay);
    int       port;
    bit [6:0] src;
    port = agent >= 64 ? 1 : 0;
    src = agent >= 64 ? remote_id[agent - 64] : 7'(rnd());
    push_later(port, make_request(OP_ACK, src, 12'(rnd()), {2'(rnd()), 32'(rnd())}, tag, 31'(rnd())), 1'b1, delay);
  endfunction

  function automatic void complete_acq(input bit [30:0] user);
    int key;
    key = int'(user);
    if (!open_acq.exists(key)) begin
      return;
    end
    if (open_acq[key].retries > worst_retries) begin
      worst_retries = open_acq[key].retries;
    end
    agent_open[open_acq[key].agent]--;
    open_acq.delete(key);
    completed++;
  endfunction

  // an agent's reaction to a message that it received
  function automatic void receive(input int c, input logic [103:0] m);
    bit [3:0] op;
    int       dst;
    int       key;
    op = m[95:92];
    dst = int'(m[102:96]);
    if (c == DRSP) begin
      dst = remote_local(m[102:96]);
    end
    key = int'(m[30:0]);
    if (ack_hold && (op == OP_GRANT || op == OP_SNP_FWD || op == OP_SNP_INV)) begin
      held_t entry;
      entry.agent = op == OP_SNP_FWD ? int'(m[91:85]) : dst;
      entry.tag = m[38:31];
      entry.line = m[72:39];
      entry.op = op;
      if (op != OP_SNP_INV) begin
        complete_acq(m[30:0]);
      end
      if (entry.agent >= 0) begin
        held.push_back(entry);
      end
      return;
    end
    case (op)
      OP_GRANT: begin
        complete_acq(m[30:0]);
        if (dst >= 0) begin
          send_ack(dst, m[38:31], rnd_range(ack_delay_min, ack_delay_max));
        end
      end
      OP_SNP_FWD: begin
        complete_acq(m[30:0]);
        send_ack(int'(m[91:85]), m[38:31], rnd_range(ack_delay_min, ack_delay_max));
      end
      OP_SNP_INV: begin
        if (dst >= 0) begin
          send_ack(dst, m[38:31], rnd_range(inv_delay_min, inv_delay_max));
        end
        if (inv_watch) begin
          inv_watch = 1'b0;
          inv_victim = m[72:39];
          inv_seen_cycle = cycle;
        end
      end
      OP_RETRY: begin
        if (open_acq.exists(key)) begin
          open_acq[key].retries++;
          retry_total++;
          resend_acq(key, retry_delay);
        end
      end
      default: begin
      end
    endcase
  endfunction

  // line pools
  function automatic bit [33:0] storm_line(input longint n);
    return make_line(int'(n % 4), int'((n / 4) % 1024), int'((n / 4096) % 2));
  endfunction

  function automatic bit [33:0] slice_line(input int slice, input longint n);
    return make_line(slice, int'(n % 1024), int'((n / 1024) % 2));
  endfunction

  // small pool with three lines in some sets, so that lines chain, evict and retry
  function automatic bit [33:0] random_line();
    int s;
    int choice;
    s = rnd_range(0, 3);
    choice = rnd_range(0, 7);
    if (choice < 3) begin
      return make_line(s, s * 37 + 5, choice);
    end
    if (choice < 6) begin
      return make_line(s, s * 37 + 6, choice - 3);
    end
    return make_line(s, s * 37 + 9, choice - 6);
  endfunction

  function automatic int pick_local();
    int agent;
    agent = next_local;
    next_local = (next_local + 1) % local_count;
    return agent;
  endfunction

  function automatic int pick_remote();
    int agent;
    agent = 64 + next_remote;
    next_remote = (next_remote + 1) % remote_count;
    return agent;
  endfunction

  function automatic void generate_traffic();
    case (gen_mode)
      GEN_STORM, GEN_ONE, GEN_MESH, GEN_FILL: begin
        if (acq_queued[0] == 0) begin
          if (gen_mode == GEN_STORM || gen_mode == GEN_MESH) begin
            issue_acq(pick_local(), storm_line(pool_next));
          end else begin
            issue_acq(pick_local(), slice_line(gen_slice, pool_next));
          end
          pool_next++;
        end
        if (gen_mode != GEN_MESH && acq_queued[1] < 2) begin
          if (gen_mode == GEN_STORM) begin
            issue_acq(pick_remote(), storm_line(pool_next));
          end else begin
            issue_acq(pick_remote(), slice_line(gen_slice, pool_next));
          end
          pool_next++;
        end
      end
      GEN_RANDOM: begin
        if (rnd_range(0, 99) < p_mreq) begin
          int agent;
          agent = rnd_range(0, local_count - 1);
          if (agent_open[agent] < max_open) begin
            issue_acq(agent, random_line());
          end
        end
        if (rnd_range(0, 99) < p_dreq) begin
          int agent;
          agent = 64 + rnd_range(0, remote_count - 1);
          if (agent_open[agent] < max_open) begin
            issue_acq(agent, random_line());
          end
        end
      end
      // one slice, 40 sets of three lines: full tracker, chains and evictions together
      GEN_HEAVY: begin
        for (int p = 0; p < 2; p++) begin
          int agent;
          agent = p == 0 ? rnd_range(0, local_count - 1) : 64 + rnd_range(0, remote_count - 1);
          if (agent_open[agent] < max_open) begin
            issue_acq(agent, make_line(gen_slice, 300 + rnd_range(0, 39), rnd_range(0, 2)));
          end
        end
      end
      GEN_HOT: begin
        if (hot_enable) begin
          for (int a = 0; a < 8; a++) begin
            if (agent_open[a] == 0) begin
              issue_acq(a, make_line(hot_slice, hot_set, a / 4));
            end
          end
        end
        if (hot_third && agent_open[8] == 0) begin
          issue_acq(8, make_line(hot_slice, hot_set, 2));
          hot_third = 1'b0;
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void clear_traffic();
    portq[0].delete();
    portq[1].delete();
    waiting.delete();
    acq_queued[0] = 0;
    acq_queued[1] = 0;
    open_acq.delete();
    for (int a = 0; a < 128; a++) begin
      agent_open[a] = 0;
    end
    mreq_busy = 1'b0;
    dreq_credits = 0;
    port_open = 1'b0;
  endfunction

  function automatic int pick_index(input int port);
    if (ack_first) begin
      for (int i = 0; i < portq[port].size(); i++) begin
        if (portq[port][i].is_ack) begin
          return i;
        end
      end
    end
    return 0;
  endfunction

  // one clock of the agents, the remote sender and the three receivers
  always @(posedge clk) begin
    bit dreq_link;
    bit dut_up [3];
    bit valid [3];
    logic [103:0] data [3];
    bit force_credit;
    bit running;
    cycle++;
    force_credit = 1'b0;
    running = rst_n === 1'b1;

    if (release_pending) begin
      release_pending = 1'b0;
      running = 1'b1;
      rst_n <= 1'b1;
      if (first_cycle_offer) begin
        // one request on each port and a credit on each link in the first cycle after reset
        first_cycle_offer = 1'b0;
        issue_acq(0, storm_line(7));
        ignored_user = {7'd127, 24'hFFFFFF};
        dreq_valid <= 1'b1;
        dreq_data <= make_request(OP_ACQ, remote_id[0], 12'hFFF, storm_line(11), 8'd0, ignored_user);
        force_credit = 1'b1;
      end
    end

    dut_up[MSNP] = msnp_up;
    dut_up[MRSP] = mrsp_up;
    dut_up[DRSP] = drsp_up;
    valid[MSNP] = msnp_valid;
    valid[MRSP] = mrsp_valid;
    valid[DRSP] = drsp_valid;
    data[MSNP] = msnp_data;
    data[MRSP] = mrsp_data;
    data[DRSP] = drsp_data;

    // receivers: take every message at once and free its buffer entry after a delay
    for (int c = 0; c < 3; c++) begin
      bit link;
      bit pin;
      pin = c == MSNP ? msnp_peer_up : (c == MRSP ? mrsp_peer_up : drsp_peer_up);
      link = dut_up[c] === 1'b1 && pin && peer_up[c];
      if (!link) begin
        rx_owed[c] = 0;
        rx_free[c].delete();
      end else if (!rx_link[c]) begin
        rx_owed[c] = rx_depth[c];
        rx_free[c].delete();
      end
      rx_link[c] = link;
      if (link && valid[c] === 1'b1) begin
        rx_count[c]++;
        receive(c, data[c]);
        rx_free[c].push_back(cycle + rnd_range(rx_delay_min[c], rx_delay_max[c]));
      end
      for (int i = 0; i < rx_free[c].size(); i++) begin
        if (rx_free[c][i] <= cycle) begin
          rx_free[c].delete(i);
          rx_owed[c]++;
          break;
        end
      end
    end
    begin
      bit grant [3];
      for (int c = 0; c < 3; c++) begin
        grant[c] = force_credit;
        if (rx_link[c] && !rx_withhold[c] && rx_owed[c] > 0 && !force_credit) begin
          rx_owed[c]--;
          grant[c] = 1'b1;
        end
      end
      msnp_crd <= grant[MSNP];
      mrsp_crd <= grant[MRSP];
      drsp_crd <= grant[DRSP];
    end
    msnp_peer_up <= peer_up[MSNP];
    mrsp_peer_up <= peer_up[MRSP];
    drsp_peer_up <= peer_up[DRSP];
    dreq_peer_up <= peer_up[3];

    if (running) begin
      // mesh request port
      if (mreq_valid && mreq_ready === 1'b1) begin
        mreq_busy = 1'b0;
        mreq_count++;
      end

      // die-to-die credits
      dreq_link = dreq_up === 1'b1 && dreq_peer_up && peer_up[3];
      if (!dreq_link) begin
        dreq_credits = 0;
      end else if (dreq_crd === 1'b1) begin
        dreq_credits++;
      end

      // messages whose time has come
      for (int i = 0; i < waiting.size(); i++) begin
        if (waiting[i].due <= cycle) begin
          portq[waiting[i].port].push_back(waiting[i]);
          if (!waiting[i].is_ack) begin
            acq_queued[waiting[i].port]++;
          end
          waiting.delete(i);
          i--;
        end
      end

      if (port_open) begin
        generate_traffic();
      end

      if (!mreq_busy && portq[0].size() != 0) begin
        int index;
        index = pick_index(0);
        mreq_cur = portq[0][index];
        portq[0].delete(index);
        if (!mreq_cur.is_ack) begin
          acq_queued[0]--;
        end
        mreq_busy = 1'b1;
      end
      mreq_valid <= mreq_busy;
      mreq_data <= mreq_busy ? mreq_cur.data : '0;

      if (!force_credit) begin
        if (port_open && dreq_link && dreq_credits > 0 && portq[1].size() != 0) begin
          int    index;
          pmsg_t entry;
          index = pick_index(1);
          entry = portq[1][index];
          portq[1].delete(index);
          if (!entry.is_ack) begin
            acq_queued[1]--;
          end
          dreq_credits--;
          dreq_count++;
          dreq_valid <= 1'b1;
          dreq_data <= entry.data;
        end else begin
          dreq_valid <= 1'b0;
        end
      end
    end else begin
      mreq_valid <= 1'b0;
      dreq_valid <= 1'b0;
    end
  end

  // register port
  task automatic reg_access(input bit we, input bit [15:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                            input bit now = 1'b0);
    int waited;
    if (!now) begin
      @(posedge reg_clk);
    end
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 4000);
    if (waited >= 4000) begin
      fail($sformatf("register access to %04h never acknowledged", addr));
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 4000);
    if (waited >= 4000) begin
      fail($sformatf("reg_ack of %04h never falls", addr));
    end
  endtask

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] wdata);
    bit [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic reg_expect(input bit [15:0] addr, input bit [31:0] value, input bit [31:0] mask = 32'hFFFFFFFF);
    bit [31:0] rdata;
    reg_read(addr, rdata);
    if ((rdata & mask) != (value & mask)) begin
      fail($sformatf("register %04h reads %08h, expected %08h", addr, rdata, value));
    end
  endtask

  // test access port: TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms <= tms;
    jtag_tdi <= tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // a step outside Shift-IR and Shift-DR, where TDO must be low
  task automatic tap_move(input bit tms);
    bit tdo;
    tap_step(tms, 1'b0, tdo);
    if (tdo !== 1'b0) begin
      fail("jtag_tdo high outside the shift states");
    end
  endtask

  task automatic tap_idle(input int count);
    for (int i = 0; i < count; i++) begin
      tap_move(1'b0);
    end
  endtask

  task automatic tap_ir(input bit [3:0] code, output bit [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_dr(input int bits, input bit [63:0] din, output bit [63:0] dout);
    dout = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, din[i], dout[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // a data register scan that pauses after a given number of bits, or skips Shift-DR when bits is zero
  task automatic tap_dr_pause(input int bits, input int pause_at, input bit [63:0] din, output bit [63:0] dout);
    dout = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    if (bits == 0) begin
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b1);
      tap_move(1'b1);
      tap_move(1'b0);
      return;
    end
    tap_move(1'b0);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1 || i == pause_at - 1, din[i], dout[i]);
      if (i == pause_at - 1 && i != bits - 1) begin
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // an instruction scan with a pause after two bits
  task automatic tap_ir_pause(input bit [3:0] code, output bit [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3 || i == 1, code[i], captured[i]);
      if (i == 1) begin
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // each data register delays TDI by its own length
  task automatic check_dr_lengths();
    bit [63:0] din;
    bit [63:0] dout;
    bit [3:0]  captured;
    din = {rnd(), rnd()};
    tap_ir_pause(4'b0001, captured);
    if (captured != 4'b0001) begin
      fail($sformatf("instruction register captures %b in a paused scan", captured));
    end
    tap_dr_pause(64, 20, din, dout);
    if (dout[31:0] != IDCODE_VALUE || dout[63:32] != din[31:0]) begin
      fail($sformatf("64 bits through IDCODE with a pause give %016h for %016h", dout, din));
    end
    tap_ir(4'b1001, captured);
    tap_dr_pause(20, 10, din, dout);
    if (dout[19:10] != din[9:0]) begin
      fail($sformatf("20 bits through MBIST_STATUS give %05h for %05h", dout[19:0], din[19:0]));
    end
    tap_ir(4'b1111, captured);
    tap_dr_pause(0, 0, din, dout);
    tap_dr_pause(12, 5, din, dout);
    if (dout[11:0] != {din[10:0], 1'b0}) begin
      fail($sformatf("12 bits through BYPASS with a pause give %03h for %03h", dout[11:0], din[11:0]));
    end
  endtask

  task automatic tap_reset_pin();
    @(negedge jtag_tck);
    jtag_trst_n <= 1'b0;
    repeat (3) @(negedge jtag_tck);
    jtag_trst_n <= 1'b1;
    tap_idle(4);
  endtask

  task automatic expect_idcode(input string context_text);
    bit [63:0] dout;
    tap_dr(32, 64'hFFFFFFFF, dout);
    if (dout[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %08h %s", dout[31:0], context_text));
    end
  endtask

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_links(input int limit);
    int waited;
    waited = 0;
    while (!(msnp_up === 1'b1 && mrsp_up === 1'b1 && drsp_up === 1'b1 && dreq_up === 1'b1) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("links did not come up");
    end
  endtask

  function automatic bit traffic_idle();
    return open_acq.size() == 0 && waiting.size() == 0 && portq[0].size() == 0 && portq[1].size() == 0 &&
           !mreq_busy && u_ref.idle();
  endfunction

  task automatic wait_quiet(input int limit);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 100 && waited < limit) begin
      @(posedge clk);
      waited++;
      calm = traffic_idle() ? calm + 1 : 0;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain: %0d ACQs open, %0d messages queued, model idle %0d", open_acq.size(),
                     waiting.size() + portq[0].size() + portq[1].size(), u_ref.idle()));
      foreach (open_acq[key]) begin
        $display("  open ACQ agent %0d txn %0d line %09h retries %0d since cycle %0d", open_acq[key].agent,
                 open_acq[key].txn, open_acq[key].line, open_acq[key].retries, open_acq[key].born);
        break;
      end
    end
  endtask

  // configuration before traffic
  task automatic program_block(input int remotes);
    remote_count = remotes;
    reg_write(16'h0008, {25'd0, MEM_AGENT});
    for (int i = 0; i < remotes; i++) begin
      reg_write(16'h0100 + 16'(4 * i), {24'd0, 1'b1, remote_id[i]});
    end
    reg_write(16'h0004, 32'd1);
    port_open = 1'b1;
  endtask

  task automatic setup(input int remotes);
    wait_links(3000);
    program_block(remotes);
    wait_cycles(8);
    if (mreq_ready !== 1'b1) begin
      fail("mreq_ready low after PORT_EN");
    end
  endtask

  task automatic close_ports();
    port_open = 1'b0;
    reg_write(16'h0004, 32'd0);
  endtask

  // ACKs of tags that are not outstanding, then every counter
  task automatic check_counters(input bit bogus);
    bit [31:0] unused;
    if (bogus) begin
      for (int s = 0; s < 4; s++) begin
        push_port(0, make_request(OP_ACK, 7'(rnd()), 12'(rnd()), 34'(rnd()), {2'(s), 6'(rnd())}, 31'(rnd())), 1'b1);
      end
      if (remote_count > 0) begin
        push_port(1, make_request(OP_ACK, remote_id[0], 12'd0, 34'd0, {2'd1, 6'd33}, 31'd0), 1'b1);
      end
      wait_quiet(2000);
      wait_cycles(100);
    end
    for (int a = 16'h0010; a < 16'h0040; a += 4) begin
      reg_read(16'(a), unused);
    end
    reg_read(16'h000C, unused);
  endtask

  task automatic print_figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // ACKs from both ports to one slice take turns: while both queues hold ACKs, dreq gets every second slot
  task automatic ack_alternation();
    longint start_mreq;
    longint start_dreq;
    int     count;
    count = 300;
    for (int s = 0; s < 4; s++) begin
      start_mreq = mreq_count;
      start_dreq = dreq_count;
      for (int i = 0; i < count; i++) begin
        push_port(0, make_request(OP_ACK, 7'(rnd()), 12'(rnd()), 34'(rnd()), {2'(s), 6'(rnd())}, 31'(rnd())), 1'b1);
        push_port(1, make_request(OP_ACK, remote_id[i % 16], 12'(rnd()), 34'(rnd()), {2'(s), 6'(rnd())}, 31'(rnd())),
                  1'b1);
      end
      while (mreq_count - start_mreq < count) begin
        @(posedge clk);
      end
      print_figure($sformatf("ack_alternation%0d_dreq", s), dreq_count - start_dreq);
      if (dreq_count - start_dreq < count * 5 / 6) begin
        fail($sformatf("slice %0d took %0d mesh ACKs while only %0d die-to-die ACKs got in", s, count,
                       dreq_count - start_dreq));
      end
      wait_quiet(3000);
    end
  endtask

  // runs
  task automatic run_storm(input bit one_slice);
    longint start_cycle;
    longint start_mreq;
    longint start_dreq;
    longint start_fwd;
    longint mreq_rate;
    longint dreq_rate;
    setup(16);
    ack_first = 1'b1;
    ack_delay_min = 16;
    ack_delay_max = 16;
    gen_slice = 0;
    gen_mode = one_slice ? GEN_ONE : GEN_STORM;
    wait_cycles(300);
    start_cycle = cycle;
    start_mreq = mreq_count;
    start_dreq = dreq_count;
    start_fwd = u_ref.forwards_seen;
    if (!one_slice) begin
      print_figure("storm_from_ns", longint'($realtime));
    end
    wait_cycles(2000);
    mreq_rate = (mreq_count - start_mreq) * 1000 / (cycle - start_cycle);
    dreq_rate = (dreq_count - start_dreq) * 1000 / (cycle - start_cycle);
    if (!one_slice) begin
      print_figure("storm_to_ns", longint'($realtime));
    end
    gen_mode = GEN_OFF;
    wait_quiet(5000);
    if (one_slice) begin
      print_figure("onestorm_mreq_per_kcycle", mreq_rate);
      print_figure("onestorm_dreq_per_kcycle", dreq_rate);
      print_figure("onestorm_retries", u_ref.retries_seen);
    end else begin
      print_figure("mreq_per_kcycle", mreq_rate);
      print_figure("dreq_per_kcycle", dreq_rate);
      print_figure("storm_retries", u_ref.retries_seen);
      if (u_ref.retries_seen != 0) begin
        fail($sformatf("%0d RETRYs in the storm, which has distinct lines and free tracker entries",
                       u_ref.retries_seen));
      end
    end
    if (one_slice) begin
      ack_alternation();
    end
    // the rate bound holds for the storm; one slice alone is reported
    if (!one_slice && mreq_rate < 980) begin
      fail($sformatf("mreq accepted %0d messages per 1000 cycles, below 980", mreq_rate));
    end
    if (!one_slice && dreq_rate < 980) begin
      fail($sformatf("dreq accepted %0d messages per 1000 cycles, below 980", dreq_rate));
    end
    check_counters(1'b1);
  endtask

  task automatic run_drsp_hold();
    longint start_cycle;
    longint start_mreq;
    longint start_drsp;
    longint held_rate;
    setup(16);
    ack_first = 1'b1;
    // remote requests whose GRANTs cannot leave
    rx_withhold[DRSP] = 1'b1;
    wait_cycles(40);
    for (int i = 0; i < 60; i++) begin
      issue_acq(pick_remote(), storm_line(100000 + i));
    end
    wait_cycles(200);
    start_drsp = rx_count[DRSP];
    gen_mode = GEN_MESH;
    wait_cycles(300);
    start_cycle = cycle;
    start_mreq = mreq_count;
    wait_cycles(2000);
    held_rate = (mreq_count - start_mreq) * 1000 / (cycle - start_cycle);
    gen_mode = GEN_OFF;
    print_figure("drsp_hold_mreq_per_kcycle", held_rate);
    if (rx_count[DRSP] != start_drsp) begin
      fail("drsp sent messages while its credits were withheld");
    end
    if (held_rate < 980) begin
      fail($sformatf("mesh traffic fell to %0d per 1000 cycles while drsp had no credits", held_rate));
    end
    rx_withhold[DRSP] = 1'b0;
    wait_quiet(5000);
    for (int s = 0; s < 4; s++) begin
      egress_fill(s, 900);
    end
    check_counters(1'b1);
  endtask

  task automatic run_cfg();
    bit [31:0] rdata;
    wait_links(3000);
    // reset values and the map
    reg_expect(16'h0000, ID_VALUE);
    reg_expect(16'h0004, 32'd0);
    reg_expect(16'h0008, 32'd0);
    reg_expect(16'h000C, 32'h00000100);
    for (int a = 16'h0010; a < 16'h0040; a += 4) begin
      reg_expect(16'(a), 32'd0);
    end
    reg_expect(16'h0100, 32'd0);
    reg_expect(16'h01FC, 32'd0);
    reg_expect(16'h0040, 32'd0);
    reg_expect(16'h00FC, 32'd0);
    reg_expect(16'h0200, 32'd0);
    reg_expect(16'hFFFC, 32'd0);
    reg_expect(16'h0001, 32'd0);
    reg_expect(16'h0102, 32'd0);

    // writes that change nothing
    reg_write(16'h0000, 32'hFFFFFFFF);
    reg_write(16'h0044, 32'hFFFFFFFF);
    reg_write(16'h0200, 32'hFFFFFFFF);
    reg_write(16'h000C, 32'hFFFFFFFF);
    reg_write(16'h0005, 32'h1);
    reg_write(16'h000A, 32'h7F);
    reg_write(16'h0103, 32'hFF);
    reg_expect(16'h0100, 32'd0);
    reg_expect(16'h0000, ID_VALUE);
    reg_expect(16'h0044, 32'd0);
    reg_expect(16'h0200, 32'd0);
    reg_expect(16'h000C, 32'h00000100);
    reg_expect(16'h0004, 32'd0);
    reg_expect(16'h0008, 32'd0);

    // configuration with the ports closed
    reg_write(16'h0008, 32'hFFFFFF80 | 32'(MEM_AGENT));
    reg_expect(16'h0008, {25'd0, MEM_AGENT});
    remote_count = 8;
    for (int i = 0; i < 8; i++) begin
      reg_write(16'h0100 + 16'(4 * i), {24'hFFFFFF, 1'b1, remote_id[i]});
    end
    reg_expect(16'h0100, {24'd0, 1'b1, remote_id[0]});
    reg_expect(16'h011C, {24'd0, 1'b1, remote_id[7]});
    reg_write(16'h0004, 32'hFFFFFFFF);
    reg_expect(16'h0004, 32'd1);
    port_open = 1'b1;

    // configuration writes under traffic are refused
    ack_first = 1'b0;
    ack_delay_min = 1;
    ack_delay_max = 40;
    inv_delay_min = 1;
    inv_delay_max = 40;
    local_count = 16;
    p_mreq = 40;
    p_dreq = 30;
    gen_mode = GEN_RANDOM;
    wait_cycles(300);
    reg_write(16'h0008, 32'h12);
    reg_expect(16'h000C, 32'h1, 32'h1);
    reg_expect(16'h0008, {25'd0, MEM_AGENT});
    reg_write(16'h000C, 32'h1);
    reg_expect(16'h000C, 32'h0, 32'h1);
    reg_write(16'h0104, {24'd0, 1'b1, 7'h55});
    reg_expect(16'h0104, {24'd0, 1'b1, remote_id[1]});
    reg_expect(16'h000C, 32'h1, 32'h1);
    wait_cycles(500);
    gen_mode = GEN_OFF;
    wait_quiet(5000);
    check_counters(1'b1);

    // counters clear on write
    for (int a = 16'h0010; a < 16'h0040; a += 4) begin
      reg_write(16'(a), 32'h0);
    end
    for (int a = 16'h0010; a < 16'h0040; a += 4) begin
      reg_expect(16'(a), 32'd0);
    end
    reg_write(16'h000C, 32'h3);
    reg_expect(16'h000C, 32'h100);

    // messages with other opcodes are taken and dropped
    push_port(0, make_request(4'h5, 7'd3, 12'd1, storm_line(5), 8'd0, 31'h12345), 1'b1);
    push_port(0, make_request(OP_GRANT, 7'd3, 12'd2, storm_line(5), 8'd0, 31'h12346), 1'b1);
    push_port(1, make_request(OP_SNP_FWD, remote_id[1], 12'd3, storm_line(6), 8'd0, 31'h12347), 1'b1);
    push_port(1, make_request(4'hF, remote_id[1], 12'd4, storm_line(6), 8'd0, 31'h12348), 1'b1);
    wait_cycles(200);
    reg_expect(16'h000C, 32'h100);

    // remote agent without a map entry: its ACQ and ACK are dropped and flagged
    push_port(1, make_request(OP_ACQ, 7'h00, 12'd5, storm_line(3), 8'd0, 31'h7FFF0000), 1'b0);
    wait_cycles(200);
    reg_expect(16'h000C, 32'h102);
    reg_write(16'h000C, 32'h2);
    reg_expect(16'h000C, 32'h100);
    push_port(1, make_request(OP_ACK, 7'h00, 12'd5, 34'd0, {2'd2, 6'd9}, 31'd0), 1'b1);
    wait_cycles(200);
    reg_expect(16'h000C, 32'h102);
    reg_expect(16'h0028, 32'd0);
    reg_write(16'h000C, 32'h2);

    // new memory agent and remote IDs with the ports closed
    close_ports();
    reg_write(16'h0008, 32'h33);
    for (int i = 0; i < 8; i++) begin
      remote_id[i] = 7'((i * 3 + 90) % 128);
      reg_write(16'h0100 + 16'(4 * i), {24'd0, 1'b1, remote_id[i]});
    end
    // a second entry with remote agent 0's ID: the lower entry wins
    reg_write(16'h0100 + 16'(4 * 40), {24'd0, 1'b1, remote_id[0]});
    reg_write(16'h0004, 32'd1);
    reg_expect(16'h0008, 32'h33);
    port_open = 1'b1;
    gen_mode = GEN_RANDOM;
    wait_cycles(500);
    gen_mode = GEN_OFF;
    wait_quiet(5000);
    reg_expect(16'h000C, 32'h100);
    check_counters(1'b0);
  endtask

  task automatic run_resets();
    bit [31:0] rdata;
    longint    mark;
    bit [3:0]  captured;
    bit [63:0] dout;
    // every remap entry in use, so that traffic looks up each one
    setup(64);
    ack_first = 1'b0;
    ack_delay_min = 4;
    ack_delay_max = 30;
    inv_delay_min = 4;
    inv_delay_max = 30;
    local_count = 16;
    p_mreq = 60;
    p_dreq = 40;
    for (int c = 0; c < 3; c++) begin
      rx_depth[c] = 4;
      rx_delay_min[c] = 2;
      rx_delay_max[c] = 8;
    end
    gen_mode = GEN_RANDOM;
    wait_cycles(600);

    // every remote agent was answered through its remap entry
    gen_mode = GEN_OFF;
    wait_quiet(6000);
    reg_expect(16'h000C, 32'h100);
    gen_mode = GEN_RANDOM;
    wait_cycles(600);

    // core reset in mid-traffic, with a register read waiting through it
    @(posedge clk);
    rst_n <= 1'b0;
    gen_mode = GEN_OFF;
    clear_traffic();
    id_read_done = 1'b0;
    fork
      begin
        bit [31:0] id_value;
        wait_cycles(3);
        reg_read(16'h0000, id_value);
        if (id_value != ID_VALUE) begin
          fail($sformatf("ID read across the core reset gives %08h", id_value));
        end
        id_read_done = 1'b1;
      end
    join_none
    wait_cycles(40);
    first_cycle_offer = 1'b1;
    release_pending = 1'b1;
    wait_cycles(2);
    mark = mreq_count;
    wait_links(3000);
    wait_cycles(2);
    print_figure("up_after_reset_cycles", u_ref.up_after_reset);
    while (!id_read_done) begin
      @(posedge reg_clk);
    end
    reg_expect(16'h0004, 32'd0);
    reg_expect(16'h0008, 32'd0);
    reg_expect(16'h0100, 32'd0);
    if (mreq_count != mark) begin
      fail("the request offered in the first cycle after reset was taken before the port opened");
    end

    // the reset cleared every remap entry: a dreq message from any former remote ID is dropped and flagged
    reg_write(16'h0004, 32'd1);
    port_open = 1'b1;
    for (int i = 0; i < 64; i++) begin
      push_port(1, make_request(OP_ACQ, remote_id[i], 12'(i), storm_line(500000 + i), 8'd0, {7'd126, 24'(i)}), 1'b0);
    end
    wait_cycles(400);
    if (portq[1].size() != 0) begin
      fail("dreq took no credits for the requests after reset");
    end
    reg_expect(16'h000C, 32'h102);
    reg_write(16'h000C, 32'h2);
    close_ports();
    wait_cycles(20);
    program_block(16);
    wait_cycles(400);
    if (mreq_count == mark) begin
      fail("the mesh port never took the request offered after reset");
    end
    gen_mode = GEN_RANDOM;
    wait_cycles(800);

    // register port reset with an access acknowledged but not finished, traffic running
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= 16'h0004;
    reg_wdata <= 32'd1;
    do begin
      @(posedge reg_clk);
    end while (reg_ack !== 1'b1);
    mark = mreq_count;
    reg_rst_n <= 1'b0;
    repeat (4) @(posedge reg_clk);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack stays high during the register port reset");
    end
    reg_req <= 1'b0;
    repeat (2) @(posedge reg_clk);
    if (mreq_count == mark) begin
      fail("mesh traffic stopped during the register port reset");
    end
    reg_rst_n <= 1'b1;
    reg_access(1'b0, 16'h0000, 32'd0, rdata, 1'b1);
    if (rdata != ID_VALUE) begin
      fail($sformatf("first register read after its reset gives %08h", rdata));
    end
    reg_expect(16'h0004, 32'd1);

    // TAP reset with its clock stopped, in mid-traffic
    tap_ir(4'b1111, captured);
    tap_step(1'b1, 1'b0, captured[0]);
    tap_step(1'b0, 1'b0, captured[0]);
    tap_step(1'b0, 1'b0, captured[0]);
    @(negedge jtag_tck);
    tck_run = 1'b0;
    #50;
    mark = mreq_count;
    jtag_trst_n = 1'b0;
    #100;
    jtag_trst_n = 1'b1;
    #50;
    jtag_tms = 1'b0;
    tck_run = 1'b1;
    tap_idle(4);
    expect_idcode("after the TAP reset with its clock stopped");
    if (mreq_count == mark) begin
      fail("mesh traffic stopped during the TAP reset");
    end

    // the remote sender resets its side of dreq
    peer_up[3] = 1'b0;
    wait_cycles(60);
    peer_up[3] = 1'b1;
    wait_cycles(400);

    // each receiver resets its side alone, then grants its depth and holds further credits back
    gen_mode = GEN_OFF;
    wait_quiet(6000);
    for (int c = 0; c < 3; c++) begin
      longint before_rx;
      peer_up[c] = 1'b0;
      wait_cycles(40);
      rx_withhold[c] = 1'b1;
      peer_up[c] = 1'b1;
      wait_cycles(20);
      before_rx = rx_count[c];
      case (c)
        MSNP: begin
          // forwards to local owners of lines that local agents hold
          for (int i = 0; i < 12; i++) begin
            issue_acq(i, storm_line(200000 + i));
          end
          wait_cycles(200);
          for (int i = 0; i < 12; i++) begin
            issue_acq(20 + i, storm_line(200000 + i));
          end
        end
        MRSP: begin
          for (int i = 0; i < 12; i++) begin
            issue_acq(i, storm_line(300000 + i));
          end
        end
        default: begin
          for (int i = 0; i < 12; i++) begin
            issue_acq(64 + i, storm_line(400000 + i));
          end
        end
      endcase
      wait_cycles(300);
      if (rx_count[c] - before_rx > rx_depth[c]) begin
        fail($sformatf("channel %0d sent %0d messages on %0d credits after its link came back", c,
                       rx_count[c] - before_rx, rx_depth[c]));
      end
      rx_withhold[c] = 1'b0;
      wait_quiet(6000);
    end
    check_counters(1'b1);
  endtask

  task automatic poll_mbist(input bit [9:0] expect_status, input int limit);
    bit [63:0] dout;
    bit [3:0]  captured;
    int        polls;
    bit [9:0]  last;
    tap_ir(4'b1001, captured);
    polls = 0;
    last = '0;
    do begin
      tap_dr(10, 64'd0, dout);
      polls++;
      if (dout[0] && dout[9:0] != expect_status) begin
        fail($sformatf("MBIST_STATUS reads %03h when done, expected %03h", dout[9:0], expect_status));
      end
      if (!dout[0] && dout[9:0] != 10'd0) begin
        fail($sformatf("MBIST_STATUS reads %03h before done", dout[9:0]));
      end
      if (last[0] && !dout[0]) begin
        fail("MBIST done fell without a new start");
      end
      last = dout[9:0];
    end while (!dout[0] && polls < limit);
    if (!dout[0]) begin
      fail("MBIST never finished");
    end
  endtask

  task automatic run_mbist();
    bit [3:0]  captured;
    bit [63:0] dout;
    bit [9:0]  expect_status;
    longint    start_cycle;
    longint    mark;
    bit        ready_fell;
    bit        links_fell;
    expect_status = fault_run ? 10'h3C3 : 10'h001;
    setup(8);
    if (!fault_run) begin
      ack_first = 1'b0;
      ack_delay_min = 2;
      ack_delay_max = 30;
      local_count = 16;
      p_mreq = 50;
      p_dreq = 30;
      remote_count = 8;
      gen_mode = GEN_RANDOM;
      issue_acq(2, storm_line(9));
      wait_cycles(600);
      gen_mode = GEN_OFF;
      wait_quiet(5000);
    end

    // identification and bypass
    tap_reset_pin();
    expect_idcode("after the TAP reset");
    tap_ir(4'b0001, captured);
    if (captured != 4'b0001) begin
      fail($sformatf("instruction register captures %b", captured));
    end
    expect_idcode("with IDCODE loaded");
    tap_ir(4'b1111, captured);
    tap_dr(9, 64'h0A5, dout);
    if (dout[8:0] != 9'h14A) begin
      fail($sformatf("BYPASS shifts %03h for 0A5", dout[8:0]));
    end
    tap_ir(4'b0101, captured);
    tap_dr(9, 64'h0C3, dout);
    if (dout[8:0] != 9'h186) begin
      fail($sformatf("an unused instruction shifts %03h for 0C3, not through BYPASS", dout[8:0]));
    end
    tap_ir(4'b1001, captured);
    tap_dr(10, 64'd0, dout);
    if (dout[9:0] != 10'd0) begin
      fail($sformatf("MBIST_STATUS reads %03h before any test", dout[9:0]));
    end
    check_dr_lengths();

    // start, with a request waiting at the closed port
    tap_ir(4'b1000, captured);
    tap_dr(1, 64'd1, dout);
    u_ref.tables_cleared();
    start_cycle = cycle;
    ready_fell = 1'b0;
    links_fell = 1'b0;
    fork
      begin
        while (!(ready_fell && links_fell) && cycle - start_cycle < 400) begin
          @(posedge clk);
          if (mreq_ready === 1'b0 && dreq_up === 1'b0) begin
            ready_fell = 1'b1;
          end
          if (msnp_up === 1'b0 && mrsp_up === 1'b0 && drsp_up === 1'b0) begin
            links_fell = 1'b1;
          end
        end
      end
    join_none
    wait_cycles(200);
    mark = mreq_count;
    if (!fault_run) begin
      issue_acq(3, storm_line(9));
      // a TAP reset during the test lets it run to its end
      tap_reset_pin();
    end
    poll_mbist(expect_status, 400);
    if (!ready_fell) begin
      fail("the request ports did not close during the memory test");
    end
    if (!links_fell) begin
      fail("msnp, mrsp and drsp did not go down during the memory test");
    end
    wait_links(5000);
    wait_cycles(20);
    if (mreq_ready !== 1'b1) begin
      fail("mreq did not reopen after the memory test");
    end

    // traffic after the test; the owner tables are clear
    if (!fault_run) begin
      gen_mode = GEN_RANDOM;
      wait_cycles(600);
      gen_mode = GEN_OFF;
      wait_quiet(5000);
      check_counters(1'b1);
    end

    // a core reset clears the status that the TAP reads, the TAP keeps its instruction
    @(posedge clk);
    rst_n <= 1'b0;
    clear_traffic();
    wait_cycles(20);
    release_pending = 1'b1;
    wait_links(3000);
    tap_dr(10, 64'd0, dout);
    if (dout[9:0] != 10'd0) begin
      fail($sformatf("MBIST_STATUS reads %03h after a core reset", dout[9:0]));
    end
  endtask

  task automatic run_retry();
    longint limit;
    int     victim_retries;
    int     before_retries;
    setup(4);
    ack_first = 1'b1;
    ack_delay_min = 16;
    ack_delay_max = 16;
    inv_delay_min = 16;
    inv_delay_max = 16;
    retry_delay = 2;
    gen_mode = GEN_HOT;
    hot_enable = 1'b1;
    wait_cycles(200);
    hot_third = 1'b1;
    wait_cycles(2500);
    hot_enable = 1'b0;
    limit = cycle + 3000;
    while (agent_open[8] != 0 && cycle < limit) begin
      @(posedge clk);
    end
    if (agent_open[8] != 0) begin
      fail("the ACQ for the third line of the set was never forwarded");
    end
    print_figure("retry_worst", worst_retries);
    print_figure("retry_total", retry_total);
    wait_quiet(5000);

    // a fourth line evicts one of the two; a request for the victim is retried until the owner acknowledges
    inv_watch = 1'b1;
    inv_delay_min = 300;
    inv_delay_max = 300;
    issue_acq(10, make_line(hot_slice, hot_set, 3));
    limit = cycle + 400;
    while (inv_watch && cycle < limit) begin
      @(posedge clk);
    end
    if (inv_watch) begin
      fail("no SNP_INV followed the GRANT into a full set");
    end else begin
      before_retries = int'(retry_total);
      issue_acq(9, inv_victim);
      limit = cycle + 2000;
      while (agent_open[9] != 0 && cycle < limit) begin
        @(posedge clk);
      end
      victim_retries = int'(retry_total) - before_retries;
      print_figure("evicting_line_retries", victim_retries);
      if (agent_open[9] != 0) begin
        fail("the ACQ for the evicted line was never forwarded");
      end else if (victim_retries == 0) begin
        fail("an ACQ for a line under eviction was not retried");
      end
    end
    gen_mode = GEN_OFF;
    inv_delay_min = 16;
    inv_delay_max = 16;
    wait_quiet(5000);

    // each slice in turn under a full tracker with chains and evictions
    ack_first = 1'b0;
    ack_delay_min = 40;
    ack_delay_max = 240;
    inv_delay_min = 10;
    inv_delay_max = 120;
    retry_delay = 6;
    local_count = 64;
    max_open = 2;
    for (int s = 0; s < 4; s++) begin
      gen_slice = s;
      gen_mode = GEN_HEAVY;
      wait_cycles(600);
      gen_mode = GEN_OFF;
      wait_quiet(6000);
    end
    print_figure("heavy_retries", u_ref.retries_seen);
    print_figure("heavy_evictions", u_ref.invs_seen);

    // retirement order under bursts of done heads, in each slice
    ack_first = 1'b1;
    ack_delay_min = 16;
    ack_delay_max = 16;
    inv_delay_min = 16;
    inv_delay_max = 16;
    retry_delay = 4;
    for (int s = 0; s < 4; s++) begin
      retire_burst(s, 400, 1'b0);
      retire_burst(s, 432, 1'b1);
      retire_burst(s, 464, 1'b0);
      oldest_first(s, 500);
    end
    check_counters(1'b1);
  endtask

  task automatic run_fill();
    longint phase_retries;
    setup(16);
    ack_first = 1'b0;
    ack_delay_min = 200;
    ack_delay_max = 200;
    retry_delay = 30;
    gen_slice = 2;
    gen_mode = GEN_FILL;
    wait_cycles(600);
    gen_mode = GEN_OFF;
    wait_quiet(8000);
    phase_retries = u_ref.retries_seen;
    print_figure("fill_tracker_retries", phase_retries);
    if (phase_retries == 0) begin
      fail("a slice took 600 cycles of requests with 200-cycle ACKs without a RETRY");
    end

    // 70 requesters chain on one line: more forwards than forward IDs
    for (int a = 0; a < 64; a++) begin
      issue_acq(a, make_line(2, 500, 0));
    end
    for (int a = 64; a < 70; a++) begin
      issue_acq(a, make_line(2, 500, 0));
    end
    wait_cycles(100);
    wait_quiet(8000);
    print_figure("fill_chain_retries", u_ref.retries_seen - phase_retries);
    if (u_ref.retries_seen == phase_retries) begin
      fail("70 forwards of one line were outstanding without a RETRY");
    end

    // chains on the tracker entries of every slice; the rounds with single lines use all 64 forward IDs
    chain_round(0, 4, 13);
    chain_round(12, 4, 13);
    chain_round(0, 3, 13);
    chain_round(12, 3, 13);
    chain_round(12, 4, 13);
    held_ways();
    ack_delay_min = 16;
    ack_delay_max = 16;
    check_counters(1'b1);
  endtask

  // in each slice, full sets in which one line has a forward outstanding on tracker entries 4 to 25, with the
  // entries below free again, so that evictions take low entries; two misses in each set, one after the other,
  // must both evict around the held line
  task automatic held_ways();
    int sets;
    sets = 22;
    ack_delay_min = 16;
    ack_delay_max = 16;
    inv_delay_min = 16;
    inv_delay_max = 16;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < sets; i++) begin
        issue_acq((s * 7 + i) % 64, make_line(s, 760 + i, 0));
        issue_acq((s * 7 + i + 30) % 64, make_line(s, 760 + i, 1));
      end
    end
    wait_quiet(4000);
    ack_delay_min = 400;
    ack_delay_max = 400;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) begin
        issue_acq((s * 4 + i + 40) % 64, make_line(s, 790 + i, 0));
      end
    end
    wait_cycles(60);
    ack_delay_min = 2500;
    ack_delay_max = 2500;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < sets; i++) begin
        issue_acq((s * 11 + i + 3) % 64, make_line(s, 760 + i, 0));
      end
    end
    wait_cycles(600);
    ack_delay_min = 8;
    ack_delay_max = 8;
    inv_delay_min = 8;
    inv_delay_max = 8;
    for (int i = 0; i < sets; i++) begin
      for (int k = 2; k < 4; k++) begin
        for (int s = 0; s < 4; s++) begin
          issue_acq((s * 13 + i + 5 * k) % 64, make_line(s, 760 + i, k));
        end
        wait_cycles(30);
      end
    end
    wait_quiet(4000);
  endtask

  // in each slice: lines with one forward first, then lines with a chain of the given length; nothing may be
  // retried, since every slice has a tracker entry and a forward ID for each
  task automatic chain_round(input int single, input int length, input int lines);
    longint retries_before;
    int     n;
    ack_delay_min = 300;
    ack_delay_max = 300;
    retries_before = u_ref.retries_seen;
    n = 0;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < single; i++) begin
        issue_acq(n % 2 == 0 ? n / 2 % 64 : 64 + n / 2 % 16, make_line(s, 740 + i, 0));
        n++;
      end
    end
    for (int k = 0; k < length; k++) begin
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < lines; i++) begin
          issue_acq(k % 2 == 0 ? (4 * i + k) % 64 : 64 + (2 * i + k / 2) % 16, make_line(s, 700 + i, 0));
        end
      end
    end
    wait_quiet(8000);
    if (u_ref.retries_seen != retries_before) begin
      fail($sformatf("%0d RETRY with %0d lines of %0d forwards and %0d single lines in each slice",
                     u_ref.retries_seen - retries_before, lines, length, single));
    end
  endtask

  // held ACKs of one line and opcode go to their ports now, in the order of their messages
  function automatic int release_held(input bit [33:0] line, input bit [3:0] op);
    int count;
    count = 0;
    for (int i = 0; i < held.size(); i++) begin
      if (held[i].line == line && held[i].op == op) begin
        send_ack(held[i].agent, held[i].tag, 0);
        held.delete(i);
        i--;
        count++;
      end
    end
    return count;
  endfunction

  function automatic void release_all();
    for (int i = 0; i < held.size(); i++) begin
      send_ack(held[i].agent, held[i].tag, 0);
    end
    held.delete();
    ack_hold = 1'b0;
  endfunction

  task automatic wait_held(input int count, input int limit);
    int waited;
    waited = 0;
    while (held.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (held.size() < count) begin
      fail($sformatf("%0d of %0d forwards arrived", held.size(), count));
    end
  endtask

  // a full tracker retiring at once: 26 lines of one slice, each with a GRANT and one SNP_FWD, whose SNP_FWD ACKs
  // come first and whose GRANT ACKs then come one a cycle, youngest line first. With replace, new lines take the
  // places of the 21 oldest before the chains start. Every request has an entry and a forward ID, so none is retried.
  task automatic retire_burst(input int slice, input int base, input bit replace);
    bit [33:0] lines [$];
    int        owners [$];
    longint    retries_before;
    retries_before = u_ref.retries_seen;
    ack_hold = 1'b1;
    for (int i = 0; i < 26; i++) begin
      lines.push_back(make_line(slice, base + i, 0));
      owners.push_back(i);
      issue_acq(i, lines[i]);
    end
    wait_held(26, 400);
    if (replace) begin
      for (int i = 0; i < 21; i++) begin
        void'(release_held(lines[0], OP_GRANT));
        lines.delete(0);
        owners.delete(0);
      end
      wait_cycles(80);
      for (int i = 0; i < 21; i++) begin
        lines.push_back(make_line(slice, base + 26 + i, 0));
        owners.push_back(26 + i);
        issue_acq(26 + i, lines[lines.size() - 1]);
      end
      wait_held(26, 400);
    end
    for (int i = 0; i < lines.size(); i++) begin
      issue_acq((owners[i] + 32) % 64, lines[i]);
    end
    wait_held(52, 400);
    for (int i = 0; i < lines.size(); i++) begin
      void'(release_held(lines[i], OP_SNP_FWD));
    end
    wait_cycles(80);
    for (int i = lines.size() - 1; i >= 0; i--) begin
      void'(release_held(lines[i], OP_GRANT));
    end
    release_all();
    wait_quiet(4000);
    if (u_ref.retries_seen != retries_before) begin
      fail($sformatf("slice %0d retried %0d requests of a burst that fits its tracker", slice,
                     u_ref.retries_seen - retries_before));
    end
  endtask

  // oldest done line first: ten one-forward lines are older than line B, whose 26 SNP_FWDs are done, and an
  // eviction follows B. With the tracker full, B's GRANT and then the ten GRANTs are acknowledged and ten new
  // requests follow. Each older line must retire ahead of B's chain and free its entry in time for one of them.
  task automatic oldest_first(input int slice, input int base);
    bit [33:0] line_b;
    longint    retries_before;
    issue_acq(28, make_line(slice, base + 12, 0));
    issue_acq(29, make_line(slice, base + 12, 1));
    wait_quiet(3000);
    ack_hold = 1'b1;
    for (int i = 0; i < 10; i++) begin
      issue_acq(32 + i, make_line(slice, base + i, 0));
    end
    wait_held(10, 200);
    line_b = make_line(slice, base + 10, 0);
    issue_acq(1, line_b);
    wait_held(11, 200);
    for (int k = 0; k < 26; k++) begin
      issue_acq(2 + k, line_b);
    end
    wait_held(37, 400);
    issue_acq(30, make_line(slice, base + 12, 2));
    wait_held(39, 200);
    for (int i = 0; i < held.size(); i++) begin
      if (held[i].op == OP_SNP_INV || held[i].line == make_line(slice, base + 12, 2)) begin
        send_ack(held[i].agent, held[i].tag, 0);
        held.delete(i);
        i--;
      end
    end
    wait_cycles(80);
    for (int i = 0; i < 15; i++) begin
      issue_acq(44 + i, make_line(slice, base + 13 + i, 0));
    end
    wait_held(52, 600);
    void'(release_held(line_b, OP_SNP_FWD));
    wait_cycles(80);
    retries_before = u_ref.retries_seen;
    void'(release_held(line_b, OP_GRANT));
    for (int i = 0; i < 10; i++) begin
      void'(release_held(make_line(slice, base + i, 0), OP_GRANT));
    end
    wait_cycles(1);
    for (int i = 0; i < 10; i++) begin
      issue_acq(i, make_line(slice, base + 30 + i, 0));
    end
    wait_cycles(120);
    if (u_ref.retries_seen != retries_before) begin
      fail($sformatf("slice %0d retried a request while its oldest done lines could have freed entries", slice));
    end
    release_all();
    wait_quiet(4000);
  endtask

  // egress buffer full behind the merge: with no msnp or mrsp credits, one GRANT waits in the slice while eight
  // evicting requests follow one a cycle, two messages each. req_ready must fall in time, so none is lost.
  task automatic egress_fill(input int slice, input int base);
    for (int i = 0; i < 8; i++) begin
      issue_acq(40 + i, make_line(slice, base + i, 0));
      issue_acq(48 + i, make_line(slice, base + i, 1));
    end
    for (int i = 0; i < 3; i++) begin
      issue_acq(20 + i, make_line(slice, base + 10 + i, 0));
    end
    wait_quiet(3000);
    peer_up[MSNP] = 1'b0;
    peer_up[MRSP] = 1'b0;
    wait_cycles(10);
    rx_withhold[MSNP] = 1'b1;
    rx_withhold[MRSP] = 1'b1;
    peer_up[MSNP] = 1'b1;
    peer_up[MRSP] = 1'b1;
    wait_cycles(20);
    for (int i = 0; i < 3; i++) begin
      issue_acq(23 + i, make_line(slice, base + 10 + i, 0));
    end
    for (int i = 0; i < 4; i++) begin
      issue_acq(i, make_line(slice, base + 20 + i, 0));
    end
    wait_cycles(60);
    for (int i = 0; i < 8; i++) begin
      issue_acq(4 + i, make_line(slice, base + i, 2));
    end
    wait_cycles(100);
    rx_withhold[MSNP] = 1'b0;
    rx_withhold[MRSP] = 1'b0;
    wait_quiet(4000);
  endtask

  task automatic run_random();
    int seed;
    int phases;
    if ($value$plusargs("seed=%d", seed)) begin
      rng_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'h100000001B3);
    end
    void'(rnd());
    setup(16);
    ack_first = rnd_range(0, 1) == 1;
    ack_delay_min = 1;
    ack_delay_max = rnd_range(20, 80);
    inv_delay_min = 1;
    inv_delay_max = rnd_range(10, 60);
    retry_delay = rnd_range(1, 12);
    local_count = rnd_range(8, 64);
    p_mreq = rnd_range(30, 90);
    p_dreq = rnd_range(20, 80);
    max_open = rnd_range(1, 3);
    for (int c = 0; c < 3; c++) begin
      rx_depth[c] = rnd_range(2, 16);
      rx_delay_min[c] = 0;
      rx_delay_max[c] = rnd_range(1, 10);
    end
    $display("random: ack_first %0d ack %0d..%0d local %0d p %0d/%0d open %0d depth %0d/%0d/%0d", ack_first,
             ack_delay_min, ack_delay_max, local_count, p_mreq, p_dreq, max_open, rx_depth[0], rx_depth[1],
             rx_depth[2]);
    gen_mode = GEN_RANDOM;
    phases = 12;
    for (int i = 0; i < phases; i++) begin
      int c;
      c = rnd_range(0, 4);
      if (c < 3) begin
        rx_withhold[c] = 1'b1;
      end
      wait_cycles(rnd_range(100, 600));
      for (int k = 0; k < 3; k++) begin
        rx_withhold[k] = 1'b0;
      end
    end
    gen_mode = GEN_OFF;
    wait_quiet(8000);
    print_figure("random_forwards", u_ref.forwards_seen);
    print_figure("random_retries", u_ref.retries_seen);
    print_figure("random_evictions", u_ref.invs_seen);
    check_counters(1'b1);
  endtask

  // watchdog
  initial begin
    #(200us);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  task automatic finish_run();
    int model_errors;
    model_errors = u_ref.final_check(rst_n === 1'b1 && dreq_up === 1'b1);
    $display("summary: %0d GRANT, %0d forwards, %0d RETRY, %0d SNP_INV, %0d ACK; received %0d/%0d/%0d; sent %0d/%0d",
             u_ref.grants_seen, u_ref.forwards_seen, u_ref.retries_seen, u_ref.invs_seen, u_ref.acks_seen,
             rx_count[MSNP], rx_count[MRSP], rx_count[DRSP], mreq_count, dreq_count);
    print_figure("cycles", cycle);
    if (errors == 0 && u_ref.errors == 0) begin
      $display("BENCH PASS");
    end else if (errors != 0) begin
      $display("BENCH FAIL %s (%0d testbench and %0d model errors)", first_error, errors, u_ref.errors);
    end else begin
      $display("BENCH FAIL %s (%0d model errors)", u_ref.first_error, u_ref.errors);
    end
    $finish;
  endtask

  // sequence of a run
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "storm";
    end
    fault_run = $test$plusargs("fault_fakeregfile_128x64");
    wait_cycles(20);
    @(negedge jtag_tck);
    jtag_trst_n <= 1'b1;
    @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    release_pending = 1'b1;
    wait_cycles(2);
    case (test)
      "storm": run_storm(1'b0);
      "onestorm": run_storm(1'b1);
      "drsp_hold": run_drsp_hold();
      "cfg": run_cfg();
      "resets": run_resets();
      "mbist": run_mbist();
      "retry": run_retry();
      "fill": run_fill();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
