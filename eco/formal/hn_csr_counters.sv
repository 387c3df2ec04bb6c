// one event counter, checked from one clk edge to the next
module hn_csr_counter_check #(
  parameter logic [15:0] ADDRESS  = 16'h0010,
  parameter bit          SATURATE = 1'b1
) (
  input logic        clk,
  input logic        start,
  input logic        armed,
  input logic        reset,
  input logic        write,
  input logic [15:0] address,
  input logic        count,
  input logic [31:0] value,
  input logic        hit,
  input logic        low_full,
  input logic        saturated
);

  logic        clear;
  logic        reset_q;
  logic        clear_q;
  logic        count_q;
  logic [31:0] value_q;

  assign clear = write && address == ADDRESS;

  always_ff @(posedge clk) begin
    reset_q <= reset;
    clear_q <= clear;
    count_q <= count;
    value_q <= value;
  end

  // the proof starts from any count, with the lookahead flops that every count reached from reset has
  always_comb begin
    if (start) begin
      assume (low_full == &value[15:0]);
      assume (!SATURATE || saturated == &value);
    end else begin
      decode_tracks: assert (hit == (address == ADDRESS));
      low_full_tracks: assert (low_full == &value[15:0]);
      if (SATURATE) begin
        saturated_tracks: assert (saturated == &value);
      end
    end

    // every branch has a cover beside its assertion, so that none of them is proven for want of a trace
    if (armed) begin
      if (reset_q || clear_q) begin
        cleared: assert (value == '0);
        cleared_reached: cover (count_q && value_q != '0);
      end else if (!count_q) begin
        held: assert (value == value_q);
        held_reached: cover (value_q != '0);
      end else if (!(&value_q)) begin
        counted: assert (value == value_q + 32'd1);
        counted_reached: cover (&value_q[15:0]);
      end else if (SATURATE) begin
        saturates: assert (value == '1);
        saturates_reached: cover (1'b1);
      end else begin
        wraps: assert (value == '0);
        wraps_reached: cover (1'b1);
      end
    end
  end

endmodule

module hn_csr_counters (
  input logic        clk,
  input logic        rst_n,
  input logic        write,
  input logic [15:0] addr_c,
  input logic [11:0] counter_hit,
  input logic        sel_parity_count,
  input logic [3:0]  sts_retry,
  input logic [3:0]  sts_ack_drop,
  input logic [3:0]  sts_fwd,
  input logic        parity_error,
  input logic [31:0] counter [3][4],
  input logic [31:0] parity_count,
  input logic        parity_low_full,
  input logic        parity_saturated
);

  logic        start = 1'b1;
  logic        armed = 1'b0;
  logic [15:0] address;
  logic [3:0]  events [3];

  // the address decode is known from the first edge on, so the steps are checked from the second
  always_ff @(posedge clk) begin
    start   <= 1'b0;
    armed   <= !start;
    address <= addr_c;
  end

  always_comb begin
    phase_order: assert (!(start && armed));
  end

  assign events = '{sts_retry, sts_ack_drop, sts_fwd};

  // retry, drop and forward counters of slices 0 to 3, from 0x0010
  for (genvar g = 0; g < 3; g++) begin : g_group
    for (genvar s = 0; s < 4; s++) begin : g_slice
      hn_csr_counter_check #(
        .ADDRESS  (16'h0010 + 16'(16 * g + 4 * s)),
        .SATURATE (g < 2)
      ) u_check (
        .clk       (clk),
        .start     (start),
        .armed     (armed),
        .reset     (!rst_n),
        .write     (write),
        .address   (address),
        .count     (events[g][s]),
        .value     (counter[g][s]),
        .hit       (counter_hit[4 * g + s]),
        .low_full  (hn_csr.g_group[g].g_slice[s].low_full),
        .saturated (hn_csr.g_group[g].g_slice[s].saturated)
      );
    end
  end

  hn_csr_counter_check #(
    .ADDRESS  (16'h0040),
    .SATURATE (1'b1)
  ) u_parity (
    .clk       (clk),
    .start     (start),
    .armed     (armed),
    .reset     (!rst_n),
    .write     (write),
    .address   (address),
    .count     (parity_error),
    .value     (parity_count),
    .hit       (sel_parity_count),
    .low_full  (parity_low_full),
    .saturated (parity_saturated)
  );

endmodule

bind hn_csr hn_csr_counters u_counters (.*);
