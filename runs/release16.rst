Release 1.6
===========

Release 1.6 is the 800 MHz product with four faults of function mended (specification, section ECO 4; run record
ECO 4): the RTL with ECO 1's and ECO 4's patches, laid out afresh at both levels with release 1.3's outlines, macro
places, pins, pin order, grid and bumps, and with ECO 3's spare cells placed into both final layouts. Release 1.6 is
commit 42dfc6d. Its build inputs are those of commit a5abbb3, the commit that was built on a clean clone. The commits
after a5abbb3 change the documents, the README, ``runs/``, the rows that ``--record`` wrote into ``runs/signoff.csv``
(committed in 42dfc6d), the text of the pending row, a check run by hand (``make check-eco4-abstracts``) and the
850 MHz grade's configurations, none of which changes a built file of the 800 MHz product. ``make``, ``make
signoff`` and ``make handoff`` build, sign off and hand off the ECO 4 layouts. The 850 MHz grade is withdrawn
(release notes, Release 1.6).

Build
-----

A fresh clone of the repository at a5abbb3, placed where the specification's locked limits lie beside it, was built
on an empty ``build/`` with ``make PNR_THREADS=8 SYNTH_THREADS=8`` (10 minutes) and then ``make GRADE=850
PNR_THREADS=8 SYNTH_THREADS=8`` (9 minutes). It then ran ``make signoff PNR_THREADS=8 SYNTH_THREADS=8``, whose
first step, the whole sign-off of ``hn_slice_eco4`` with ``--record``, passed. Its second step, the whole run of
``erciyes_hn_eco4``, had passed 16 checks when every run on the machine was ended. The same clone, moved to
f014155 (whose build inputs are a5abbb3's; ``make`` then ran nothing), ran the remaining steps of ``make signoff``
one by one on the same build, with the same commands:

- ``signoff run signoff/erciyes_hn_eco4.toml -j 10 --record``, the top's whole run, again from its start;
- before it ended, beside it: ``make netlist-checks`` on the ECO 4 netlists, ``make
  check-floorplan-hn_slice_eco4``, ``make check-floorplan-erciyes_hn_eco4``, ``make spare-check`` and ``make
  xtalk-eco4``, which read only the layouts;
- after it: the top's power and drop under the one-slice storm (``--only power,ir -D workload=test=onestorm``, its
  own ``--out``), the drop budget of both storms (``scripts/ir_budget.py``), ``make flat-timing`` and ``make
  targets``, which read the whole runs' folders.

The release runs, ``signoff run signoff/hn_slice_eco4.toml --release`` and ``signoff run
signoff/erciyes_hn_eco4.toml --release``, each with an ``--out`` of its own, then ran on the same build at 42dfc6d,
which holds the record rows: the slice's at 6 jobs, beside the top's one-slice
storm run, and then the top's at 10 jobs, beside flat timing, the targets, ``make handoff`` and, for its last 45
minutes, CI runs on a clean checkout.

The checksums of the final files (SHA-256, first 16 digits), equal to those of the working build of run record
ECO 4::

   build/hn_slice_eco4/final/hn_slice.def              7a4dfb7a37571ed3   slice before the spares
   build/erciyes_hn_eco4/final/erciyes_hn.def          cfdcfd861749c9df   top before the spares
   build/hn_slice_eco4/spares/final/hn_slice.def       e5789b755826adca   release 1.6's slice
   build/erciyes_hn_eco4/spares/final/erciyes_hn.def   d817f551f43526aa   release 1.6's top
   build/hn_slice_eco4/spares/final/hn_slice.gds       cc5bfc8ae320deb8
   build/erciyes_hn_eco4/spares/final/erciyes_hn.gds   616df9d64fc9b01c

The stages took, at 8 threads: slice synthesis 7 s, floorplan 1 s, placement 14 s, tree 38 s, routing 69 s, ECO
13 s, final 7 s, spares 9 s and 7 s; top synthesis 7 s, floorplan 1 s, placement 26 s, tree 28 s, routing 86 s, ECO
5 s, final 10 s, spares 12 s and 10 s.

Verdicts
--------

Whole runs, with ``--record``::

   SIGNOFF PASS hn_slice_eco4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS erciyes_hn_eco4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Wall time: slice 1,893 s at 4 jobs (its ``mutants`` check 1,893 s, and ``faults`` 195 s after it), top 5,628 s at 10
jobs (``mutants`` 5,628 s, ``gatesim`` 4,472 s, ``coverage`` 4,207 s, ``bench`` 3,506 s; the top bench's simulator
build takes about 26 minutes, run record CI run time). The slice's ``faults`` check ran both entries of the
project's own: the bench failed without the hazard mend (``line 100000425 not served 100 cycles after the ACK of
its SNP_INV``, in ``evictwait``) and without the owner-write mend (``req_ready low for 101 cycles with no forward
outstanding``, in ``setcrowd``).

Release runs, at 42dfc6d::

   SIGNOFF PASS hn_slice_eco4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS erciyes_hn_eco4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check compared the figures with the committed rows (27 items at the slice, 41 at the top) and passed
at both, and the slice's ``faults`` check caught both entries again. Wall time: slice about 1,740 s, top 5,751 s
(its ``mutants`` check 5,751 s, ``drc`` 5,214 s). The release runs gave the whole runs' figures: setup at SS
+108.0 ps and +89.6 ps, hold at FF +9.6 ps and +5.9 ps, power at the storm 31.794 mW and 154.907 mW, drop 0.365%
and 1.034%.

Own checks of ``make signoff``:

- the top's power and drop under the one-slice storm: ``power`` and ``ir`` passed, 154.786 mW and 1.035% (VDD),
  and the drop budget of that storm passed (1.035% at peak and 1.293% at 1.25 times peak at the top's cells, 0.940%
  and 1.175% at ``u_slice0``'s pins, against 2.4% and 3.0%);
- the drop budget of the even storm: 1.034% at peak and 1.293% at 1.25 times peak at the top's cells, 0.940% and
  1.175% at ``u_slice0``'s pins; the slice's own drop is 0.365%;
- the netlist checks on the release 1.6 netlists: scan shift through all 20 chains of the block with their traced
  length and polarity (``scan_compare: all 20 chains shift with their traced length and polarity``, 169 spare
  flops off the chains) and through the slice's 4 chains on their own, unknowns after each reset (``xprop``), the
  memory test through the TAP (``mbist-netlist: 0 of 28 runs failed``), and the bad input of each, which each
  check failed as it should;
- flat timing of both levels' netlists and sign-off parasitics at 1.25 ns, in one session for each corner and mode::

     compare: func SS setup PASS flat 106.6 ps, across slice edges 233.8 ps, top alone 89.6 ps
     compare: func SS hold PASS flat 33.8 ps, across slice edges 61.0 ps, top alone 34.3 ps
     compare: func FF hold PASS flat 5.9 ps, across slice edges 20.4 ps, top alone 5.9 ps
     compare: shift SS setup PASS flat 971.5 ps, across slice edges 6983.8 ps, top alone 971.5 ps
     compare: shift SS hold PASS flat 33.8 ps, across slice edges 61.0 ps, top alone 34.3 ps
     compare: shift FF hold PASS flat 5.9 ps, across slice edges 20.4 ps, top alone 5.9 ps

- the targets: SLVT 0.8% of the slice's 28,403 cells and 0.6% of the block's 141,250, the channels (10.80 um), the
  slice's utilization (52.5% at the floorplan, 55.4% placed, 58.7% routed), placed cells with a function (slice
  28,403, top 27,638, at most 30,000 each, the spares counted), hold buffers (slice 433, top 987), and the benches'
  rates (1,000 per 1,000 cycles) and latency (5 cycles);
- the floorplan and scan checks of the slice at its floorplan and placement and of the top's final layout with the
  chains traced through the slice (longest ``clk`` chain 1,681 flops, chain 1, at most 1,750);
- the spare check of both layouts (``verdict hn_slice_eco4: PASS``, ``verdict erciyes_hn_eco4: PASS``): 384 and 492
  spares and ties, 1.37% and 1.81% of the cells with a function, every input tied, no output beyond its cluster,
  no spare flop on a clock tree or chain, none within 2 um of a macro, worst reach 19.359 um (slice, ``inv``) and
  19.737 um (top, ``aoi21``);
- the coupling-aware estimate of both final layouts in ``func`` and ``shift`` (``xtalk-eco4: both levels meet setup
  and hold under coupling in func and shift``): setup at SS +41.9 ps (slice) and +41.4 ps (top), hold at FF +5.6
  and +5.3 ps, at SS +20.4 and +32.4 ps in ``func``; setup in ``shift`` +6,351.0 and +926.8 ps.

Not applicable, with sign-off's reasons:

- ``frozen``: the configurations freeze nothing; release 1.6 is a new layout.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no committed view is listed to compare with a rebuilt one; no view is committed.
- ``levels`` (slice only): the slice holds no hardened block. The top's ``levels`` check read the slice's report
  (``build/signoff/hn_slice_eco4/report.json says PASS``).
- ``faults`` (top only): the top lists no fault entry; each of its three new scenarios was run without its mend
  directly (run record ECO 4).
- ``record`` under ``--record``, which writes ``runs/signoff.csv`` rather than comparing with it.

The pending list holds one row of the project's own (``release_1_1_slice_power_mw``): the slice's power at the storm
is 31.794 mW against release 1.0's 31.697 mW. No check of either level is open, and no row starts with ``tool:``.

Figures
-------

.. list-table:: Release 1.6 against its targets, from the whole runs and the own checks above
   :header-rows: 1

   * - target
     - slice
     - top
   * - setup at SS, ``func``, at least 0 (goal +40 ps)
     - +108.0 ps, ``fwd_ready[2]`` into the enable of ``u_egr.g_slot[2].u_gate.u_icg``
     - +89.6 ps, ``drsp_peer_up`` into the read enable of ``u_d2d_out.u_rf_hi.u_rf``
   * - hold at SS and FF, at least 0 (goal +5 ps at FF)
     - +33.8 ps, +9.6 ps
     - +34.3 ps, +5.9 ps, a router entry's shift input
   * - scan shift, ``shift`` at SS
     - +6,586.3 ps
     - +971.5 ps
   * - power at the storm, at most 32.05 mW (slice), 156.0 mW (block)
     - 31.794 mW
     - 154.907 mW
   * - static drop, at most 0.6% (slice), 1.8% (top)
     - 0.365% (VDD), 0.361% (VSS)
     - 1.034% (VDD), 1.000% (VSS)
   * - coverage of lines and branches, at least 90%
     - 100%, 100%
     - 99.6%, 98.9%
   * - mutants caught, all and control, at least 85% and 70%
     - 93.3% (28 of 30), 100% (20 of 20)
     - 90% (27 of 30), 80% (16 of 20)
   * - rates and latency of the benches, at least 980 per 1,000 cycles, at most 7 cycles
     - 1,000 requests and 1,000 forwards, 5 cycles; one bank 100, four banks 494 forwards
     - 1,000 ``mreq`` and 1,000 ``dreq``
   * - under coupling, setup at SS, hold at FF and SS, at least 0 (``func``)
     - +41.9, +5.6, +20.4 ps
     - +41.4, +5.3, +32.4 ps
   * - spare cells, 0.5% to 2%, each kind within 20 um
     - 384 (1.37%), worst 19.36 um
     - 492 (1.81%), worst 19.74 um
   * - longest scan chain, at most 1,750 flops
     - 1,383 at the slice
     - 1,681 through the slices
   * - placed cells with a function, at most 30,000 a level; hold buffers
     - 28,403; 433
     - 27,638, and 141,250 in the block; 987
   * - drop budget, a slice's pins with its own drop, at most 2.4% at peak and 3.0% at 1.25 times peak
     - 0.940% and 1.175% at ``u_slice0`` (the worst)
     - 1.035% and 1.293% at the top's cells, under the one-slice storm
   * - flat timing of both levels at 1.25 ns, both modes, SS and FF
     - met: setup +106.6 ps, hold +33.8 ps (SS) and +5.9 ps (FF)
     - met, the same session

Sign-off's ``rtl`` check at the slice proved 17,129 of 17,147 compare points and left 18 (``req_ready`` and
egress words among them) to 64 random runs of 20,000 cycles, with no difference; at the top it proved every point.
The mutants that survive are listed in the whole runs' reports: at the slice two of ``hn_clp.sv``, at the top
three of all (the TAP's data register length, a register file's write data and a tracker tail) and four control
mutants of ``hn_clp.sv``'s victim and age logic.

Hand-off
--------

``make handoff`` wrote 22 views into ``build/handoff/`` from the same build, at 42dfc6d. Its manifest names that
commit as clean, the grade ``800 MHz (clk 1.25 ns)``, and these GDS checksums, equal to those above::

   erciyes_hn/erciyes_hn.gds   616df9d64fc9b01c1bad143d3401814cca14c2938000fdfc6feabd994cd72af6
   hn_slice/hn_slice.gds       cc5bfc8ae320deb8b6a23c8607843b0a70394669834b0ffa0cb011c2862e6512

Not checked
-----------

- Noise on quiet nets, coupling across the levels and flat timing with coupling, as for release 1.5 (integration
  notes, section Known limits).
- ``make check-eco4-abstracts`` ran on the working build, not on this clone.
- The 850 MHz grade's layout of the mended RTL was built here but had no whole sign-off.
- What the benches do not reach is listed in run record ECO 4, section Not done.
