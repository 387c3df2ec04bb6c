module hn_merge
  import hn_pkg::*;
#(
  parameter logic [CRD_W-1:0] IDLE_CREDIT [CHANNELS] = '{CRD_W'(0), CRD_W'(0), CRD_W'(D2D_DEPTH)}
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // slices
  input  logic                fwd_valid [4],
  input  logic [MSG_W-1:0]    fwd_data [4],
  output logic [CHANNELS-1:0] fwd_ready [4],

  // channel credits; a channel that is down holds its idle credit count
  input  logic [CHANNELS-1:0] credit_in,
  input  logic [CHANNELS-1:0] link_up,

  // channel outputs
  output logic                out_valid [CHANNELS],
  output logic [MSG_W-1:0]    out_data [CHANNELS]
);

  logic [1:0]       in_channel [4];
  logic [3:0]       buffer_valid [CHANNELS];
  logic [MSG_W-1:0] buffer_head [CHANNELS][4];
  logic [3:0]       grant [CHANNELS];

  // fwd_ready leaves a flop set from the merge's own state, because the slice uses it too late for a round trip
  // through this logic. When the flop is set, the messages allowed by the current and the previous permit may still
  // arrive and the next pop is unknown, so both count as arrivals and the pop as missing. At one message a cycle an
  // entry waits for its grant while two permits are in flight, which needs three entries (two give 2 in 3 cycles).
  localparam int DEPTH = 3;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign in_channel[s] = msg_channel(msg_t'(fwd_data[s]));

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      logic       arrive;
      logic [1:0] count;
      logic       permit;
      logic       permit_last;
      logic [2:0] load;

      assign arrive = fwd_valid[s] && in_channel[s] == 2'(c);

      hn_queue #(
        .WIDTH (MSG_W),
        .DEPTH (DEPTH)
      ) u_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (arrive),
        .push_data (fwd_data[s]),
        .pop       (grant[c][s]),
        .valid     (buffer_valid[c][s]),
        .head      (buffer_head[c][s]),
        .count     (count)
      );

      // entries held once every permitted message has arrived
      assign load = 3'(count) - 3'(grant[c][s]) + 3'(permit_last) + 3'(permit);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          permit      <= 1'b0;
          permit_last <= 1'b0;
        end else begin
          permit      <= load < 3'(DEPTH);
          permit_last <= permit;
        end
      end

      assign fwd_ready[s][c] = permit;

`ifndef SYNTHESIS
      // checks start after this unit's own reset, since a random or all-ones start means nothing before it
      logic reset_seen;

      initial reset_seen = 1'b0;

      always @(posedge clk) begin
        if (!rst_n) begin
          reset_seen <= 1'b1;
        end
      end

      // every arrival was permitted and finds room
      always_ff @(posedge clk) begin
        if (rst_n && reset_seen) begin
          assert (!arrive || permit_last);
          assert (!arrive || count != 2'(DEPTH));
        end
      end
`endif
    end
  end

  // round robin over the slices for each channel, gated by its credits
  for (genvar c = 0; c < CHANNELS; c++) begin : g_out
    logic [CRD_W-1:0] credit;
    logic [CRD_W-1:0] credit_next;
    logic             credit_ok;
    logic [3:0]       request;
    logic [1:0]       last;
    logic [1:0]       pick;
    logic             send;
    logic             data_clk;
    logic [MSG_W-1:0] data;

    assign request = buffer_valid[c] & {4{credit_ok}};

    always_comb begin
      pick = last;
      send = 1'b0;
      for (int k = 1; k <= 4; k++) begin
        if (!send && request[2'(last + 2'(k))]) begin
          pick = 2'(last + 2'(k));
          send = 1'b1;
        end
      end
    end

    for (genvar s = 0; s < 4; s++) begin : g_grant
      assign grant[c][s] = send && pick == 2'(s);
    end

    // the nonzero flag is kept in a flop to shorten the path to fwd_ready
    always_comb begin
      credit_next = credit;
      if (!link_up[c]) begin
        credit_next = IDLE_CREDIT[c];
      end else if (credit_in[c] && !send) begin
        credit_next = credit + 1'b1;
      end else if (send && !credit_in[c]) begin
        credit_next = credit - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit    <= IDLE_CREDIT[c];
        credit_ok <= IDLE_CREDIT[c] != '0;
      end else begin
        credit    <= credit_next;
        credit_ok <= credit_next != '0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last         <= 2'd3;
        out_valid[c] <= 1'b0;
      end else begin
        out_valid[c] <= send;
        if (send) begin
          last <= pick;
        end
      end
    end

    hn_clkgate u_data_gate (
      .clk     (clk),
      .en      (send),
      .test_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= buffer_head[c][pick];
    end

    assign out_data[c] = data;
  end

endmodule
