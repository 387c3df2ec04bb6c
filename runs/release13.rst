Release 1.3
===========

Release 1.3 is release 1.2 with ECO 2 at both levels: a timing ECO on the routed databases that repairs the setup
and hold misses which the router's coupling-aware timer finds on release 1.2's layouts (run record ECO 2). The slice
is release 1.1's routed slice with ECO 2, and the top is ECO 1's routed top with ECO 2. Release 1.3 is commit
d8c3863. Its build inputs are those of commit e433114; the commits after it change documents and run records, and
d8c3863 corrects the arguments of one ``make signoff`` step (below), which changes no built file. The commits that
record the release change ``README.md``, ``runs/`` and the documents.

Build
-----

A fresh clone of the repository at 9bc6f01, the commit before d8c3863, placed where the specification's locked
limits lie beside it, was built on an empty ``build/`` with ``make all PNR_THREADS=8 SYNTH_THREADS=8`` (23 minutes,
beside a build of 8ed7f02 at the same thread counts on the same machine), and then ran ``make signoff PNR_THREADS=8
SYNTH_THREADS=8 SIGNOFF_WHOLE_JOBS=8``. ``make signoff`` ran the whole sign-off of ``hn_slice_eco2`` and then of
``erciyes_hn_eco2`` with ``--record``, the top's power and drop under the one-slice storm, and every check of the
project's own on the ECO 2 netlists and layouts, the coupling-aware estimate of both final layouts among them. The
release runs, ``signoff run signoff/hn_slice_eco2.toml --release -j 8`` and ``signoff run
signoff/erciyes_hn_eco2.toml --release -j 8``, then ran one after the other on that build, each with an ``--out`` of
its own, beside the own checks of ``make signoff``, which ran after its two whole runs: the slice's release run
started when the top's whole run had ended, and the top's release run when the slice's had.

``make`` rebuilds ECO 2's two starts unchanged. The clone's layouts equal those of a build of release 1.2
(8ed7f02) made beside it, by the checksums of their DEF files (SHA-256, first 16 digits)::

   build/hn_slice/final/hn_slice.def          2c3bfe26798f055a   8ed7f02 build   2c3bfe26798f055a   release 1.3 build
   build/erciyes_hn_eco1/final/erciyes_hn.def e762156bb0008c17   8ed7f02 build   e762156bb0008c17   release 1.3 build
   build/erciyes_hn/final/erciyes_hn.def      68c6eb3b37af9eed   8ed7f02 build   68c6eb3b37af9eed   release 1.3 build

The first equals the checksum that run record Release 1.2 gives for release 1.1's slice. ECO 2's final layouts::

   build/hn_slice_eco2/final/hn_slice.def       4498c27dfcda1868
   build/erciyes_hn_eco2/final/erciyes_hn.def   75e49e28a697f120

They equal the final DEF files of the working build from which run record ECO 2 takes its figures. The ECO stages
took 79 s at the slice and 68 s at the top (final stages 14 s and 20 s), at 8 threads and beside the build of
8ed7f02; on their own they had taken 48 s and 47 s (run record ECO 2).

Verdicts
--------

::

   SIGNOFF PASS hn_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS erciyes_hn_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Wall time: slice 1,401 s (23 minutes), top 5,685 s (95 minutes, its first 50 minutes beside ``make signoff``;
mutants 5,685 s and drc 5,631 s, side by side). The ``record`` check compared the 23 figures at the slice and the 38
at the top that ``make signoff``'s ``--record`` had written to ``runs/signoff.csv``, and passed at both, and both
``frozen`` checks passed against ECO 2's starts. The release runs gave the same figures as the whole runs of ``make
signoff`` below: setup at SS +75.8 ps and +146.4 ps, hold at FF +10.8 ps and +10.0 ps, power 31.729 mW and 154.475
mW.

Whole runs of ``make signoff`` on the same build, before the release runs::

   SIGNOFF PASS hn_slice_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS erciyes_hn_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The slice's run took 1,804 s and the top's 5,750 s (its ``mutants`` check 5,750 s and ``drc`` 5,652 s, side by
side). ``make signoff`` took 198 minutes and reported one failed step, the drop budget of the one-slice storm
(``scripts/ir_budget.py --top build/signoff/erciyes_hn_eco2-onestorm``), which stopped with ``ERROR
build/signoff/hn_slice/report.json: [Errno 2] No such file or directory``. The step named no slice report, so the
script took its default, the report of release 1.1's slice, which ``make signoff`` no longer makes; the working
build still held one from an earlier run. Commit d8c3863 gives the step the ECO 2 slice's report, as the even
storm's step already had. The clone was brought forward to d8c3863 while ``make signoff`` still ran, and the
step, rerun on the same build, passed::

   VDD   top cells     7.25  1.035          1.035   1.294  pass (at u_d2d_out.u_rf_hi.u_rf)
   VSS   top cells     6.99  0.999          0.999   1.249  pass (at u_d2d_in.u_rf_hi.u_rf)
   limit 2.4% at peak, 3.0% at 1.25 x peak: PASS

The script still stops on its bad input (``make check-ir-budget-rejects`` on the same build: ``ERROR
tests/cases/ir_budget_bad/top/ir/VDD.voltage.csv line 4: voltage '0.6925e'``). Every other step passed on its
first run:

- the netlist checks on the ECO 2 final netlists: scan shift through all 20 chains with their traced length and
  polarity (``scan_compare: all 20 chains shift with their traced length and polarity``), unknowns after each
  reset, the memory test through the TAP (``mbist-netlist: 0 of 28 runs failed``), and the bad input of each;
- flat timing of both levels' ECO 2 netlists and parasitics, in one session for each corner and mode::

     compare: func SS setup PASS flat 83.0 ps, across slice edges 184.2 ps, top alone 146.4 ps
     compare: func SS hold PASS flat 29.9 ps, across slice edges 52.6 ps, top alone 29.9 ps
     compare: func FF hold PASS flat 10.0 ps, across slice edges 24.0 ps, top alone 10.0 ps
     compare: shift SS setup PASS flat 943.6 ps, across slice edges 7032.7 ps, top alone 943.6 ps
     compare: shift SS hold PASS flat 29.9 ps, across slice edges 52.6 ps, top alone 29.9 ps
     compare: shift FF hold PASS flat 10.0 ps, across slice edges 24.0 ps, top alone 10.0 ps

- the targets: SLVT 0.4% of 138,373 cells (497 SLVT, 5,618 LVT), the channel (10.80 um), the slice's utilization
  (52.6% at the floorplan), the benches' rates;
- the drop budget of the even storm (1.035% at peak and 1.293% at 1.25 times peak at the top's cells, 0.939% and
  1.174% at ``u_slice0``'s pins);
- the floorplan and scan checks of the slice and of the top's ECO 2 layout (longest chain 12 with 1,713 flops), and
  the slice's ECO 2 abstract against release 1.1's (``the slice's ECO 2 abstract equals the release's``);
- the coupling-aware estimate of both final layouts in ``func`` and ``shift`` (``xtalk-eco2: both levels meet setup
  and hold under coupling in func and shift``), with the figures in the table below.

After the release runs, ``make handoff`` on the same build (at d8c3863) wrote the views of both levels into
``build/handoff`` with their manifest, from the ECO 2 layouts: the GDS files that it lists have the checksums of
``build/hn_slice_eco2/final/hn_slice.gds`` (a76811bfe0e5fcc7) and ``build/erciyes_hn_eco2/final/erciyes_hn.gds``
(a045aa8ea577f99e).

Flat timing with coupling across the levels was not run. The router's coupling-aware timer works on one routed
database, and the top's database holds each slice as its abstract, without the slice's wires.

Not applicable, with sign-off's reasons:

- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no committed view is listed to compare with a rebuilt one; no view is committed.
- ``levels`` (slice only): the slice holds no hardened block. The top's ``levels`` check ran and passed on the
  slice's report (``build/signoff/hn_slice_eco2/report.json says PASS``).
- ``faults``: no fault of the project's own is listed.
- ``record`` under ``make signoff``'s ``--record``, which writes ``runs/signoff.csv`` rather than comparing with it.

The ``frozen`` check ran at both levels against ECO 2's starts, and passed with no change to ports, pins, pin
order, outline, placement, logic or clock tree:

.. list-table::
   :header-rows: 1

   * - level
     - cells added
     - cells resized
     - cells moved
     - cells removed
     - nets routed again
   * - slice
     - 13
     - 141
     - 0
     - 0
     - 661
   * - top
     - 23
     - 7
     - 0
     - 0
     - 242

The pending list holds one row of the project's own (``release_1_1_slice_power_mw``), release 1.1's slice power
miss, which ECO 2 leaves at 31.729 mW against 31.697 mW; no check of either level is open, and no row starts with
``tool:``. ``runs/signoff.csv`` holds the ``hn_slice_eco2`` and ``erciyes_hn_eco2`` rows that ``signoff run
--record`` wrote on this build, committed as written.

Targets of ECO 2
----------------

Without coupling, from the whole sign-off runs above and the own checks of ``make signoff``; with coupling, from the
``xtalk-eco2`` step of the same ``make signoff`` (the router's coupling-aware timer with the settings of run record
Coupling-aware timing estimate).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - target
     - release 1.3
   * - setup at SS with coupling, ``func`` (``shift``)
     - slice -93.3 ps on 614 ends, top -30.6 ps on 6 (``func``)
     - at least 0 ps at both levels, both modes
     - slice +6.0 ps (+6,308.1 ps), top +13.3 ps (+923.9 ps); 0 failing ends
   * - hold at FF with coupling, both modes
     - slice -7.0 ps, top -11.5 ps
     - at least 0 ps
     - slice +2.3 ps, top +2.3 ps
   * - hold at SS with coupling, both modes
     - slice -11.9 ps, top -7.2 ps
     - at least 0 ps
     - slice +19.2 ps, top +7.2 ps
   * - cells added (goal ``cells_added``)
     - -
     - at most 600 a level
     - slice 13, top 23 (``goals``)
   * - start cells moved or removed; ports, pins, pin order, outline, logic, clock tree
     - -
     - none; unchanged (``frozen``)
     - none; unchanged at both levels (``frozen``)
   * - setup at SS, ``func`` (goal ``setup_slack_ns``)
     - slice +74.6 ps, top +146.7 ps
     - slice at least +40 ps, top +100 ps
     - slice +75.8 ps, top +146.4 ps
   * - hold at FF (goal ``hold_slack_ns``)
     - slice +8.6 ps, top +7.5 ps
     - at least +5 ps
     - slice +10.8 ps, top +10.0 ps
   * - power at the storm (goal ``power_mw``)
     - slice 31.727 mW, block 154.469 mW
     - slice at most 32.05 mW, block 156.0 mW
     - slice 31.729 mW, block 154.475 mW
   * - scan shift through all 20 chains; longest ``clk`` chain
     - passes; 1,713
     - passes; 1,713
     - passes through all 20 chains with their traced length and polarity; 1,713 (chain 12)
   * - memory test through the TAP on the final netlists
     - 28 of 28
     - 28 of 28
     - 28 of 28
   * - drop of each level and their sum at peak (1.25 x peak)
     - slice 0.365%, top 1.035%; sum 1.035% (1.293%)
     - slice 0.6%, top 1.8%; sum 2.4% (3%)
     - slice 0.365%, top 1.035%; sum 1.035% (1.293%) at the top's cells, 0.939% (1.174%) at ``u_slice0``'s pins
   * - SLVT share of the block's cells
     - 0.3% of 138,298
     - at most 25%
     - 0.4% of 138,373 (497 SLVT cells; slice 120 of 27,896)
   * - mutants, slice and top (all, control)
     - slice 29 of 30, 20 of 20; top 27 of 30, 17 of 20
     - bars as in release 1.2
     - slice 29 of 30, 20 of 20; top 27 of 30, 17 of 20
   * - flat timing across the levels, both modes
     - met: setup +74.6 ps SS, hold +29.8 ps SS and +7.5 ps FF in ``func``; ``shift`` met
     - met
     - met: setup +83.0 ps SS, hold +29.9 ps SS and +10.0 ps FF in ``func``; ``shift`` setup +943.6 ps, hold as in ``func``

Layout
------

.. image:: eco2_slice_cells.png

.. image:: eco2_top_cells.png

ECO 2's added and resized cells on the slice and on the top (``make eco2-pictures``). Made again from the release
build, both pictures are byte-identical to the ones that run record ECO 2 shows, since the final DEF files are. At
the scale of ``release11_erciyes_hn.png``, the top's layout looks as release 1.1's.

Worst paths
-----------

From sign-off's timing reports of the whole runs of ``make signoff`` on the release build, by
``runs/worst_paths.py``. The worst paths without coupling are not the ones that ECO 2 repairs: those had slack
without coupling, and run record ECO 2 gives them before and after.

Slice, setup at SS: +75.8 ps (release 1.2: +74.6 ps). From the input ``fwd_ready[0]`` through its port buffer and 12
cells into the enable of the clock gate ``u_egr.g_slot[4].u_gate.u_icg``; the first gates are
``_28318_`` (AO22x1, L) and ``_28319_`` (AO32x1, L).

Slice, hold at FF: +10.8 ps (release 1.2: +8.6 ps). From the input ``req_data[11]`` through its port buffer,
``_36126_`` (AO32x1) and the hold buffer ``hold5083`` (HB2xp67) into ``s0_user[11]``.

Top, setup at SS: +146.4 ps (release 1.2: +146.7 ps). From the credit input ``drsp_crd`` through its port buffer,
three hold buffers and six gates into ``u_d2d_out.credit[7]``, release 1.1's worst path.

Top, hold at FF: +10.0 ps (release 1.2: +7.5 ps). The scan link from ``u_merge.g_slice[3].g_channel[1].u_buffer.g_entry[2].value[30]``
to the SI of ``g_entry[1].value[30]`` in the same buffer, with no cell between them. Release 1.2's worst hold path,
from ``scan_in[18]`` into ``u_reg_rst_sync.q``, gained a delay cell in ECO 2.
