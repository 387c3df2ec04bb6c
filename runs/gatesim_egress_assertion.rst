Egress assertion before reset in the top's gate simulation
==========================================================

The top's whole sign-off (run record Whole sign-off of the top) failed ``gatesim`` on all 24 runs from the all-ones
start:

::

   FAIL  gatesim      0 of 24 items passed
         fail synth/test=storm: fails from ones: %Error: hn_egr.sv:166: Assertion failed in
         erciyes_hn_tb.dut.u_u_slice0.u_egr: 'assert' failed.

At the top the slices are simulated as their RTL, assertions included. From the all-ones start the slice's reset
register reads 1, so the egress assertions were armed in the first cycles, before the top's reset synchronizer and
reset flops had carried the reset into the slice, and they judged a state of all ones. The slice's own gate
simulation passed because its netlist holds no assertion. The design is not at fault: no output is judged before
reset has acted.

The two assertions were removed from ``hn_egr``. They only restated the egress ready rule, which the slice testbench
checks at the ports (no message for a channel that was not ready the cycle before, none lost). This is a change after
the RTL freeze, for the reason above. The slice synthesized from the changed RTL is byte for byte the netlist that was
placed, routed and signed off, so no layout changed. The whole sign-off of both levels was not repeated on this RTL
before landing; the top's ``levels`` check needs the slice's run on the same RTL, so both runs come next.

The two assertions have since been restored, armed only after the slice's own reset has been asserted and released,
and the top's gate simulation passes all 24 runs with them in (run record RTL assertions armed after reset).
