`timescale 1ns/1ps

module erciyes_hn_mbist_tb;

  localparam logic [31:0] IDCODE = 32'h0484_E001;
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;

  logic clk;
  logic reg_clk;
  logic jtag_tck;

  initial begin
    clk = 1'b0;
    forever begin
      #0.625;
      clk = ~clk;
    end
  end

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
    #3.1;
    forever begin
      #10.0;
      jtag_tck = ~jtag_tck;
    end
  end

  logic         rst_n;
  logic         mreq_ready;
  logic         msnp_valid;
  logic [103:0] msnp_data;
  logic         msnp_up;
  logic         mrsp_valid;
  logic [103:0] mrsp_data;
  logic         mrsp_up;
  logic         dreq_crd;
  logic         dreq_up;
  logic         drsp_valid;
  logic [103:0] drsp_data;
  logic         drsp_up;
  logic         reg_rst_n;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [19:0]  scan_out;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_trst_n;
  logic         jtag_tdo;

  erciyes_hn dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .mreq_valid   (1'b0),
    .mreq_data    (96'd0),
    .mreq_ready   (mreq_ready),
    .msnp_valid   (msnp_valid),
    .msnp_data    (msnp_data),
    .msnp_crd     (1'b0),
    .msnp_up      (msnp_up),
    .msnp_peer_up (1'b1),
    .mrsp_valid   (mrsp_valid),
    .mrsp_data    (mrsp_data),
    .mrsp_crd     (1'b0),
    .mrsp_up      (mrsp_up),
    .mrsp_peer_up (1'b1),
    .dreq_valid   (1'b0),
    .dreq_data    (96'd0),
    .dreq_crd     (dreq_crd),
    .dreq_up      (dreq_up),
    .dreq_peer_up (1'b1),
    .drsp_valid   (drsp_valid),
    .drsp_data    (drsp_data),
    .drsp_crd     (1'b0),
    .drsp_up      (drsp_up),
    .drsp_peer_up (1'b1),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out),
    .jtag_tck     (jtag_tck),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_trst_n  (jtag_trst_n),
    .jtag_tdo     (jtag_tdo)
  );

  int errors;

  task automatic fail(input string text);
    errors++;
    $display("MBIST FAIL %s at %t", text, $realtime);
  endtask

  // expected status: engines 0 to 3 are the slices u_slice0 to u_slice3 (four fakeram_256x64 and one
  // fakeregfile_64x64 each), 4 to 7 the die-to-die buffers; +fault=MACRO makes one model fail its last word, and
  // +expect_fail=HEX names the fail bits that it must set
  logic [7:0] expect_fail;
  logic [9:0] expect_status;

  initial begin
    expect_fail = 8'h00;
    void'($value$plusargs("expect_fail=%h", expect_fail));
    expect_status = {expect_fail, |expect_fail, 1'b1};
  end

  // the controller's own done and fail flops: every fail bit must be final in the cycle before done rises
  logic       probe_active;
  logic       probe_done;
  logic [7:0] probe_fail;
  logic [7:0] fail_before;
  logic       done_seen;
  int         done_rises;
  int         fail_age;

  mbist_probe u_probe (
    .active (probe_active),
    .done   (probe_done),
    .fail   (probe_fail)
  );

  always @(posedge clk) begin
    if (rst_n === 1'b1 && probe_done === 1'b1) begin
      if (!done_seen) begin
        done_rises++;
        $display("MBIST done rises with fail %08b, last changed %0d cycles earlier, at %t", probe_fail, fail_age + 1,
                 $realtime);
        if (fail_before !== expect_fail) begin
          fail($sformatf("fail reads %b in the cycle before done rises, expected %b", fail_before, expect_fail));
        end
      end
      if (probe_fail !== expect_fail && errors < 10) begin
        fail($sformatf("fail reads %b while done is high, expected %b", probe_fail, expect_fail));
      end
    end
    done_seen <= probe_done === 1'b1;
    fail_before <= probe_fail;
    fail_age <= probe_fail === fail_before ? fail_age + 1 : 0;
  end

  // test time in clk cycles, from the controller's start to done
  int start_to_done;

  always @(posedge clk) begin
    if (probe_active === 1'b1 && probe_done !== 1'b1) begin
      start_to_done++;
    end
  end

  // TAP: TMS and TDI change on the falling edge, TDO is taken on the rising edge
  int tck_count;

  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms <= tms;
    jtag_tdi <= tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
    tck_count++;
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int bits, input logic [31:0] din, output logic [31:0] dout);
    logic unused;
    dout = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, din[i], dout[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  initial begin
    logic [31:0] dout;
    int          polls;
    int          waited;
    int          idle_tck;
    int          test_start_tck;
    bit          finished;
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    done_seen = 1'b0;
    done_rises = 0;
    fail_age = 0;
    start_to_done = 0;
    tck_count = 0;
    idle_tck = 0;
    void'($value$plusargs("idle_tck=%d", idle_tck));
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;

    // every reset from power-up until the register port's has acted, then the owner tables clear
    repeat (3) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    jtag_trst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    waited = 0;
    while (msnp_up !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (msnp_up !== 1'b1) begin
      fail("the links did not come up after reset");
    end

    // five TCK with TMS high reach Test-Logic-Reset from any state, as a pattern without jtag_trst_n would
    repeat (5) begin
      tap_step(1'b1, 1'b0, dout[0]);
    end
    tap_step(1'b0, 1'b0, dout[0]);

    // identification, and the status before any test
    tap_ir(IR_IDCODE);
    tap_dr(32, 32'hFFFF_FFFF, dout);
    if (dout !== IDCODE) begin
      fail($sformatf("IDCODE reads %h", dout));
    end
    tap_ir(IR_MBIST_STATUS);
    tap_dr(10, 32'd0, dout);
    if (dout[9:0] !== 10'd0) begin
      fail($sformatf("MBIST_STATUS reads %h before a test", dout[9:0]));
    end

    // start, then poll until done; with +idle_tck=N wait N TCK in Run-Test/Idle and read once, as a pattern would
    test_start_tck = tck_count;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 32'd1, dout);
    tap_ir(IR_MBIST_STATUS);
    repeat (idle_tck) begin
      tap_step(1'b0, 1'b0, dout[0]);
    end
    polls = 0;
    finished = 1'b0;
    while (!finished && polls < (idle_tck > 0 ? 1 : 200)) begin
      tap_dr(10, 32'd0, dout);
      polls++;
      if (dout[0] === 1'b1) begin
        finished = 1'b1;
        $display("MBIST status %03h after %0d polls (expected %03h)", dout[9:0], polls, expect_status);
        $display("MBIST test time %0d TCK from the MBIST_CTRL instruction to the status read, %0d clk cycles from start to done",
                 tck_count - test_start_tck, start_to_done);
        if (dout[9:0] !== expect_status) begin
          fail($sformatf("MBIST_STATUS reads %03h when done, expected %03h", dout[9:0], expect_status));
        end
      end else if (dout[9:0] !== 10'd0) begin
        fail($sformatf("MBIST_STATUS reads %03h before done", dout[9:0]));
      end
    end
    if (!finished) begin
      fail($sformatf("the memory test did not finish after %0d TCK", tck_count - test_start_tck));
    end

    // the status holds, and the links come up again
    tap_dr(10, 32'd0, dout);
    if (dout[9:0] !== expect_status) begin
      fail($sformatf("MBIST_STATUS reads %03h on a second read", dout[9:0]));
    end
    waited = 0;
    while (msnp_up !== 1'b1 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (msnp_up !== 1'b1) begin
      fail("the links did not come up after the test");
    end
    if (done_rises != 1) begin
      fail($sformatf("done rose %0d times", done_rises));
    end

    $display("MBIST pattern %0d TCK from the TAP reset", tck_count);
    if (errors == 0) begin
      $display("MBIST PASS status %03h", expect_status);
    end else begin
      $error("MBIST FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
