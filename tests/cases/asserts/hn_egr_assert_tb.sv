`timescale 1ns/1ps

module hn_egr_assert_tb;
  import hn_pkg::*;

  logic clk = 1'b0;

  always #0.625 clk = ~clk;

  logic                rst_n;
  logic                new0_valid;
  logic                new1_valid;
  logic [CHANNELS-1:0] fwd_ready;
  logic                fwd_valid;
  msg_t                fwd_data;
  logic [4:0]          used_count;

  hn_egr #(
    .SLOTS (16)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .new0_valid   (new0_valid),
    .new0_msg     (msg_t'(0)),
    .new0_channel (2'(CH_MRSP)),
    .new1_valid   (new1_valid),
    .new1_msg     (msg_t'(0)),
    .new1_channel (2'(CH_MRSP)),
    .fwd_ready    (fwd_ready),
    .fwd_valid    (fwd_valid),
    .fwd_data     (fwd_data),
    .used_count   (used_count)
  );

  task automatic put(input logic first, input logic second);
    @(negedge clk);
    new0_valid = first;
    new1_valid = second;
  endtask

  string name;

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "give +case=NAME");
    end
    rst_n      = 1'b1;
    new0_valid = 1'b0;
    new1_valid = 1'b0;
    fwd_ready  = '0;

    // from an all-ones start every slot reads as taken, so each put breaks the ready rule until reset
    if (name == "before_reset") begin
      repeat (4) put(1'b1, 1'b1);
      put(1'b1, 1'b0);
    end

    put(1'b0, 1'b0);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    $display("CASE %s reset released at %0t", name, $time);

    // no channel is ready, so every message takes a slot
    case (name)
      "before_reset": begin
        repeat (7) put(1'b1, 1'b1);
        fwd_ready = '1;
        repeat (20) put(1'b0, 1'b0);
      end
      "free_one": begin
        repeat (8) put(1'b1, 1'b1);
        put(1'b1, 1'b0);
        $display("CASE %s one message with no slot free at %0t", name, $time);
      end
      "free_two": begin
        repeat (7) put(1'b1, 1'b1);
        put(1'b1, 1'b0);
        put(1'b1, 1'b1);
        $display("CASE %s two messages with one slot free at %0t", name, $time);
      end
      default: $fatal(1, "unknown case %s", name);
    endcase

    put(1'b0, 1'b0);
    repeat (4) @(negedge clk);
    $display("CASE %s END, %0d slots used", name, used_count);
    $finish;
  end

endmodule
