ECO 3
=====

ECO 3 places spare cells into the fill of release 1.3's routed layouts of both levels, as the specification's section
ECO 3 plans it, so that a later change of function can be made in metal alone. The starts are the ECO 2 layouts, which
``make`` rebuilds unchanged (slice ``4498c27dfcda1868``, top ``75e49e28a697f120``). The stage's figures below are from
the working build at commit 4f97654, whose build inputs are those of release 1.5, and the release build gave the
same final DEF files byte for byte (run record Release 1.5). Sign-off's figures are in run record Release 1.5.

Run
---

``make eco3`` runs the ECO stage of each level at 8 threads (``flow/eco3/stage.tcl``), the slice first. The stage
reads the ECO 2 final database with both corners, extracts the routed wires and keeps every start cell's place and
master. It reads the rows and, in each, the sites that only fill or decap cover. Clusters are then placed in three
passes (units, lattice, reach). Each cluster's largest cell, the flop, takes the free place nearest the cluster's
point, and the other eleven cells take the free places nearest the flop. The fill under each new cell is removed,
and no other cell moves. The stage ties the inputs, marks the spares don't-touch, routes the new nets with the
incremental global route and the detailed router after the fill is put back, and fails if a start cell has moved or
gone. The level's final stage, GDS, views (one corner a session) and parasitics follow, and the top reads the
slice's ECO 3 views.

The first build placed 11 cells a cluster, each nearest the cluster's point. At the top two lattice points fell on
the die-to-die buffers in the spine, and their clusters were split across the macros, 20 um apart. Each cluster now
gathers round its first cell. After the plan's review each cluster also gained a delay cell (design review, S-8).

.. list-table:: Plan against the build
   :header-rows: 1

   * - figure
     - plan
     - slice
     - top
   * - clusters (unit, lattice, reach)
     - lattice of 32 um, a cluster for each unit, more where the reach needs them
     - 32 (3, 23, 6)
     - 41 (3, 34, 4)
   * - cells added, share of the cells with a function
     - 0.5% to 2% (slice 140 to 557, top 134 to 535)
     - 384, 1.38%
     - 492, 1.84%
   * - sign-off's ``cells_added`` (the spare flops aside, listed under ``except``)
     - the same bounds
     - 352
     - 451
   * - worst reach of any kind, 95th percentile
     - at most 20 um
     - 19.737 um (NAND2), 15.50 um
     - 19.062 um (flop), 15.17 um
   * - start cells moved, removed, resized
     - 0
     - 0, 0, 0
     - 0, 0, 0
   * - router violations after the ECO
     - 0
     - 0
     - 0
   * - area added
     - 1.239 um2 a cluster
     - 39.7 um2
     - 50.8 um2

Every cluster has one cell of each of the 12 kinds (``build/LEVEL_eco3/eco/reports/changes.txt``): at the slice 32
each of ``SDFHx1_R``, ``AO22x1_L``, ``INVx1_L``, ``AOI21x1_L``, ``OAI21x1_L``, ``NAND2x1_L``, ``NOR2x1_L``,
``INVx2_L``, ``BUFx2_L``, ``HB2xp67_R``, ``TIEHIx1_R`` and ``TIELOx1_R``, and 41 each at the top. Of the reach
clusters, the slice's stand two at the south edge, two at the east edge, one beside an owner bank and one beside the
collapse unit's cluster, and the top's stand at three port buffers on the north and south edges and beside the
die-to-die buffers.

``make spare-check`` on both final layouts (``build/spare_check``):

::

   PASS ties: 704 of 704 spare inputs tied (672 to their cluster's tie_low L, 32 mux A2 to their mux_select Y)
   PASS clock and scan: 32 of 32 spare flops with CLK, SE, SI on their cluster's tie net, so on no clock tree or scan chain
   PASS reach nand2: worst 19.737 um (u_clp.next2\[22\]\[0\]$_DFFE_PP_), 95th percentile 15.066 um, mean 8.862 um to 32 spares
   PASS share: 384 spares and ties for 27896 function cells, 1.38 % of them, bounds 140 to 557
   verdict hn_slice_eco3: PASS
   PASS ties: 902 of 902 spare inputs tied (861 to their cluster's tie_low L, 41 mux A2 to their mux_select Y)
   PASS reach flop: worst 19.062 um (input3174), 95th percentile 14.931 um, mean 8.844 um to 41 spares
   PASS share: 492 spares and ties for 26789 function cells, 1.84 % of them, bounds 134 to 535
   verdict erciyes_hn_eco3: PASS

.. list-table:: Reach by kind, worst / 95th percentile in um (``make spare-check``)
   :header-rows: 1

   * - kind
     - slice
     - top
   * - flop
     - 19.170 / 14.985
     - 19.062 / 14.931
   * - mux
     - 19.494 / 15.039
     - 18.279 / 14.958
   * - AOI21
     - 19.197 / 15.039
     - 18.171 / 14.877
   * - OAI21
     - 19.467 / 15.093
     - 18.387 / 14.931
   * - NAND2
     - 19.737 / 15.066
     - 18.252 / 15.066
   * - NOR2
     - 19.629 / 15.201
     - 18.171 / 15.093
   * - inverter
     - 19.008 / 15.498
     - 18.630 / 15.174
   * - buffer
     - 19.332 / 15.255
     - 18.468 / 15.120
   * - delay cell
     - 19.062 / 15.390
     - 18.657 / 15.147

Timing before and after
-----------------------

The ECO touches no net of the start, but the incremental global route and the detailed router may move neighbours
of the new nets. The stage's own timing (router extraction, no coupling) and ``make xtalk-eco2`` and
``make xtalk-eco3`` (the coupling-aware estimate) give:

.. list-table:: Worst slack in ps, ECO 2 layout / ECO 3 layout
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - hold at SS
     - setup at SS, coupled
     - hold at FF, coupled
     - hold at SS, coupled
   * - slice
     - +71.0 / +71.0
     - +13.0 / +13.0
     - +45.5 / +45.5
     - +6.0 / +5.5
     - +2.3 / +2.3
     - +19.2 / +19.2
   * - top
     - +148.1 / +148.1
     - +9.9 / +9.9
     - +29.8 / +29.8
     - +13.3 / +13.3
     - +2.3 / +2.3
     - +7.2 / +7.2

In ``shift`` both levels keep their slack within 1 ps under coupling (slice +6,308.1 ps setup, top +924.7 ps). The
slice's coupled setup moved from +6.0 to +5.5 ps. The worst path of the slice at SS in sign-off is release 1.3's,
from ``fwd_ready[0]`` through its port buffer into the enable of ``u_egr.g_slot[4].u_gate.u_icg``. No spare or tie
net can lie on a timed path, since none connects to a net of the start.

Pictures
--------

The pictures show every cell of each final layout, the spares in red, each cluster framed in yellow, the memories
and the slices in grey (``make eco3-pictures``).

.. image:: eco3_slice_spares.png
   :alt: the slice's spare clusters

.. image:: eco3_top_spares.png
   :alt: the top's spare clusters

Wall times
----------

At 8 threads the ECO stage took 6 to 7 s at the slice and 8 s at the top, and the final stage 3 to 4 s and 6 s,
in the working and the release build (``build/LEVEL_eco3/{eco,final}/wall_time.txt``). The whole of ``make eco3``,
with the views, GDS and pictures of both levels, took 2 minutes. The two builds of the stage at 8 threads gave the
same final DEF files (slice ``14fe4b027adaca10``, top ``ab499f6e11c041cc``).

Not checked
-----------

- No metal-only change was made with the spares here, so the method of the specification's section Metal-only
  changes and its ``base_layers`` check are untried.
- How many paths of each unit have the slack for a repair at the reach limit was not counted.
- The spare flops hold an unknown state from power-up. Nothing reads them, and no check of the project's own looks
  at them beyond their ties.
