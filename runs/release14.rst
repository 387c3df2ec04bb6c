Release 1.4
===========

Release 1.4 is the 850 MHz grade of both levels: a new layout of the slice and the top from synthesis of release
1.3's function (the RTL with ECO 1's patch) with ``clk`` at 1.176 ns, in release 1.3's outlines and with its pins
and pin order (specification, section 850 MHz grade; run record 850 MHz grade). Release 1.4 is commit 235e6c1. Its
build inputs are those of commit 73f3716; the commits after it change the specification's text, the design review,
the README, the integration notes, ``runs/`` and ``runs/signoff.csv``, none of which changes a built file. The
commits that record the release change ``README.md``, ``runs/`` and the documents. Release 1.3 (d8c3863) stays
the 800 MHz product, and ``make``, ``make signoff`` and ``make handoff`` without a grade still build, sign off and
hand off release 1.3.

Build
-----

A fresh clone of the repository at 235e6c1, placed where the specification's locked limits lie beside it, was built
on an empty ``build/`` with ``make all PNR_THREADS=8 SYNTH_THREADS=8`` (release 1.3, 5 min 33 s) and then ``make
GRADE=850 PNR_THREADS=8 SYNTH_THREADS=8`` (3 min 37 s), with nothing else running on the machine's 15 cores. It then
ran ``make signoff GRADE=850 PNR_THREADS=8 SYNTH_THREADS=8 SIGNOFF_WHOLE_JOBS=8``, which ran the whole sign-off of
``hn_slice_850`` and then of ``erciyes_hn_850`` with ``--record``, the top's power and drop under the one-slice
storm, and every check of the project's own on the grade's netlists and layouts. The release runs, ``signoff run
signoff/hn_slice_850.toml --release -j 8`` and ``signoff run signoff/erciyes_hn_850.toml --release -j 8``, then
ran one after the other on that build, each with an ``--out`` of its own: the slice's when the top's whole run had
ended, beside the own checks of ``make signoff``, and the top's when the slice's had.

``make all`` rebuilt release 1.3 unchanged. The checksums of the final DEF files (SHA-256, first 16 digits) equal
run record Release 1.3's::

   build/hn_slice/final/hn_slice.def            2c3bfe26798f055a   release 1.1's slice
   build/erciyes_hn_eco1/final/erciyes_hn.def   e762156bb0008c17   ECO 1's top
   build/erciyes_hn/final/erciyes_hn.def        68c6eb3b37af9eed   release 1.1's top
   build/hn_slice_eco2/final/hn_slice.def       4498c27dfcda1868   release 1.3's slice
   build/erciyes_hn_eco2/final/erciyes_hn.def   75e49e28a697f120   release 1.3's top

The grade's final layouts::

   build/hn_slice_850/final/hn_slice.def        6930e5a1a19573a4
   build/erciyes_hn_850/final/erciyes_hn.def    54d2d606ab2ce103

Their sign-off figures equal those of the working build from which run record 850 MHz grade takes its figures, and
the ``--record`` runs wrote the same rows to ``runs/signoff.csv`` as that build's, so the file did not change. The
grade's stages took, at 8 threads: slice synthesis 5 s, floorplan under 1 s, placement 8 s, tree 13 s, routing 44 s,
ECO 4 s, final 4 s; top synthesis 3 s, floorplan 1 s, placement 10 s, tree 12 s, routing 29 s, ECO 7 s, final 5 s.
This machine is faster than the one of run record 850 MHz grade, whose wall times are about three times these.

Verdicts
--------

::

   SIGNOFF PASS hn_slice_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS erciyes_hn_850: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Wall time: slice 608 s, top 2,718 s (its ``mutants`` check 2,718 s, beside ``make signoff``'s own checks for its first 21 minutes). The ``record`` check compared the figures that ``make signoff``'s
``--record`` had written to ``runs/signoff.csv`` (25 items at the slice, 40 at the top), and passed at
both. The release runs gave the same figures as the whole runs of ``make signoff`` below: setup at SS +57.5 ps and
+97.4 ps, hold at FF +5.5 ps and +6.1 ps, power at the storm 33.010 mW and 160.927 mW.

Whole runs of ``make signoff`` on the same build, before the release runs::

   SIGNOFF PASS hn_slice_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS erciyes_hn_850: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's run took 526 s and the top's 2,525 s (its ``mutants`` check 2,525 s and ``drc`` 2,341 s, side by side).
``make signoff`` took 83 minutes and printed ``make signoff: every step passed``. Its other steps:

- the top's power and drop under the one-slice storm: ``power`` and ``ir`` passed, 160.81 mW, and the drop budget
  of that storm passed (1.081% at peak and 1.352% at 1.25 times peak at the top's cells, 0.979% and 1.224% at
  ``u_slice0``'s pins);
- the netlist checks on the grade's final netlists: scan shift through all 20 chains with their traced length and
  polarity (``scan_compare: all 20 chains shift with their traced length and polarity``; the slice's 4 chains on
  their own as well), unknowns after each reset (``xprop``), the memory test through the TAP
  (``mbist-netlist: 0 of 28 runs failed``), and the bad input of each, which each check failed as it should;
- flat timing of both levels' netlists and sign-off parasitics at 1.176 ns, in one session for each corner and
  mode::

     compare: func SS setup PASS flat 113.1 ps, across slice edges 232.5 ps, top alone 97.4 ps
     compare: func SS hold PASS flat 21.6 ps, across slice edges 66.4 ps, top alone 21.6 ps
     compare: func FF hold PASS flat 5.5 ps, across slice edges 22.3 ps, top alone 6.1 ps
     compare: shift SS setup PASS flat 877.1 ps, across slice edges 7056.5 ps, top alone 877.1 ps
     compare: shift SS hold PASS flat 21.6 ps, across slice edges 66.4 ps, top alone 21.6 ps
     compare: shift FF hold PASS flat 5.5 ps, across slice edges 22.3 ps, top alone 6.1 ps

  Flat hold at FF is the slice's own worst hold (+5.5 ps, a memory's write data pin), which flat timing reads as
  sign-off does;
- the targets: SLVT 3.2% of the slice's 28,385 cells and 2.7% of the block's 141,288 (3,772 SLVT, 16,752 LVT),
  the channels (10.80 um), the slice's utilization (52.9% at the floorplan, 53.7% with taps), placed cells with a
  function (slice 28,385, top 27,748, at most 30,000 each), hold buffers (slice 405, top 857, at most 800 and
  2,000), and the benches' rates (1,000 per 1,000 cycles) and latency (5 cycles);
- the drop budget of the even storm: 1.081% at peak and 1.351% at 1.25 times peak at the top's cells, 0.979% and
  1.224% at ``u_slice0``'s pins, within 0.01 mV of the one-slice storm's at every point, since sign-off counts each
  slice at the power of its own run under both (160.927 mW and 160.81 mW); the slice's own drop is 0.381% (VDD)
  and 0.378% (VSS);
- the floorplan and scan checks of the grade's slice at its floorplan and placement (longest chain 1383 flops) and
  of the top's final layout with the chains traced through the 850 slice (longest ``clk`` chain 1,680 flops, at most
  1,750);
- the abstract compare: ``both levels' 850 MHz abstracts equal release 1.3's``;
- the coupling-aware estimate of both final layouts in ``func`` and ``shift`` (``xtalk-850: both levels meet setup
  and hold under coupling in func and shift``), with the figures in the table below.

Not applicable, with sign-off's reasons:

- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no committed view is listed to compare with a rebuilt one; no view is committed.
- ``frozen``: the grade is a new layout, and its configurations freeze nothing.
- ``levels`` (slice only): the slice holds no hardened block. The top's ``levels`` check ran and passed on the 850
  slice's report.
- ``faults``: no fault of the project's own is listed.
- ``record`` under ``make signoff``'s ``--record``, which writes ``runs/signoff.csv`` rather than comparing with it.

The pending list holds one row of the project's own (``release_1_1_slice_power_mw``), release 1.1's slice power
miss, which is release 1.3's and which the grade does not change; no check of either grade level is open, and no
row starts with ``tool:``.

Targets of the grade
--------------------

Without coupling, from the whole sign-off runs and the own checks of ``make signoff`` above; with coupling, from its
``xtalk-850`` step (the router's coupling-aware timer on each final layout).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.4
   * - setup at SS, ``func`` (goal ``setup_slack_ns``)
     - at least +25 ps at both levels
     - slice +57.5 ps, top +97.4 ps
   * - hold at FF (goal ``hold_slack_ns``)
     - at least +5 ps
     - slice +5.5 ps, top +6.1 ps
   * - power at the storm (goal ``power_mw``)
     - slice at most 35.0 mW, block 172 mW
     - slice 33.010 mW, block 160.927 mW
   * - setup at SS with coupling, ``func`` (``shift``)
     - at least 0 ps
     - slice +26.8 ps (+6,417.9 ps), top +57.5 ps (+750.8 ps); 0 failing ends
   * - hold at FF with coupling, both modes
     - at least 0 ps
     - slice +2.1 ps, top +2.3 ps
   * - hold at SS with coupling, both modes
     - at least 0 ps
     - slice +8.9 ps, top +14.5 ps
   * - flat timing across the levels at 1.176 ns
     - setup and hold met at SS and FF in both modes
     - met: ``func`` setup +113.1 ps, hold +21.6 ps SS and +5.5 ps FF; ``shift`` setup +877.1 ps
   * - SLVT share
     - at most 25%
     - slice 3.2%, block 2.7%
   * - slice utilization at the floorplan; channel
     - 53%; at most 12 um
     - 52.9%; 10.80 um
   * - drop of each level and their sum at peak (1.25 x peak), both storms
     - slice 0.6%, top 1.8%; sum 2.4% (3%)
     - slice 0.381%, top 1.081%; sum 1.081% (1.352%) at the top's cells, 0.979% (1.224%) at ``u_slice0``'s pins
   * - rates; latency
     - at least 980 per 1,000 cycles; at most 7 cycles
     - 1,000; 5
   * - scan shift through all 20 chains; longest ``clk`` chain
     - passes; at most 1,750
     - passes with traced length and polarity; 1,680
   * - memory test through the TAP on the final netlists
     - 28 of 28
     - 28 of 28
   * - unknown control outputs after each reset
     - none
     - none (``xprop``)
   * - hold buffers; placed cells with a function
     - at most 800 and 2,000; at most 30,000 a level
     - slice 405, top 857; slice 28,385, top 27,748
   * - mutants, slice and top
     - the bars
     - met; survivors as release 1.3's (slice 19; top 16, 24, 28, 90, 95, 97)
   * - DRC and LVS
     - pass
     - pass at both levels (``drc``, ``lvs``)
   * - abstracts against release 1.3's
     - equal in outline, pins, layers and pin order
     - equal byte for byte at both levels

Worst paths
-----------

From sign-off's timing reports of the release runs, by ``runs/worst_paths.py``, in ``func``.

Slice, setup at SS: +57.5 ps (release 1.3: +75.8 ps at 1.25 ns, from ``fwd_ready[0]``). From the input
``req_valid`` through its port buffer ``input3146`` (HB2xp67), ``_29161_`` (AND2x4, SLVT), two rebuffers
(BUFx6f, LVT) and 4 more cells into ``s0_line[19]`` (SDFHx1), the C0 register of the request pipe. The path that
was release 1.3's worst, ``fwd_ready`` into the egress choice, holds +137.1 ps in the grade (run record 850 MHz
grade, table of worst setup slack by class).

Slice, hold at FF: +5.5 ps (release 1.3: +10.8 ps). From ``u_own.held_row[3][47]`` through ``_26211_`` (INVx1) and
``_26213_`` (AO21x1) into the write data pin ``wd_in[47]`` of the owner bank ``u_own.g_engine[3].u_bank.u_ram``,
which needs 50 ps of hold.

Top, setup at SS: +97.4 ps (release 1.3: +146.4 ps at 1.25 ns). From the input ``msnp_crd`` through its port buffer,
a hold buffer and 9 more cells into ``u_merge.g_out[0].credit_ok`` (SDFHx2, LVT), the snoop channel's credit check
in the merge.

Top, hold at FF: +6.1 ps (release 1.3: +10.0 ps). A scan link with no cell between two flops of one merge buffer,
``u_merge.g_slice[1].g_channel[2].u_buffer.g_entry[2].value[101]`` into the scan input of ``g_entry[0].value[97]``.

Layout
------

The pictures of the grade's final layouts in ``runs/grade850_erciyes_hn.png`` and ``runs/grade850_hn_slice.png``,
which the README and run record 850 MHz grade show, were made again from the release build with the project's
picture rule, ``make GRADE=850 PICTURE_RESOLUTION=0.424 build/erciyes_hn_850/final/erciyes_hn.png`` and
``PICTURE_RESOLUTION=0.168`` for ``build/hn_slice_850/final/hn_slice.png`` (um a pixel), and are byte-identical to
the committed ones.

Hand-off
--------

After the release runs, ``make handoff GRADE=850`` on the same build wrote the views of both levels into
``build/handoff-850`` with their manifest, which names the commit (``235e6c1``, clean) and the grade (``grade
850 MHz (clk 1.176 ns)``). The GDS files that it lists have the checksums of ``build/hn_slice_850/final/hn_slice.gds``
(84f640fedb57923f) and ``build/erciyes_hn_850/final/erciyes_hn.gds`` (4809538188f136b4). Each level's SDC of
``func`` is the grade's (``clk`` at 1,176 ps); the slice's ``shift`` SDC is release 1.3's, since the grade changes
``clk`` in ``func`` alone, and the top's is the grade's, whose crossings are bounded by 1,176 ps.

Time
----

From the clone's first ``make`` to the end of the top's release run: 1 hour 57 minutes (23:34 to 01:31 UTC), of
which the builds took 9 minutes, ``make signoff`` 83 and the release runs 10 and 45, the slice's beside ``make
signoff``.
