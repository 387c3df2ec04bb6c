`timescale 1ns/1ps

module hn_merge_assert_tb;
  import hn_pkg::*;

  logic clk = 1'b0;

  always #0.625 clk = ~clk;

  logic                rst_n;
  logic                fwd_valid [4];
  logic [MSG_W-1:0]    fwd_data [4];
  logic [CHANNELS-1:0] fwd_ready [4];
  logic                out_valid [CHANNELS];
  logic [MSG_W-1:0]    out_data [CHANNELS];

  // every channel down, so channels 0 and 1 hold no credit and nothing leaves the buffers
  hn_merge dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .fwd_valid (fwd_valid),
    .fwd_data  (fwd_data),
    .fwd_ready (fwd_ready),
    .credit_in ('0),
    .link_up   ('0),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // an all-zero message goes to the response channel
  initial begin
    for (int s = 0; s < 4; s++) begin
      fwd_valid[s] = 1'b0;
      fwd_data[s]  = '0;
    end
  end

  task automatic send(input logic valid);
    @(negedge clk);
    fwd_valid[0] = valid;
  endtask

  // slice 0 sends only where the response channel was ready in the cycle before
  task automatic send_as_permitted(input int cycles);
    logic permitted;
    permitted = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      fwd_valid[0] = permitted;
      permitted = fwd_ready[0][CH_MRSP];
    end
  endtask

  string name;

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "give +case=NAME");
    end
    rst_n = 1'b1;

    // from an all-ones start each buffer reads as full, so every message breaks the room rule until reset
    if (name == "before_reset") begin
      repeat (4) send(1'b1);
    end

    send(1'b0);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    $display("CASE %s reset released at %0t", name, $time);

    case (name)
      "before_reset": begin
        send_as_permitted(12);
      end
      "no_permit": begin
        send(1'b1);
        $display("CASE %s message before its permit at %0t", name, $time);
      end
      "no_room": begin
        send_as_permitted(12);
        force dut.g_slice[0].g_channel[CH_MRSP].permit_last = 1'b1;
        send(1'b1);
        $display("CASE %s message into a full buffer at %0t", name, $time);
        @(negedge clk);
        release dut.g_slice[0].g_channel[CH_MRSP].permit_last;
      end
      default: $fatal(1, "unknown case %s", name);
    endcase

    send(1'b0);
    repeat (4) @(negedge clk);
    $display("CASE %s END, %0d entries held", name, dut.g_slice[0].g_channel[CH_MRSP].u_buffer.count);
    $finish;
  end

endmodule
