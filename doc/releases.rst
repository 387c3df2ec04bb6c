Release notes
=============

Erciyes-HN has been released seven times. Release 1.6, the last, mends four faults of function of all earlier
releases. Release 1.4, the 850 MHz grade, has the same faults and is withdrawn; its layout of the mended RTL has had
no whole sign-off. ``make`` builds release 1.6, and earlier releases build at their own commits. The RTL was
frozen at commit 70aeb7f, and every change since is a patch in ``eco/``.

Release 1.6
-----------

Release 1.6 is commit 42dfc6d, whose build inputs are those of commit a5abbb3. The commits after a5abbb3 change
the documents, the README, ``runs/``, the sign-off record rows (committed in 42dfc6d), the pending row's text, a
check run by hand and the 850 MHz grade's configurations, none of which changes a built file of the 800 MHz
product. It mends four faults of function that release 1.5 shows at its ports (specification, section ECO 4; run
records ECO 4 and Release 1.6):

- requests for one line were retried for as long as they came at most three cycles apart, because a request took the
  retry of a same-line request ahead, and the set compare counted a retried request's way and victim;
- a slice stopped taking requests after an owner write had waited 16 cycles;
- ``drsp`` could send in the second cycle after ``drsp_peer_up`` fell;
- a core reset just after a register write made the core execute the write again.

The mends and their tests are patches in ``eco/eco4``, applied after ECO 1's. Both levels are laid out afresh from
the patched copy with the 850 MHz grade's flow at 1.25 ns, release 1.3's outlines, pins, grid and bumps, and the
spare cells of release 1.5; both abstracts equal release 1.1's (``make check-eco4-abstracts``, on the working
build). ECO 1's layout stage, ECO 2 and ECO 3 on release 1.3's layouts are no longer built; they build release 1.5
at commit 24825d2.

On a clean clone of a5abbb3, ``make`` built both grades, and the steps of ``make signoff`` gave SIGNOFF PASS at
``hn_slice_eco4`` (29 passed: setup +108.0 ps, hold +9.6 ps at FF, 31.794 mW, drop 0.365%, both fault entries
caught) and at ``erciyes_hn_eco4`` (29 passed: setup +89.6 ps, hold +5.9 ps at FF, 154.907 mW, drop 1.034%), and
every check of the project's own passed (run record Release 1.6). The release runs, ``signoff run --release``
on the same build at 42dfc6d, gave SIGNOFF PASS at both levels (30 passed each), with the record rows compared.

The 850 MHz grade takes the same patches (``make GRADE=850``). Its new layout passed the early checks and
sign-off's slack check (top: setup +59.6 ps, hold +8.6 ps at FF, after its hold repair was raised to 3 ps), but no
whole sign-off, so the grade is withdrawn until one passes.

Release 1.5
-----------

Release 1.5 is commit 24825d2, whose build inputs are those of commit 4f97654. The commits after 4f97654 change
only the documents, the README, the tools README, ``runs/`` and the sign-off record rows, none of which changes a
built file. It is release 1.3 with ECO 3 at both levels, a placement ECO that puts
clusters of spare cells into the fill of the routed layouts, so that a later change of function can be made in metal
alone (specification, section ECO 3; run record ECO 3). It added 384 cells at the slice and 492 at the top, moved,
removed or resized no cell, and left release 1.3's pins, outlines and abstracts as they were.

``make`` now builds through ECO 3, and ``make signoff`` and ``make handoff`` take the ECO 3 layouts. ``make
spare-check`` checks the spares' ties and their reach, and ``make xtalk-eco3`` runs the coupling-aware estimate on
both ECO 3 layouts. On a clean clone, ``make`` and ``make signoff`` passed every step, and ``signoff run --release``
then gave SIGNOFF PASS at ``hn_slice_eco3`` and ``erciyes_hn_eco3`` (run record Release 1.5).

.. list-table:: ECO 3 (release 1.5) against release 1.3, sign-off and own checks of each release build
   :header-rows: 1

   * - figure
     - release 1.3
     - target of ECO 3
     - release 1.5
   * - spare cells and ties, share of the cells with a function
     -
     - 0.5% to 2% at each level
     - slice 384 (1.38%), top 492 (1.84%)
   * - reach of a spare of each kind, worst
     -
     - at most 20 um
     - slice 19.74 um, top 19.06 um
   * - start cells moved, removed, resized
     -
     - none
     - none
   * - setup at SS, sign-off
     - slice +75.8 ps, top +146.4 ps
     - at least +40 ps and +100 ps
     - slice +78.5 ps, top +145.2 ps
   * - hold at FF, sign-off
     - slice +10.8 ps, top +10.0 ps
     - at least +5 ps
     - slice +11.0 ps, top +10.0 ps
   * - setup at SS with coupling, ``func``
     - slice +6.0 ps, top +13.3 ps
     - at least 0 ps
     - slice +5.5 ps, top +13.3 ps
   * - hold at FF with coupling
     - slice +2.3 ps, top +2.3 ps
     - at least 0 ps
     - slice +2.3 ps, top +2.3 ps
   * - power at the storm
     - slice 31.729 mW, block 154.475 mW
     - at most 32.05 mW and 156.0 mW
     - slice 31.729 mW, block 154.477 mW
   * - static drop, slice and top
     - 0.365%, 1.035%
     - 0.6%, 1.8%
     - 0.365%, 1.035%


Release 1.4
-----------

Release 1.4 is commit 235e6c1, whose build inputs are those of commit 73f3716. It is the 850 MHz grade
(specification, section 850 MHz grade), a new layout of both levels with ``clk`` at 1.176 ns, release 1.3's function
and release 1.3's outlines, pins and pin order. Both levels' abstracts equal release 1.3's byte for byte, so the die
takes either grade (integration notes, section Speed grades). The commits after 73f3716 change only the
specification's text, the design review, the README, the integration notes and ``runs/``, none of which changes a
built file.

``make GRADE=850`` builds both levels of the grade from synthesis to GDS and views, with the router's coupling-aware
timer on from placement (run record 850 MHz grade). ``make signoff GRADE=850`` runs the whole sign-off of both grade
levels, the one-slice storm, the own checks, the coupling-aware estimate (``xtalk-850``) and the compare of the
abstracts with release 1.3's. ``make handoff GRADE=850`` writes the grade's hand-off views into ``build/handoff-850``,
with a manifest that names the grade.

On a clean clone, ``make GRADE=850`` and ``make signoff GRADE=850`` passed every step, and ``signoff run --release``
then gave SIGNOFF PASS at ``hn_slice_850`` (29 passed) and ``erciyes_hn_850`` (30 passed), with the grade's goals met
(run record Release 1.4).

The grade's sign-off figures are from release 1.4's runs (run record Release 1.4), and its figures with coupling
from the ``xtalk-850`` step of its ``make signoff GRADE=850`` on the final layouts. Release 1.3's figures are from its
release build. Its coupled figures at 1.176 ns come from the same estimate on its layouts with the grade's
constraints (run record 850 MHz grade).

.. list-table:: 850 MHz grade against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3 (800 MHz)
     - target of the grade
     - release 1.4 (850 MHz grade)
   * - core clock ``clk``
     - 1.25 ns
     - 1.176 ns
     - 1.176 ns
   * - setup at SS, sign-off
     - slice +75.8 ps, top +146.4 ps (at 1.25 ns)
     - at least +25 ps
     - slice +57.5 ps, top +97.4 ps
   * - hold at FF, sign-off
     - slice +10.8 ps, top +10.0 ps
     - at least +5 ps
     - slice +5.5 ps, top +6.1 ps
   * - setup at SS with coupling, ``func``
     - slice -75.6 ps on 838 ends, top -67.2 ps on 28 (timed at 1.176 ns)
     - at least 0 ps
     - slice +26.8 ps, top +57.5 ps
   * - setup at SS with coupling, ``shift``
     -
     - at least 0 ps
     - slice +6,417.9 ps, top +750.8 ps
   * - hold at FF and SS with coupling, both modes
     - slice +2.3 and +19.2 ps, top +2.3 and +7.2 ps
     - at least 0 ps
     - slice +2.1 and +8.9 ps, top +2.3 and +14.5 ps
   * - power at peak, storm
     - slice 31.729 mW, block 154.475 mW
     - slice at most 35.0 mW, block 172 mW
     - slice 33.010 mW, block 160.927 mW
   * - SLVT share of the block's cells
     - 0.4%
     - at most 25%
     - 2.7% (slice 3.2%, the top's own cells 0.3%)
   * - placed cells with a function
     - slice 27,896, top 26,789
     - at most 30,000 a level
     - slice 28,385, top 27,748
   * - hold buffers
     - slice 494, top 678
     - at most 800 and 2,000
     - slice 405, top 857
   * - slice utilization at the floorplan
     - 52.6%
     - 53%
     - 52.9%
   * - abstracts against release 1.3's
     -
     - equal at both levels
     - equal (``make check-grade-850-abstracts``)
   * - flat timing across the levels, ``func``
     - setup +83.0 ps SS, hold +29.9 ps SS and +10.0 ps FF (at 1.25 ns)
     - met at SS and FF, both modes
     - setup +113.1 ps SS, hold +21.6 ps SS and +5.5 ps FF; ``shift`` setup +877.1 ps
   * - static drop, slice and top; sum at peak (1.25 x peak), worst point
     - 0.365%, 1.035%; 1.035% (1.293%)
     - 0.6%, 1.8%; 2.4% (3%), both storms
     - 0.381%, 1.081%; 1.081% (1.351%), both storms
   * - channel between the slices
     - 10.80 um
     - at most 12 um
     - 10.80 um
   * - rates; latency
     - 1,000 per 1,000 cycles; 5 cycles
     - at least 980; at most 7 cycles
     - 1,000; 5 cycles
   * - scan shift, longest ``clk`` chain
     - 20 chains; 1,713
     - 20 chains; at most 1,750
     - 20 chains; 1,680
   * - memory test through the TAP, final netlists
     - 28 of 28
     - 28 of 28
     - 28 of 28
   * - mutants
     - bars met (survivors: slice 19; top 16, 24, 28, 90, 95, 97)
     - bars met
     - bars met, the same survivors
   * - DRC and LVS (sign-off)
     - pass
     - pass
     - pass

Release 1.3
-----------

Release 1.3 is commit d8c3863, whose build inputs are those of commit e433114. ``make`` still builds its layouts
unchanged as the starts of ECO 3, and release 1.5 replaced it as the 800 MHz product. The
commits after e433114 change only the README, ``runs/``, the documents and the arguments of one ``make signoff``
step, none of which changes a built file.

Release 1.3 is release 1.2 with ECO 2 at both levels. ECO 2 is a timing ECO that repairs what the router's
coupling-aware timer found missing on the released layouts: setup at SS by up to 93.3 ps at the slice and 30.6 ps at
the top, and hold by up to 11.9 ps. It was made on the routed databases, the slice's from release 1.1 and the top's
from ECO 1. It added 13 and 23 delay cells, resized 141 and 7 cells, and moved or removed no cell (run record ECO 2).
Both final layouts meet setup and hold under coupling in both modes, and ``make signoff`` checks that on every build.

``make`` builds both levels from synthesis to routed GDS with the slice's views between them, applies ECO 1 on the
top, then ECO 2 on the slice and on the top. ``make signoff`` runs the whole sign-off of both levels after ECO 2, the
one-slice storm, then the own checks, with the coupling-aware estimate of both final layouts. ``make xtalk-eco2`` runs
that estimate alone on both ECO 2 layouts in ``func`` and ``shift`` (and ``make xtalk-rejects``).

On a clean build, ``make signoff`` and then ``signoff run --release`` gave SIGNOFF PASS at ``hn_slice_eco2`` and
``erciyes_hn_eco2``, with the lock of the specification's limits, the RTL and the testbenches passing. Every check of
the project's own passed on the same build (run record Release 1.3).

The figures with coupling in the next table come from the router's coupling-aware timer on each final layout
(``make xtalk-eco2``). Those without coupling are sign-off's, from the whole sign-off of the release 1.3 build.

.. list-table:: ECO 2 (release 1.3) against release 1.2
   :header-rows: 1

   * - figure
     - release 1.2
     - target
     - release 1.3
   * - setup at SS with coupling, ``func`` (``shift``)
     - slice -93.3 ps on 614 ends, top -30.6 ps on 6
     - at least 0 ps
     - slice +6.0 ps (+6,308 ps), top +13.3 ps (+924 ps)
   * - hold at FF with coupling, both modes
     - slice -7.0 ps on 9 ends, top -11.5 ps on 18
     - at least 0 ps
     - slice +2.3 ps, top +2.3 ps
   * - hold at SS with coupling, both modes
     - slice -11.9 ps on 2 ends, top -7.2 ps on 1
     - at least 0 ps
     - slice +19.2 ps, top +7.2 ps
   * - cells added
     -
     - at most 600 a level
     - slice 13, top 23 (delay cells)
   * - cells resized
     -
     - listed by kind
     - slice 141 (112 to a faster threshold), top 7 (to a faster threshold)
   * - start cells moved or removed; ports, pins, pin order, outline, logic, clock tree
     -
     - none, unchanged
     - none, unchanged (``frozen``)
   * - setup at SS, sign-off
     - slice +74.6 ps, top +146.7 ps
     - slice at least +40 ps, top +100 ps
     - slice +75.8 ps, top +146.4 ps
   * - hold at FF, sign-off
     - slice +8.6 ps, top +7.5 ps
     - at least +5 ps
     - slice +10.8 ps, top +10.0 ps
   * - power at peak, storm
     - slice 31.727 mW, block 154.469 mW
     - slice at most 32.05 mW, block 156.0 mW
     - slice 31.729 mW, block 154.475 mW
   * - longest ``clk`` scan chain
     - 1,713
     - 1,713, scan shift through all 20 chains
     - 1,713; scan shift passes
   * - ECO stage wall time
     -
     - recorded
     - slice 48 s, top 47 s at 8 threads (three rounds each; 79 s and 68 s in the release build, beside another build)

The README's targets and measured results of release 1.3 come from the clean build of the release, that is, its
release runs and the own checks of its ``make signoff`` (run record Release 1.3). Both levels are after ECO 2. The
slice is release 1.1's with ECO 2, and the top is release 1.1's with ECO 1 and ECO 2. "Whole sign-off" is the level's
release run, which runs every check. The run and check behind each target are these:

.. list-table:: Runs behind the targets of release 1.3
   :header-rows: 1

   * - target
     - run
   * - core clock ``clk``
     - whole sign-off, slack
   * - hold
     - whole sign-off, slack
   * - register port ``reg_clk``, asynchronous
     - whole sign-off, slack and crossings
   * - scan shift
     - whole sign-off, slack
   * - port budgets
     - whole sign-off, slack and clocks
   * - flat timing across the levels
     - ``make flat-timing`` on the ECO 2 layouts
   * - modes, full scan, clock gating
     - ``make netlist-checks`` on the ECO 2 netlists (scan shift through all 20 chains)
   * - SLVT share
     - ``make targets``
   * - utilization
     - ``make targets``, run record Outline at 53%
   * - outline
     - whole sign-off, goals
   * - channel between slices
     - ``make targets``
   * - static drop, each level
     - whole sign-off, ir; grid plan
   * - static drop, levels added
     - ``make signoff``'s drop budget steps, both storms
   * - request to forward latency
     - slice bench, ``latency``
   * - rates
     - benches, ``storm``
   * - power at peak
     - whole sign-off, power
   * - cells
     - whole sign-off, size and placement
   * - macros
     - whole sign-off, macros
   * - memory test
     - ``make netlist-checks`` on the ECO 2 final netlists
   * - DRC, LVS
     - whole sign-off, drc and lvs

``make handoff`` writes the views of ``erciyes_hn`` (the block that the die integrates) and of ``hn_slice``, both from
their ECO 2 layouts, into ``build/handoff``. They are the GDS, the LEF abstract, Liberty at the slow, fast and
typical corners (each written in a session of its own), the final netlist, SPEF at each corner, the SDC of the
``func`` and ``shift`` modes, and ``MANIFEST.txt`` with corners, conditions, checksums and the commit. None of them is
committed. The integration notes list them in section Views.

Release 1.2
-----------

Release 1.2 is commit 8ed7f02 (run record Release 1.2). It is release 1.1 with ECO 1 at the top, which adds a
``PARITY_COUNT`` register at 0x0040 and version 2 in ``ID``, made on release 1.1's routed top (run record ECO 1). Its
RTL, testbench and memory model changes are patches in ``eco/`` that the build applies to copies under ``build/``, so
``rtl/`` and ``tb/`` stay release 1.1's.

.. list-table:: ECO 1 (release 1.2) against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1
     - target
     - release 1.2
   * - function
     -
     - patched bench passes on RTL, synthesized and final netlists; ``equiv`` and ``rtl`` pass against the patched RTL
     - bench (12 runs), gate-level runs (24 of 24), ``equiv`` and ``rtl`` pass
   * - start cells moved or removed
     -
     - 0
     - 0 (``frozen``)
   * - ports, pins, pin order, outline
     -
     - unchanged
     - unchanged (``frozen``)
   * - cells added
     -
     - at most 600, listed by kind
     - 286 (run record ECO 1)
   * - setup slack at SS, ``func``, top
     - +145.3 ps
     - at least +100 ps
     - +146.7 ps
   * - hold slack at FF, top
     - +7.5 ps
     - at least +5 ps
     - +7.5 ps
   * - longest ``clk`` scan chain
     - 1,678
     - at most 1,750, the new flops in a chain, scan shift passes
     - 1,713 (chain 12, with the 35 new flops); scan shift passes through all 20 chains
   * - power at peak, storm, block
     - 154.418 mW
     - at most 154.72 mW
     - 154.469 mW
   * - mutants, top
     - 27 of 30, 16 of 20
     - bars met
     - 27 of 30, 17 of 20; none survives in the new logic
   * - ECO stage wall time
     -
     - recorded
     - 30 s at 8 threads

Counter saturation, which no simulation reaches, is proved by k-induction on the patched register block
(``make eco1-proof`` and ``make eco1-proof-rejects``, run record Counter saturation proof).

Release 1.1
-----------

Release 1.1 is commit b54643e (run record Release 1.1). It shortens the longest scan chain and cuts the hold buffers
and the placed cells of both levels. ``make cell-kinds`` gives the final layouts' cells by kind
and where the hold buffers sit.

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - figure
     - release 1.0
     - target
     - release 1.1
   * - longest ``clk`` scan chain (shift cycles to load)
     - 3,252
     - at most 1,750
     - 1,678
   * - hold buffers, top
     - 7,930
     - at most 2,000
     - 655
   * - hold buffers, slice
     - 2,515
     - at most 800
     - 481
   * - placed cells, top (own cells, as sign-off counts them)
     - 38,648
     - at most 30,000
     - 26,480
   * - placed cells, slice
     - 29,777
     - at most 28,500
     - 27,883
   * - power at peak, storm (whole sign-off)
     - block 154.517 mW, slice 31.697 mW
     - lower at both levels
     - block 154.418 mW; slice 31.727 mW, **missed** by 0.031 mW (run record Slice power at the storm)
   * - setup slack at SS, ``func``
     - slice +43.7 ps, top +123.3 ps
     - at least +40 ps slice, +100 ps top
     - slice +74.6 ps, top +145.3 ps
   * - hold slack at FF
     - slice +12.9 ps, top +5.8 ps
     - at least +5 ps at both
     - slice +8.6 ps, top +7.5 ps

The slice's power miss is the one row of the project's own in sign-off's pending list (``signoff/pending``), and
the slice draws 31.729 mW at the storm after ECO 2.

Release 1.0
-----------

Release 1.0 is commit 8ebf3bd (run record Release 1.0). Its figures stand beside release 1.1's in section
Release 1.1.
