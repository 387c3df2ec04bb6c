Whole sign-off from a clean checkout
====================================

``make signoff PNR_THREADS=8 SIGNOFF_WHOLE_JOBS=8`` ran on a fresh clone of commit 993ea19 with an empty ``build/``.
It synthesized and laid out both levels (layout about 10 minutes), ran the whole sign-off of ``hn_slice`` and then of
``erciyes_hn``, ran the top's power and drop again with the one-slice storm, and then the project's own checks. Its
wall time was 159 minutes, of which the whole runs took 26 minutes (slice) and 75 minutes (top, drc and mutants the longest), the one-slice storm power and drop run 18 minutes, beside other runs on the machine. The clone stood where no locked limits lie beside it, so sign-off's lock
check was not applicable there; CI compares the lock on every landing.

::

   SIGNOFF PASS hn_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS erciyes_hn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PARTIAL erciyes_hn (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Slice
-----

::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 121 windows; --seed draws others
           note: 33547 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
           note: survivor 19 (all): rtl/hn_clp.sv:304: u_clp.alloc_en stuck at 1 in 'alloc_en && alloc_idx == IW'(j)', in the logic of u_clp.older_than
   SIGNOFF PASS hn_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Top
---

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  crossings    9 of 9 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4345 s
           note: the deck ran on 129 of the die's 644 windows; --seed draws others
           note: 440313 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4500 s
           note: survivor 95 (control): rtl/hn_clp.sv:306: 'victim_idx == IW'(i)' inverted, in the logic of u_slice1.u_clp.older_than
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS erciyes_hn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Drop under both workloads
-------------------------

The top's whole run signs the drop off with the even storm; ``make signoff`` then ran power and drop again with the
one-slice storm (``--only power,ir -D workload=test=onestorm``, PASS, 154.4 mW against the even storm's 154.5 mW),
and ``scripts/ir_budget.py`` added the slice's own drop to each (grid plan, Results)::

   VDD   top cells     7.25  1.036          1.036   1.296  pass (at u_d2d_out.u_rf_hi.u_rf)
   VDD   u_slice0      4.02  0.574   0.365  0.939   1.173  pass
   limit 2.4% at peak, 3.0% at 1.25 x peak: PASS

and the same to the hundredth under the one-slice storm.

Own checks
----------

::

   scan-sim-hn_slice    pass     4 s
   scan-sim-erciyes_hn  pass     9 s
   xprop                pass     9 s
   mbist-netlist        pass    92 s
   scan-sim-broken      pass     4 s
   xprop-broken         pass     4 s
   mbist-broken         pass     6 s
   mbist-netlist: 0 of 28 runs failed
   compare: func SS setup PASS flat 44.6 ps, across slice edges 135.5 ps, top alone 123.3 ps
   compare: func SS hold PASS flat 29.5 ps, across slice edges 43.0 ps, top alone 29.5 ps
   compare: func FF hold PASS flat 5.8 ps, across slice edges 18.5 ps, top alone 5.8 ps
   compare: shift SS setup PASS flat 1014.4 ps, across slice edges 6979.4 ps, top alone 1014.4 ps
   compare: shift SS hold PASS flat 29.5 ps, across slice edges 43.0 ps, top alone 29.5 ps
   compare: shift FF hold PASS flat 5.8 ps, across slice edges 18.5 ps, top alone 5.8 ps
   PASS slvt_share hn_slice: 0.4% of 29777 cells (RVT 28408, LVT 1260, SLVT 109), at most 25%
   PASS slvt_share erciyes_hn: 0.7% of 157756 cells (RVT 149298, LVT 7276, SLVT 1182), at most 25%
   PASS slice_utilization: floorplan 52.6% of 7639 um2 of rows (53.4% with taps), 53% within 1 point; placed 55.1%, routed 59.5%
   PASS channel_width: north-south channels 10.80 um (west) and 10.80 um (east), at most 12 um
   PASS channel_width: north-south channels 10.80 and 10.80 um, at most 12.0
   limit 2.4% at peak, 3.0% at 1.25 x peak: PASS
   PASS hn_slice floorplan: 0 checks failed
   PASS hn_slice place: 0 checks failed
   PASS erciyes_hn place: 0 checks failed
   make signoff: 159 minutes, commit 993ea19
   make signoff: every step passed

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup at SS, ``func``
     - +43.7 ps
     - +123.3 ps
   * - hold at SS and FF
     - +22.6 ps, +12.9 ps
     - +29.5 ps, +5.8 ps
   * - setup at SS, ``shift`` (10 ns)
     - +6.50 ns
     - +1.01 ns
   * - ``clk`` insertion at SS, skew, port skew
     - 226 ps, 16.9 ps, 8.9 ps
     - 391 ps, 27.1 ps, 12.1 ps
   * - power at peak
     - 31.7 mW (slice storm)
     - 154.5 mW (even storm, slices at 31.7 mW each)
   * - drop, VDD / VSS
     - 0.36% / 0.35%
     - 1.04% / 1.00%
   * - cells synthesized, placed
     - 24,545, 29,777
     - 21,689, 38,648
   * - outline
     - 107.568 x 108.000 um
     - 271.296 x 226.800 um
   * - coverage, lines and branches
     - 100%, 100%
     - 99.5%, 98.9%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 27 of 30, 16 of 20
   * - DRC, router violations
     - 0, 0
     - 0, 0

The pictures ``clean_erciyes_hn.png`` and ``clean_hn_slice.png`` are reduced copies of this run's final-stage
pictures.

Not run here: ``signoff run --release`` at either level. The release runs came later, on a clean build of commit
8ebf3bd with the same layout (run record Release 1.0).

Weaknesses that stay:

* Two mutants that change behaviour survive: the top's 95 and the slice's 19, each reordering retirement of one fixed
  pair of tracker entries after an eviction (run record Surviving mutants of the top testbench).
* The vectorless drop estimate reads 1.93% at the die-to-die buffers, over the top's 1.8%; sign-off, with simulated
  activity, reads 1.04% (grid plan, Results).
* The top has 38,648 placed cells of its own against the planned 17,000 (21,689 synthesized). Repair at global route
  buffers 4,315 nets, most of them into the slices' pins (4,877 buffers), and hold repair after the clock tree and
  at global route adds 7,930 buffers (route and clock tree stage logs).
* Hold at the top's fast corner is +5.8 ps at sign-off.
* Memories have typical views only, so every timing path through them, the power and the drop are estimates.
* The three corners' SPEF of a level come from one extraction, since the kit has one set of RC rules.
