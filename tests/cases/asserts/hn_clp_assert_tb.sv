`timescale 1ns/1ps

module hn_clp_assert_tb;
  import hn_pkg::*;

  localparam int DEPTH = TRK_DEPTH;
  localparam int IW = $clog2(DEPTH);

  logic clk = 1'b0;

  always #0.625 clk = ~clk;

  logic               rst_n;
  logic               append_en;
  logic [IW-1:0]      append_idx;
  logic               ack_drop;
  logic               fid_a_valid;
  logic [FID_W-1:0]   fid_a;
  logic               fid_b_valid;
  logic [FID_W-1:0]   fid_b;
  logic [DEPTH-1:0]   live;
  logic               table_ren;
  logic [FID_W-1:0]   table_raddr;
  logic               table_wen;
  logic [FID_W-1:0]   table_waddr;
  logic [63:0]        table_wdata;

  hn_clp #(
    .DEPTH (DEPTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ack_valid    (1'b0),
    .ack_fid      ('0),
    .ack_drop     (ack_drop),
    .alloc_en     (1'b0),
    .alloc_idx    ('0),
    .alloc_fid    ('0),
    .victim_en    (1'b0),
    .victim_idx   ('0),
    .victim_fid   ('0),
    .append_en    (append_en),
    .append_idx   (append_idx),
    .append_fid   (FID_W'(5)),
    .append_agent ('0),
    .append_txn   ('0),
    .fid_a_valid  (fid_a_valid),
    .fid_a        (fid_a),
    .fid_b_valid  (fid_b_valid),
    .fid_b        (fid_b),
    .live         (live),
    .table_ren    (table_ren),
    .table_raddr  (table_raddr),
    .table_rsucc  ('0),
    .table_wen    (table_wen),
    .table_waddr  (table_waddr),
    .table_wdata  (table_wdata)
  );

  task automatic append(input logic enable, input int index);
    @(negedge clk);
    append_en  = enable;
    append_idx = IW'(index);
  endtask

  string name;

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "give +case=NAME");
    end
    rst_n      = 1'b1;
    append_en  = 1'b0;
    append_idx = '0;

    // before reset an append past the last tracker entry goes unchecked
    if (name == "before_reset") begin
      repeat (4) append(1'b1, (1 << IW) - 1);
    end

    append(1'b0, 0);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    $display("CASE %s reset released at %0t", name, $time);

    case (name)
      "before_reset": begin
        for (int e = 0; e < DEPTH; e++) begin
          append(1'b1, e);
        end
        // an index past the end with no append is not a read that counts
        append(1'b0, DEPTH);
      end
      "tail_index": begin
        append(1'b1, DEPTH);
        $display("CASE %s append to entry %0d of %0d at %0t", name, DEPTH, DEPTH, $time);
      end
      default: $fatal(1, "unknown case %s", name);
    endcase

    append(1'b0, 0);
    repeat (4) @(negedge clk);
    $display("CASE %s END", name);
    $finish;
  end

endmodule
