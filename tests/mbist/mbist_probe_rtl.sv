`timescale 1ns/1ps

// the memory test controller's flops in the RTL
module mbist_probe (
  output logic       active,
  output logic       done,
  output logic [7:0] fail
);

  assign active = dut.u_mbist.active;
  assign done   = dut.u_mbist.done;
  assign fail   = dut.u_mbist.fail;

endmodule
