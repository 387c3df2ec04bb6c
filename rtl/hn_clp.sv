module hn_clp
  import hn_pkg::*;
#(
  parameter int DEPTH = TRK_DEPTH,
  localparam int IW = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // acknowledge
  input  logic                 ack_valid,
  input  logic [FID_W-1:0]     ack_fid,
  output logic                 ack_drop,

  // new chains from C3: a requested line and the line it evicts
  input  logic                 alloc_en,
  input  logic [IW-1:0]        alloc_idx,
  input  logic [FID_W-1:0]     alloc_fid,
  input  logic                 victim_en,
  input  logic [IW-1:0]        victim_idx,
  input  logic [FID_W-1:0]     victim_fid,

  // forward appended to a chain in C3
  input  logic                 append_en,
  input  logic [IW-1:0]        append_idx,
  input  logic [FID_W-1:0]     append_fid,
  input  logic [AGENT_W-1:0]   append_agent,
  input  logic [TXN_W-1:0]     append_txn,

  // free forward IDs for C3
  output logic                 fid_a_valid,
  output logic [FID_W-1:0]     fid_a,
  output logic                 fid_b_valid,
  output logic [FID_W-1:0]     fid_b,

  output logic [DEPTH-1:0]     live,

  // chain table
  output logic                 table_ren,
  output logic [FID_W-1:0]     table_raddr,
  input  logic [FID_W-1:0]     table_rsucc,
  output logic                 table_wen,
  output logic [FID_W-1:0]     table_waddr,
  output logic [63:0]          table_wdata
);

  localparam int FIDS = FWD_IDS;

  // chain head and the next two forwards of each line
  logic [FID_W-1:0] head [DEPTH];
  logic [FID_W-1:0] next1 [DEPTH];
  logic [FID_W-1:0] next2 [DEPTH];
  logic [FID_W-1:0] tail [DEPTH];
  logic [DEPTH-1:0] valid1;
  logic [DEPTH-1:0] valid2;
  logic [DEPTH-1:0] done0;
  logic [DEPTH-1:0] done1;
  logic [DEPTH-1:0] done2;

  // forward ID state
  logic [FIDS-1:0]  used;
  logic [FIDS-1:0]  done;
  logic [FIDS-1:0]  reserved;

  // refill of the second copy in flight
  logic             refill_valid;
  logic [IW-1:0]    refill_idx;
  logic [FID_W-1:0] refill_addr;

  // oldest-first order: older_than[i][j] for i < j means i was allocated before j
  logic [DEPTH-1:0] older_than [DEPTH];

  // acknowledge decode
  logic [FIDS-1:0]  ack_hot;
  logic             ack_good;

  always_comb begin
    for (int f = 0; f < FIDS; f++) begin
      ack_hot[f] = ack_valid && ack_fid == FID_W'(f);
    end
    ack_good = |(ack_hot & used & ~done);
  end

  // effective second copy: the refill read lands this cycle
  logic [DEPTH-1:0] refill_hit;
  logic [FID_W-1:0] next2_eff [DEPTH];
  logic [DEPTH-1:0] valid2_eff;
  logic [DEPTH-1:0] done0_now;
  logic [DEPTH-1:0] done1_now;
  logic [DEPTH-1:0] done2_now;
  logic             refill_done;

  assign refill_done = done[table_rsucc] || (ack_valid && ack_fid == table_rsucc);

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      refill_hit[e] = refill_valid && refill_idx == IW'(e);
      next2_eff[e]  = refill_hit[e] ? table_rsucc : next2[e];
      valid2_eff[e] = refill_hit[e] ? refill_addr != tail[e] : valid2[e];
      done0_now[e]  = done0[e] || (ack_valid && ack_fid == head[e]);
      done1_now[e]  = done1[e] || (ack_valid && ack_fid == next1[e]);
      done2_now[e]  = refill_hit[e] ? refill_done : done2[e] || (ack_valid && ack_fid == next2[e]);
    end
  end

  // oldest line whose head forward is done
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] pick;
  logic             retire;
  logic [IW-1:0]    pick_idx;

  always_comb begin
    ready = live & done0_now;
    for (int i = 0; i < DEPTH; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          blocked = blocked | (ready[j] & older_than[j][i]);
        end else if (j > i) begin
          blocked = blocked | (ready[j] & ~older_than[i][j]);
        end
      end
      pick[i] = ready[i] & ~blocked;
    end
    retire   = |ready;
    pick_idx = '0;
    for (int e = 0; e < DEPTH; e++) begin
      pick_idx = pick_idx | (IW'(e) & {IW{pick[e]}});
    end
  end

  // refill read of the retiring line's new second copy
  always_comb begin
    table_raddr = '0;
    table_ren   = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      table_raddr = table_raddr | (next2_eff[e] & {FID_W{pick[e]}});
      table_ren   = table_ren | (valid2_eff[e] & pick[e]);
    end
  end

  // place of an appended forward after this cycle's retirement
  logic append_live;
  logic append_valid1;
  logic append_valid2;
  logic append_beyond;
  logic append_retire;
  logic to_head;
  logic to_next1;
  logic to_next2;

  always_comb begin
    append_live   = 1'b0;
    append_valid1 = 1'b0;
    append_valid2 = 1'b0;
    append_beyond = 1'b0;
    append_retire = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (append_idx == IW'(e)) begin
        append_live   = live[e];
        append_valid1 = valid1[e];
        append_valid2 = valid2_eff[e];
        append_beyond = valid2_eff[e] && next2_eff[e] != tail[e];
        append_retire = pick[e];
      end
    end
    if (append_retire) begin
      to_head  = !append_valid1;
      to_next1 = append_valid1 && !append_valid2;
      to_next2 = append_valid2 && !append_beyond;
    end else begin
      to_head  = !append_live;
      to_next1 = append_live && !append_valid1;
      to_next2 = append_valid1 && !append_valid2;
    end
  end

  // per-line chain state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live   <= '0;
      valid1 <= '0;
      valid2 <= '0;
      done0  <= '0;
      done1  <= '0;
      done2  <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        logic app;
        app = append_en && append_idx == IW'(e);
        if (alloc_en && alloc_idx == IW'(e)) begin
          live[e]   <= 1'b1;
          valid1[e] <= 1'b0;
          valid2[e] <= 1'b0;
          done0[e]  <= 1'b0;
          done1[e]  <= 1'b0;
          done2[e]  <= 1'b0;
        end else if (victim_en && victim_idx == IW'(e)) begin
          live[e]   <= 1'b1;
          valid1[e] <= 1'b0;
          valid2[e] <= 1'b0;
          done0[e]  <= 1'b0;
          done1[e]  <= 1'b0;
          done2[e]  <= 1'b0;
        end else begin
          if (pick[e]) begin
            live[e]   <= valid1[e] || (app && to_head);
            valid1[e] <= valid2_eff[e] || (app && to_next1);
            valid2[e] <= app && to_next2;
            done0[e]  <= done1_now[e] && !(app && to_head);
            done1[e]  <= done2_now[e] && !(app && to_next1);
            done2[e]  <= 1'b0;
          end else begin
            live[e]   <= live[e] || (app && to_head);
            valid1[e] <= valid1[e] || (app && to_next1);
            valid2[e] <= valid2_eff[e] || (app && to_next2);
            done0[e]  <= done0_now[e] && !(app && to_head);
            done1[e]  <= done1_now[e] && !(app && to_next1);
            done2[e]  <= done2_now[e] && !(app && to_next2);
          end
        end
      end
    end
  end

  // forward IDs of the copies, written without reset
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic app;
      app = append_en && append_idx == IW'(e);
      if (alloc_en && alloc_idx == IW'(e)) begin
        head[e] <= alloc_fid;
        tail[e] <= alloc_fid;
      end else if (victim_en && victim_idx == IW'(e)) begin
        head[e] <= victim_fid;
        tail[e] <= victim_fid;
      end else begin
        if (app) begin
          tail[e] <= append_fid;
        end
        if (pick[e]) begin
          head[e]  <= (app && to_head) ? append_fid : next1[e];
          next1[e] <= (app && to_next1) ? append_fid : next2_eff[e];
          next2[e] <= append_fid;
        end else begin
          if (app && to_head) begin
            head[e] <= append_fid;
          end
          if (app && to_next1) begin
            next1[e] <= append_fid;
          end
          next2[e] <= (app && to_next2) ? append_fid : next2_eff[e];
        end
      end
    end
  end

  // refill pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid <= 1'b0;
    end else begin
      refill_valid <= table_ren;
    end
  end

  always_ff @(posedge clk) begin
    refill_idx  <= pick_idx;
    refill_addr <= table_raddr;
  end

  // chain table link from the old tail; an empty chain has no tail to link
  assign table_wen   = append_en && append_live;
  assign table_waddr = tail[append_idx];
  assign table_wdata = {39'd0, append_txn, append_agent, append_fid};

`ifndef SYNTHESIS
  // checks start after this unit's own reset, since a random or all-ones start means nothing before it
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // an append names a tracker entry, so the tail read stays inside the DEPTH rows
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && append_en) begin
      assert (int'(append_idx) < DEPTH);
    end
  end
`endif

  // allocation order
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (alloc_en && alloc_idx == IW'(i)) begin
          older_than[i][j] <= 1'b0;
        end else if (alloc_en && alloc_idx == IW'(j)) begin
          older_than[i][j] <= 1'b1;
        end else if (victim_en && victim_idx == IW'(i)) begin
          older_than[i][j] <= 1'b0;
        end else if (victim_en && victim_idx == IW'(j)) begin
          older_than[i][j] <= 1'b1;
        end
      end
    end
  end

  // forward ID pool: retired IDs return one cycle after their retirement
  logic             retire_q;
  logic [FID_W-1:0] retire_fid_q;
  logic [FID_W-1:0] retire_fid;

  always_comb begin
    retire_fid = '0;
    for (int e = 0; e < DEPTH; e++) begin
      retire_fid = retire_fid | (head[e] & {FID_W{pick[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q <= 1'b0;
    end else begin
      retire_q <= retire;
    end
  end

  always_ff @(posedge clk) begin
    retire_fid_q <= retire_fid;
  end

  logic [FIDS-1:0] take;
  logic [FIDS-1:0] free_hot;

  always_comb begin
    for (int f = 0; f < FIDS; f++) begin
      take[f] = (alloc_en && alloc_fid == FID_W'(f)) ||
                (victim_en && victim_fid == FID_W'(f)) ||
                (append_en && append_fid == FID_W'(f));
      free_hot[f] = retire_q && retire_fid_q == FID_W'(f);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      done <= '0;
    end else begin
      used <= (used & ~free_hot) | take;
      done <= (done & ~free_hot & ~take) | (ack_hot & used & ~done);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_drop <= 1'b0;
    end else begin
      ack_drop <= ack_valid && !ack_good;
    end
  end

  // two free IDs held ready for C3, marked in reserved so the pool search starts from flops
  logic [FIDS-1:0]  pool;
  logic [FID_W-1:0] pool_low;
  logic [FID_W-1:0] pool_high;
  logic             pool_any;
  logic             pool_two;
  logic             pool_more;
  logic             take_a;
  logic             take_b;
  logic             fill_a;
  logic             fill_b;
  logic             fid_a_valid_next;
  logic             fid_b_valid_next;
  logic [FID_W-1:0] fid_a_next;
  logic [FID_W-1:0] fid_b_next;

  assign pool = ~used & ~reserved;

  hn_first #(
    .WIDTH   (FIDS),
    .HIGHEST (1'b0)
  ) u_pool_low (
    .bits  (pool),
    .found (pool_any),
    .index (pool_low)
  );

  hn_first #(
    .WIDTH   (FIDS),
    .HIGHEST (1'b1)
  ) u_pool_high (
    .bits  (pool),
    .found (pool_more),
    .index (pool_high)
  );

  assign pool_two = pool_more && pool_low != pool_high;
  assign take_a   = fid_a_valid && take[fid_a];
  assign take_b   = fid_b_valid && take[fid_b];
  assign fill_a   = !fid_a_valid || take_a;
  assign fill_b   = !fid_b_valid || take_b;

  always_comb begin
    fid_a_next       = fid_a;
    fid_b_next       = fid_b;
    fid_a_valid_next = fid_a_valid && !take_a;
    fid_b_valid_next = fid_b_valid && !take_b;
    if (fill_a && pool_any) begin
      fid_a_next       = pool_low;
      fid_a_valid_next = 1'b1;
      if (fill_b && pool_two) begin
        fid_b_next       = pool_high;
        fid_b_valid_next = 1'b1;
      end
    end else if (fill_b && pool_any) begin
      fid_b_next       = pool_high;
      fid_b_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fid_a_valid <= 1'b0;
      fid_b_valid <= 1'b0;
      fid_a       <= '0;
      fid_b       <= '0;
      reserved    <= '0;
    end else begin
      fid_a_valid <= fid_a_valid_next;
      fid_b_valid <= fid_b_valid_next;
      fid_a       <= fid_a_next;
      fid_b       <= fid_b_next;
      for (int f = 0; f < FIDS; f++) begin
        reserved[f] <= (fid_a_valid_next && fid_a_next == FID_W'(f)) ||
                       (fid_b_valid_next && fid_b_next == FID_W'(f));
      end
    end
  end

endmodule
