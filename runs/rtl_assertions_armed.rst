RTL assertions armed after reset
================================

The slice's two egress assertions were removed after they fired in the top's gate simulation from the all-ones start
(run record Egress assertion before reset in the top's gate simulation). They fired because they judged a state
that no reset had yet touched, so they were armed too early, and the assertions themselves were sound. The merge's
assertions at the top had the same fault, since they judged the buffers of a random or all-ones start as soon as
``rst_n`` read high. Two reads that the equivalence check takes as don't-care also had nothing that was run behind
them. The chain pool reads ``tail[append_idx]`` with a 5-bit index into 26 entries, and each three-entry merge buffer
reads ``entry[rd_ptr]`` with a 2-bit pointer. Only the structure of the RTL said that neither index leaves its array.

Fix
---

Each unit that holds assertions now has a simulation-only flag, ``reset_seen``, inside the same ``ifndef SYNTHESIS``
block as its assertions. An ``initial`` statement clears it, the first clock with the unit's ``rst_n`` low sets it,
and the assertions are checked only while both ``rst_n`` and ``reset_seen`` are high. A random or all-ones start
fills the registers but not a variable that an ``initial`` statement sets, so the checks start on the first clock
after the unit's own reset has been asserted and released. A unit at the top whose reset arrives late through the
top's synchronizer and reset flops is covered in the same way. The sign-off's design check accepts simulation-only
code only within a block that holds an assertion, so the merge keeps one flag for each buffer, beside that buffer's
assertions.

.. list-table::
   :header-rows: 1

   * - unit
     - assertion
     - checked
   * - ``hn_egr``
     - a message that has to wait finds a free slot, and two such messages find two (restored as they stood
       before their removal)
     - every clock after reset
   * - ``hn_merge``
     - every arrival was permitted, and finds room in its buffer
     - every clock after reset
   * - ``hn_clp``
     - ``append_idx`` is below ``DEPTH`` (26)
     - every clock after reset with ``append_en`` high
   * - ``hn_queue``
     - ``rd_ptr`` is below ``DEPTH`` (3 in the merge)
     - every clock after reset

The chain pool's check is limited to appends because ``append_idx`` is an OR of the tracker's target bits, which
are registers without reset and carry no meaning in other cycles. In a cycle without an append the chain table's write enable is
low, so the register file does not use the address that the read gives. That part of the don't-care rests on the
write enable's logic and was not run. The equivalence notes in ``tools/`` now name these assertions.

Runs
----

The netlists of both levels were synthesized on the RTL before the change (commit 8d131cc) and after it. They are
byte for byte the same:

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - SHA-256, before and after
   * - ``build/hn_slice/synth/hn_slice.v``
     - 24,550
     - ``644a432b7b157c229832f30efabedb454c72fe0fd106b7216ea03ef1793232f8``
   * - ``build/erciyes_hn/synth/erciyes_hn.v``
     - 21,697
     - ``891c2bbed191c90695c3aed86409d130c693445587791abad0f678a4f97b243c``

The top's gate simulation needs the slice's views and the top's final layout. Neither was in this build, so both
levels were laid out again from these netlists with ``make all``. A first run of the top's sign-off
(``signoff run signoff/erciyes_hn.toml --only design,bench,gatesim -j 4``) on the layout scripts of commit 8d131cc
gave:

::

   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   FAIL  gatesim      24 of 25 items passed
         fail pending/*: nothing fails under the pending row erciyes_hn:gatesim: remove the row

The row was removed, both levels were laid out again on the layout scripts of commit 8ff872d, and the check was
repeated (``--only design,gatesim``):

::

   PASS  design       14 of 14 items passed
   PASS  gatesim      24 of 24 items passed

Each of the 24 runs (twelve testbench runs on the synthesized and on the final netlist) reads ``passes from seed1,
seed2, seed3, ones``. The slices run there as their RTL, and the compiled testbench holds the egress and chain pool
assertions of all four slices. The merge is part of the top's netlist in that check, so its assertions and those of
the queues run in the top testbench's RTL runs. Coverage of the RTL still passes at both levels (slice 766 of 766
lines and 254 of 254 branches, top 1,315 of 1,321 lines and 536 of 542 branches, none of the misses in the new code).

``make assert-rejects`` runs a directed testbench for each unit (``tests/cases/asserts``), in the simulator from an
all-ones start of that unit. A ``before_reset`` case gives the unit a bad input before its reset, then resets it and
runs legal traffic, and has to pass. Each other case gives one bad input after reset (a full egress queue, a message
before its permit, a forced permit into a full buffer, an append to entry 26, a read pointer forced to 3) and has to
fail exactly the assertion that it aims at, once. A copy of each unit whose flag starts set has to fail its
``before_reset`` case before the reset is released.

::

   hn_egr:free_one          pass  exit 1, 1 fired, at rtl/hn_egr.sv:178, expected rtl/hn_egr.sv:178
   hn_merge:no_room         pass  exit 1, 1 fired, at rtl/hn_merge.sv:93, expected rtl/hn_merge.sv:93
   hn_clp:tail_index        pass  exit 1, 1 fired, at rtl/hn_clp.sv:293, expected rtl/hn_clp.sv:293
   hn_egr:before_reset      pass  armed from the start: exit 1, 9 fired, first at 1875, reset released at 10000
   assert-rejects: 0 of 14 cases failed (logs in build/checks/asserts)

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - slice testbench, twelve runs (``--only design,bench``)
     - PASS on commit 8d131cc, without the egress assertions
     - PASS, with the egress and chain pool assertions
   * - top testbench, twelve runs
     - PASS on commit 8d131cc, with the merge assertions unarmed
     - PASS, with all assertions
   * - top gate simulation, 24 runs from three random starts and all ones
     - 0 of 24 in the whole sign-off of the top, with the egress assertions in and unarmed
     - 24 of 24
   * - equivalence of the synthesized netlist to the RTL, both levels
     - EQUIVALENT on commit 8d131cc, x places as listed
     - EQUIVALENT, x places as listed
   * - ``make assert-rejects``
     - not present
     - 14 of 14

Not run or not covered
----------------------

The whole sign-off of neither level was repeated, so ``mutants``, ``rtl`` and ``levels`` have not run on this RTL.
The layouts of this record were built here from the same netlists and were not compared with the ones that were
signed off. The slice's own gate simulation was not rerun, since its netlist holds no assertion and did not change.
The all-ones start of the directed testbenches uses a start option that the simulator marks as a trial; the copies
armed from the start show that it took effect. ``make assert-rejects`` is not among the checks that CI runs. The
reference of each level also lists x constants (``x Const``), which are not reads past an end and were not looked
into for this record.
