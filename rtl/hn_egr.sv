module hn_egr
  import hn_pkg::*;
#(
  parameter int SLOTS = 16,
  localparam int SW = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // up to two messages a cycle from C3, the first one older
  input  logic                 new0_valid,
  input  msg_t                 new0_msg,
  input  logic [1:0]           new0_channel,
  input  logic                 new1_valid,
  input  msg_t                 new1_msg,
  input  logic [1:0]           new1_channel,

  // a channel ready in this cycle takes one message in the next
  input  logic [CHANNELS-1:0]  fwd_ready,
  output logic                 fwd_valid,
  output msg_t                 fwd_data,

  output logic [SW:0]          used_count
);

  logic [3:0]       channel_ready;
  logic [SLOTS-1:0] valid;
  msg_t             msg [SLOTS];
  logic [1:0]       channel [SLOTS];

  // older_than[i][j] for i < j: slot i was written before slot j
  logic [SLOTS-1:0] older_than [SLOTS];

  // oldest queued message whose channel is ready
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] pick;
  logic             queued_go;
  msg_t             queued_msg;

  // channel code 3 is never written
  assign channel_ready = {1'b0, fwd_ready};

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      ready[i] = valid[i] && channel_ready[channel[i]];
    end
    for (int i = 0; i < SLOTS; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        if (j < i) begin
          blocked = blocked | (ready[j] & older_than[j][i]);
        end else if (j > i) begin
          blocked = blocked | (ready[j] & ~older_than[i][j]);
        end
      end
      pick[i] = ready[i] & ~blocked;
    end
    queued_go  = |ready;
    queued_msg = '0;
    for (int i = 0; i < SLOTS; i++) begin
      queued_msg = queued_msg | (msg[i] & {MSG_W{pick[i]}});
    end
  end

  // new messages go straight out when nothing older can
  logic new0_go;
  logic new1_go;
  logic new0_put;
  logic new1_put;

  assign new0_go  = new0_valid && channel_ready[new0_channel] && !queued_go;
  assign new1_go  = new1_valid && channel_ready[new1_channel] && !queued_go && !new0_go;
  assign new0_put = new0_valid && !new0_go;
  assign new1_put = new1_valid && !new1_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
    end else begin
      fwd_valid <= queued_go || new0_go || new1_go;
    end
  end

  always_ff @(posedge clk) begin
    if (queued_go) begin
      fwd_data <= queued_msg;
    end else if (new0_go) begin
      fwd_data <= new0_msg;
    end else if (new1_go) begin
      fwd_data <= new1_msg;
    end
  end

  // free slots for the messages left over
  logic             free_any;
  logic             free_more;
  logic [SW-1:0]    free_low;
  logic [SW-1:0]    free_high;
  logic [SW-1:0]    put0_slot;
  logic [SW-1:0]    put1_slot;
  logic [SLOTS-1:0] put0_hot;
  logic [SLOTS-1:0] put1_hot;

  hn_first #(
    .WIDTH   (SLOTS),
    .HIGHEST (1'b0)
  ) u_free_low (
    .bits  (~valid),
    .found (free_any),
    .index (free_low)
  );

  hn_first #(
    .WIDTH   (SLOTS),
    .HIGHEST (1'b1)
  ) u_free_high (
    .bits  (~valid),
    .found (free_more),
    .index (free_high)
  );

  always_comb begin
    put0_slot = free_low;
    put1_slot = new0_put ? free_high : free_low;
    for (int i = 0; i < SLOTS; i++) begin
      put0_hot[i] = new0_put && put0_slot == SW'(i);
      put1_hot[i] = new1_put && put1_slot == SW'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~(pick & {SLOTS{queued_go}})) | put0_hot | put1_hot;
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;

    hn_clkgate u_gate (
      .clk     (clk),
      .en      (put0_hot[i] || put1_hot[i]),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    msg_t       msg_q;
    logic [1:0] channel_q;

    always_ff @(posedge slot_clk) begin
      msg_q     <= put0_hot[i] ? new0_msg : new1_msg;
      channel_q <= put0_hot[i] ? new0_channel : new1_channel;
    end

    assign msg[i]     = msg_q;
    assign channel[i] = channel_q;
  end

`ifndef SYNTHESIS
  // checks start after this unit's own reset, since a random or all-ones start means nothing before it
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the ready rule of the slice keeps room for every message in flight
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(new0_put || new1_put) || free_any);
      assert (!(new0_put && new1_put) || (free_more && free_low != free_high));
    end
  end
`endif

  // a written slot is younger than every other; the second message is younger than the first
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (put1_hot[i]) begin
          older_than[i][j] <= 1'b0;
        end else if (put1_hot[j]) begin
          older_than[i][j] <= 1'b1;
        end else if (put0_hot[i]) begin
          older_than[i][j] <= 1'b0;
        end else if (put0_hot[j]) begin
          older_than[i][j] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    used_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      used_count = used_count + (SW + 1)'(valid[i]);
    end
  end

endmodule
