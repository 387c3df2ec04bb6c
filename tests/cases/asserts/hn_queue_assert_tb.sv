`timescale 1ns/1ps

module hn_queue_assert_tb;

  logic clk = 1'b0;

  always #0.625 clk = ~clk;

  logic       rst_n;
  logic       push;
  logic [7:0] push_data;
  logic       pop;
  logic       valid;
  logic [7:0] head;
  logic [1:0] count;

  // three entries, as in the merge
  hn_queue #(
    .WIDTH (8),
    .DEPTH (3)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .valid     (valid),
    .head      (head),
    .count     (count)
  );

  string name;

  task automatic step(input logic push_now, input logic pop_now);
    @(negedge clk);
    push      = push_now;
    push_data = push_data + 8'd1;
    pop       = pop_now;
  endtask

  task automatic reset;
    push  = 1'b0;
    pop   = 1'b0;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    $display("CASE %s reset released at %0t", name, $time);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "give +case=NAME");
    end
    rst_n     = 1'b1;
    push      = 1'b0;
    push_data = '0;
    pop       = 1'b0;

    // from an all-ones start the read pointer is 3, past the last entry, until reset
    repeat (4) step(1'b0, 1'b0);
    @(negedge clk);
    reset();

    case (name)
      "before_reset": begin
        repeat (5) step(1'b1, 1'b0);
        repeat (3) step(1'b1, 1'b1);
        repeat (5) step(1'b0, 1'b1);
      end
      "head_index": begin
        step(1'b1, 1'b0);
        // no input takes the pointer past the last entry, so it is forced there for one clock, then reset
        force dut.rd_ptr = 2'd3;
        $display("CASE %s read pointer past the last entry at %0t", name, $time);
        @(negedge clk);
        release dut.rd_ptr;
        reset();
      end
      default: $fatal(1, "unknown case %s", name);
    endcase

    step(1'b0, 1'b0);
    repeat (4) @(negedge clk);
    $display("CASE %s END, %0d entries held", name, count);
    $finish;
  end

endmodule
