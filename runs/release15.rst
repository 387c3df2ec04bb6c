Release 1.5
===========

Release 1.5 is the 800 MHz product with spare cells: release 1.3's routed layouts of both levels with ECO 3, which
places clusters of spare cells and ties into their fill (specification, section ECO 3; run record ECO 3). Release
1.5 is commit 24825d2, whose build inputs are those of commit 4f97654, the commit that was built and signed off on a
clean clone. The commits after 4f97654 change the documents, the README, the tools README, ``runs/`` and the rows
that ``--record`` wrote on that build into ``runs/signoff.csv`` (committed in 24825d2), none of which changes a built
file. ``make``, ``make signoff`` and ``make handoff`` now build, sign off and hand off the
ECO 3 layouts. Release 1.4 (235e6c1) stays the 850 MHz grade, and ``make GRADE=850`` still builds it unchanged.

Build
-----

A fresh clone of the repository at 4f97654, placed where the specification's locked limits lie beside it, was built
on an empty ``build/`` with ``make all PNR_THREADS=8 SYNTH_THREADS=8`` (9 min 25 s, beside a working sign-off of the
top on the same machine) and then ``make GRADE=850 PNR_THREADS=8 SYNTH_THREADS=8`` (4 min 49 s). It then ran ``make
signoff PNR_THREADS=8 SYNTH_THREADS=8 SIGNOFF_WHOLE_JOBS=8``, which ran the whole sign-off of ``hn_slice_eco3`` and
then of ``erciyes_hn_eco3`` with ``--record``, the top's power and drop under the one-slice storm, and every check of
the project's own on the ECO 3 netlists and layouts. The release runs, ``signoff run signoff/hn_slice_eco3.toml
--release -j 8`` and ``signoff run signoff/erciyes_hn_eco3.toml --release -j 8``, ran one after the other on that
build, each with an ``--out`` of its own: the slice's when the top's whole run had ended, beside the own checks of
``make signoff``, and the top's when the slice's had. ``make handoff`` then wrote the views.

The checksums of the final DEF files (SHA-256, first 16 digits) are those of run records Release 1.3 and Release
1.4, so neither release changed::

   build/hn_slice/final/hn_slice.def            2c3bfe26798f055a   release 1.1's slice
   build/erciyes_hn_eco1/final/erciyes_hn.def   e762156bb0008c17   ECO 1's top
   build/erciyes_hn/final/erciyes_hn.def        68c6eb3b37af9eed   release 1.1's top
   build/hn_slice_eco2/final/hn_slice.def       4498c27dfcda1868   release 1.3's slice, ECO 3's start
   build/erciyes_hn_eco2/final/erciyes_hn.def   75e49e28a697f120   release 1.3's top, ECO 3's start
   build/hn_slice_850/final/hn_slice.def        6930e5a1a19573a4   release 1.4's slice
   build/erciyes_hn_850/final/erciyes_hn.def    54d2d606ab2ce103   release 1.4's top

The ECO 3 layouts, equal to those of the working build of run record ECO 3::

   build/hn_slice_eco3/final/hn_slice.def       14fe4b027adaca10
   build/erciyes_hn_eco3/final/erciyes_hn.def   ab499f6e11c041cc
   build/hn_slice_eco3/final/hn_slice.gds       bd9501b77761c34f
   build/erciyes_hn_eco3/final/erciyes_hn.gds   be6fa37d80c4cca1

Both levels' ECO 3 abstracts equal release 1.3's byte for byte (``make check-eco3-slice-pins`` for the slice, and a
compare of the top's ECO 3 LEF with its ECO 2 LEF, both built in the same clone).

Verdicts
--------

::

   SIGNOFF PASS hn_slice_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS erciyes_hn_eco3: 31 passed; not applicable: antenna, rebuilt, faults

Wall time: slice about 630 s, top about 2,740 s (its ``mutants`` check 2,734 s, beside ``make signoff``'s own
checks for its first 18 minutes). The ``record`` check compared the figures that ``make signoff``'s ``--record``
had written to ``runs/signoff.csv`` (25 items at the slice, 40 at the top) and passed at both. The release runs
gave the same figures as the whole runs of ``make signoff`` below.

Whole runs of ``make signoff`` on the same build, before the release runs::

   SIGNOFF PASS hn_slice_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS erciyes_hn_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

``make signoff`` took 81 minutes and printed ``make signoff: every step passed``. Its other steps:

- the top's power and drop under the one-slice storm: ``power`` and ``ir`` passed, 154.353 mW, and the drop budget
  of that storm passed (1.035% at peak and 1.294% at 1.25 times peak at the top's cells, 0.939% and 1.174% at
  ``u_slice0``'s pins);
- the netlist checks on the ECO 3 netlists: scan shift through all 20 chains with their traced length and polarity
  (``scan_compare: all 20 chains shift with their traced length and polarity``, with 169 spare flops off the
  chains; the slice's 4 chains on their own as well), unknowns after each reset (``xprop``), the memory test through
  the TAP (``mbist-netlist: 0 of 28 runs failed``, 2,567 ``clk`` cycles), and the bad input of each, which each check
  failed as it should;
- flat timing of both levels' netlists and sign-off parasitics at 1.25 ns, in one session for each corner and mode::

     compare: func SS setup PASS flat 83.0 ps, across slice edges 184.2 ps, top alone 145.2 ps
     compare: func SS hold PASS flat 29.9 ps, across slice edges 52.6 ps, top alone 29.9 ps
     compare: func FF hold PASS flat 10.0 ps, across slice edges 24.0 ps, top alone 10.0 ps
     compare: shift SS setup PASS flat 943.6 ps, across slice edges 7032.9 ps, top alone 943.6 ps
     compare: shift SS hold PASS flat 29.9 ps, across slice edges 52.6 ps, top alone 29.9 ps
     compare: shift FF hold PASS flat 10.0 ps, across slice edges 24.0 ps, top alone 10.0 ps

- the targets: SLVT 0.4% of the slice's 28,280 cells and 0.4% of the block's 140,401, the channels (10.80 um), the
  slice's utilization (52.6% at the floorplan, 55.2% placed, 58.4% routed), placed cells with a function (slice
  28,280, top 27,281, at most 30,000 each, the spares counted), hold buffers (slice 494, top 678), and the benches'
  rates (1,000 per 1,000 cycles) and latency (5 cycles);
- the drop budget of the even storm: 1.035% at peak and 1.293% at 1.25 times peak at the top's cells, 0.939% and
  1.174% at ``u_slice0``'s pins; the slice's own drop is 0.365%;
- the floorplan and scan checks of the slice at its floorplan and placement and of the top's ECO 3 layout with the
  chains traced through the ECO 3 slice (longest ``clk`` chain 1,713 flops, chain 12, at most 1,750);
- the slice's abstract compare: ``the slice's ECO 3 abstract equals the release's``;
- the spare check of both layouts (``verdict hn_slice_eco3: PASS``, ``verdict erciyes_hn_eco3: PASS``, figures in
  run record ECO 3);
- the coupling-aware estimate of both final layouts in ``func`` and ``shift`` (``xtalk-eco3: both levels meet setup
  and hold under coupling in func and shift``).

Not applicable, with sign-off's reasons:

- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no committed view is listed to compare with a rebuilt one; no view is committed.
- ``levels`` (slice only): the slice holds no hardened block. The top's ``levels`` check ran and passed on the ECO 3
  slice's report.
- ``faults``: no fault of the project's own is listed.
- ``record`` under ``make signoff``'s ``--record``, which writes ``runs/signoff.csv`` rather than comparing with it.

The pending list holds one row of the project's own (``release_1_1_slice_power_mw``): the slice's power at the storm
is 31.729 mW, as in release 1.3, against release 1.0's 31.697 mW. No check of either level is open, and no row starts
with ``tool:``.

Targets
-------

.. list-table:: ECO 3's targets, from the whole runs and the own checks of ``make signoff``
   :header-rows: 1

   * - target
     - slice
     - top
   * - ``cells_resized`` at most 0
     - 0
     - 0
   * - ``cells_added`` 140 to 557 (slice), 134 to 535 (top); sign-off leaves out the spare flops
     - 352 (384 with the flops)
     - 451 (492 with the flops)
   * - setup at SS, at least +40 ps (slice), +100 ps (top)
     - +78.5 ps
     - +145.2 ps
   * - hold at FF, at least +5 ps
     - +11.0 ps
     - +10.0 ps
   * - power at the storm, at most 32.05 mW (slice), 156.0 mW (block)
     - 31.729 mW
     - 154.477 mW
   * - reach of a spare of each kind, at most 20 um
     - 19.737 um worst, 15.50 um at the 95th percentile
     - 19.062 um worst, 15.17 um
   * - under coupling, setup at SS and hold at FF and SS at least 0 ps, ``func`` (``shift``)
     - +5.5, +2.3, +19.2 ps (+6,308.1, +2.3, +19.2)
     - +13.3, +2.3, +7.2 ps (+924.7, +2.3, +7.2)
   * - flat timing at 1.25 ns, both modes, SS and FF
     - met: setup +83.0 ps, hold +29.9 ps (SS) and +10.0 ps (FF)
     -
   * - longest ``clk`` chain unchanged at 1,713
     - 1,713
     -

The worst setup paths are release 1.3's: at the slice from ``fwd_ready[0]`` into the enable of
``u_egr.g_slot[4].u_gate.u_icg`` (+78.5 ps, +75.8 ps in release 1.3), at the top from ``drsp_crd`` into
``u_d2d_out.credit[7]`` (+145.2 ps, +146.4 ps). The worst hold paths at FF are ``req_data[11]`` into
``s0_user[11]`` (+11.0 ps) and a merge buffer entry at the top (+10.0 ps).

Hand-off
--------

``make handoff`` wrote 22 views into ``build/handoff/`` from the same build. Its manifest names commit 4f97654 with
uncommitted changes to ``runs/signoff.csv`` (the rows that ``--record`` had just written, committed afterwards),
the grade ``800 MHz (clk 1.25 ns)``, and these GDS checksums, equal to those above::

   erciyes_hn/erciyes_hn.gds   be6fa37d80c4cca108b98f77906f13ea3515a4d4928963d194fa82e8f990cf40
   hn_slice/hn_slice.gds       bd9501b77761c34f5a64f00d357d74872ec5315801572d9419a9808a8e2a54da

Not checked
-----------

- Noise on quiet nets, coupling across the levels and flat timing with coupling, as for release 1.3 (integration
  notes, section Known limits).
- No change was made with the spares, so the metal-only method is untried (run record ECO 3).
