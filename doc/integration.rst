Erciyes-HN integration notes
============================

The compute die carries two Erciyes-HN blocks (``erciyes_hn``), one for each half of its mesh. Each block is a hard
macro: four ``hn_slice`` partitions at its corners, the spine between them, 24 SRAM macros and its own supply grid up
to M9. It abuts its half's mesh stop along the south edge, takes its supply from the package bumps above it and is
tested through its scan chains and its TAP. This document gives what the die's floorplan, supply, clock tree, reset
sequence and test program must provide. The ports, messages and registers are specified in the interface document
(Erciyes-HN interface) and the design in the specification (Erciyes-HN specification).

The block that these notes describe is release 1.6: the RTL with four faults of function mended (specification,
section ECO 4), laid out afresh at both levels with release 1.3's outline, macro places, pins, pin order, grid and
bumps, and with spare cells placed into both levels as in release 1.5. Its own figures of timing, power, drop,
cells and spares are in the README and in the run record Release 1.6. The figures below come from earlier
layouts and are named as such: the figures of timing, power, drop, cells and scan are release 1.3's, from the
release 1.3 build (run record Release 1.3), and those of the outline, pins, grid, clock tree, hold buffers and cells
by kind are the release 1.1 layout's. The outline, pins, grid, bumps and abstract hold for release 1.6 unchanged
(``make check-eco4-abstracts``). Release 1.5 is release 1.3
with spare cells placed into the fill of both levels (ECO 3). Release 1.3 is release 1.2 with ECO 2 at both levels, a
timing ECO that resizes cells and adds delay cells on the routed databases so that both levels meet setup and hold
under the router's coupling-aware timer (run record ECO 2). Release 1.2 is release 1.1 with ECO 1 at the top, which
adds the ``PARITY_COUNT`` register and version 2 in ``ID`` (run record ECO 1). Each figure names the run or file that
gave it. The README gives the commits of releases 1.6 to 1.1, and release 1.0 is commit 8ebf3bd. "Sign-off, slice"
and "sign-off, top" are the whole sign-off runs of the release 1.3 build (``signoff run signoff/LEVEL_eco2.toml
--record``), and "sign-off, one-slice storm" is the top's power and drop run on the ``onestorm`` workload that
``make signoff`` adds. "Flow, slice" and "flow, top" are the reports of the flow's final stage
(``build/LEVEL/final/reports/summary.txt``) of release 1.1's layout. A file name stands for that view or log of the
same build. Where a figure of release 1.0 is given for comparison, it is named as such.

The 850 MHz grade of the block has the same abstract and differs in its timing, power and views, which section
Speed grades gives. Its figures are named as the grade's.

Outline and orientation
-----------------------

The block's origin is its lower left corner, and its outline is its die area. The slices stand at the corners:
``u_slice0`` south-west and ``u_slice2`` north-west in R0, ``u_slice1`` south-east and ``u_slice3`` north-east
mirrored (MY), so that every slice's pins face the spine. The die is two slices and the spine across, two slices and
the north-south channel up.

.. list-table:: Outline (um)
   :header-rows: 1

   * - item
     - figure
     - source
   * - block outline
     - 271.296 x 226.800
     - ``build/erciyes_hn/final/erciyes_hn.def``, die area
   * - slice outline
     - 107.568 x 108.000
     - ``build/hn_slice/views/hn_slice.lef``, size
   * - spine width
     - 56.16
     - ``erciyes_hn.def``, places of ``u_slice0`` and ``u_slice1``
   * - north-south channel
     - 10.8
     - ``erciyes_hn.def``, places of ``u_slice0`` and ``u_slice2``

.. list-table:: Slice places (um)
   :header-rows: 1

   * - instance
     - origin
     - orientation
   * - ``u_slice0``
     - 0, 0
     - R0
   * - ``u_slice1``
     - 163.728, 0
     - MY
   * - ``u_slice2``
     - 0, 118.8
     - R0
   * - ``u_slice3``
     - 163.728, 118.8
     - MY

The places are those of ``erciyes_hn.def``. The block has been laid out and signed off in R0 only. It may be
mirrored about its vertical axis (MY), which reverses the order of the south-edge pins from west to east, and no
other orientation has been considered. The bump sites of the block (see Supply) must lie on the die's bump array,
which fixes the block's origin on the array's grid.

South edge
----------

All mesh and die-to-die ports stand on the south edge, in the order of the abutting mesh stop, each bus least
significant bit first, from west to east. The order is generated from the interface definition in ``hn_pkg``. The
mesh stop's pins must match it in order, layer and pitch.

.. list-table:: South-edge pins, west to east (``erciyes_hn.def``)
   :header-rows: 1

   * - group
     - pins, in order
     - count
     - first pin centre, x (um)
   * - ``mreq``
     - ``mreq_valid``, ``mreq_data[0]`` to ``[95]``, ``mreq_ready``
     - 98
     - 109.596
   * - ``msnp``
     - ``msnp_valid``, ``msnp_data[0]`` to ``[103]``, ``msnp_crd``, ``msnp_up``, ``msnp_peer_up``
     - 108
     - 119.004
   * - ``mrsp``
     - ``mrsp_valid``, ``mrsp_data[0]`` to ``[103]``, ``mrsp_crd``, ``mrsp_up``, ``mrsp_peer_up``
     - 108
     - 129.372
   * - ``dreq``
     - ``dreq_valid``, ``dreq_data[0]`` to ``[95]``, ``dreq_crd``, ``dreq_up``, ``dreq_peer_up``
     - 100
     - 139.740
   * - ``drsp``
     - ``drsp_valid``, ``drsp_data[0]`` to ``[103]``, ``drsp_crd``, ``drsp_up``, ``drsp_peer_up``
     - 108
     - 149.340

The 522 pins are M5 shapes of 0.024 x 0.084 um at the edge, on a pitch of 0.096 um (two M5 tracks) with no gap
between groups, so their centres span 50.016 um, from x = 109.596 to 159.612 um. The pin region starts 2 um inside
the spine's west edge (x = 107.568 um). The top's DEF and its LEF abstract give every position.

North edge
----------

The register port, the three clocks, the three resets, ``test_mode``, ``scan_en``, the 20 scan inputs and outputs
and the TAP stand on the north edge. They are 134 M5 pins of the same shape, with centres between x = 109.596 and
161.724 um and at least 0.096 um apart (``erciyes_hn.def``). Their order is the pin placer's and carries no
meaning.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - slice
     - spine and top
   * - M1, M2
     - rails, signals from M2
     - rails, signals from M2
   * - M3, M4
     - signals (the slice's pins are on M4)
     - signals
   * - M5, M6
     - signals, supply straps (M6 straps are the slice's supply pins)
     - signals (the block's pins are on M5), supply straps
   * - M7
     -
     - signals and supply straps
   * - M8, M9
     -
     - supply straps only

The LEF abstract blocks every layer that the block uses over its whole outline, so the die routes nothing across
the block. Pins are reached from the south or north only.

Supply
------

Supply enters from the package's 50 um bump array, VDD and VSS alternating. The block takes it at 16 um pad sites
on that array, centred in the outline with every pad at least 2 um inside it. A site carries VDD where its column
and row numbers add up to an even number. Each pad lands on the two M9 straps of its rail that lie wholly under it,
and the die's bumps must connect to these sites only. The layout draws the straps and no pad shapes. The
abstract's VDD and VSS pins are the ends of the M8 straps and of two M6 straps in the north-south channel at the
west and east edges. Sign-off feeds the block at the bump sites alone, so a die grid that joins these pins is outside
what was signed off.

.. list-table:: Bump sites and top straps
   :header-rows: 1

   * - item
     - figure
     - source
   * - array
     - 6 columns, 5 rows, 15 pads a rail
     - ``build/erciyes_hn/floorplan/floorplan.log``, ``bumps:`` line
   * - pad centres (um)
     - x = 10.648 + 50 i (i = 0 to 5), y = 13.4 + 50 j (j = 0 to 4)
     - as above
   * - VDD pads
     - i + j even
     - Power grid plan, section Bumps
   * - M9 straps, vertical, 2.0 um wide
     - centres at x = 5.96 + 6.25 k (VSS) and 9.085 + 6.25 k (VDD)
     - ``erciyes_hn.def``
   * - M8 straps, horizontal, 2.0 um wide
     - centres at y = 2.464 + 6.25 k (VSS) and 5.589 + 6.25 k (VDD)
     - ``erciyes_hn.def``

M9 and M8 carry the two rails only, at a phase that puts each pad centre midway between a VDD and a VSS strap.
M7 carries 0.544 um straps a pair every 2.7 um, which join the slices' M6 supply pins. The derivation, the cut
arrays and a map of the pads are in the Power grid plan.

The block's drop budget is the specification's, 3% of the supply at 1.25 times peak power, which is 2.4% at peak.
The top is held to 1.8% (from the bumps to the slices' pins and the top's cells) and the slice to 0.6%, 2.4%
together at peak. What the block's drop, scaled to 1.25 times peak, leaves of the 3% is the share of the package
and of the die's connection to the bumps. The Power grid plan gives the drops of the release 1.1 layout and that
share for each rail and workload (section Results).

.. list-table:: Power of each workload
   :header-rows: 1

   * - workload
     - power
     - run
   * - even storm at the top (top testbench run ``storm``), as sign-off counts it
     - 154.5 mW, 150.7 mW of it in the slices and the die-to-die buffers
     - sign-off, top
   * - one-slice storm at the top (top testbench run ``onestorm``), as sign-off counts it
     - 154.4 mW, 150.7 mW of it in the slices and the die-to-die buffers
     - sign-off, one-slice storm
   * - slice storm (slice testbench run ``storm``, one ``ACQ`` and one ``ACK`` every cycle)
     - 31.7 mW, 25.1 mW of it in the memories
     - sign-off, slice

Sign-off counts each slice at the power of its own run, whatever the top's workload, so the two top workloads
differ only in the top's own cells and the die-to-die buffers. The Power grid plan gives the peak load of the grid's
design (section Budget).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
     - drives
   * - ``clk``
     - 1.25 ns
     - main clock
     - slices, router, merge, buffers, remap table, registers, memory test controller
   * - ``reg_clk``
     - 20 ns
     - asynchronous to ``clk``
     - register port half of the bridge
   * - ``jtag_tck``
     - 20 ns
     - asynchronous to both
     - TAP

In the ``shift`` mode every clock runs at 10 ns. Sign-off times setup and hold in both modes at SS (0.63 V, 100 C),
TT (0.7 V, 25 C) and FF (0.77 V, 0 C), with 5% on-chip variation, 40 ps of setup and 8 ps of hold uncertainty.

The port budgets count from the mean clock arrival at the block's port registers, not from the clock pin. The die's
tree must therefore clock the mesh stop's and the die-to-die link's registers in step with the block's registers,
which is the ``clk`` pin's arrival plus the block's insertion delay at the ports below. The Liberty views give that
delay as the ``max_clock_tree_path`` and ``min_clock_tree_path`` of each clock pin.

.. list-table:: Clock tree of ``clk``
   :header-rows: 1

   * - figure
     - value
     - run
   * - top: clock latency, SS (``clock_latency_ns``)
     - 337.0 ps
     - sign-off, top
   * - top: clock skew (``clock_skew_ns``)
     - 24.5 ps
     - sign-off, top
   * - top: insertion delay at the ports, the mean clock arrival at the port registers, SS, TT and FF
     - 337.0 ps, 250.4 ps, 202.6 ps
     - sign-off, top
   * - top: insertion delay of ``reg_clk`` and ``jtag_tck`` at their port registers, SS, TT and FF
     - 37.9, 27.5 and 21.9 ps; 92.7, 66.3 and 51.9 ps
     - sign-off, top
   * - top: port registers, worst distance from their mean arrival in any mode and corner (``port_skew_ns``,
       limit 62.5 ps in ``func``)
     - 14.8 ps
     - sign-off, top
   * - top: clock slew at the registers, TT (limit 60 ps)
     - 32.6 ps
     - sign-off, top
   * - top: mean arrival at the slices' registers against the top's, worst slice, SS and FF
     - +17.2 ps, +15.1 ps
     - flow, top
   * - slice: clock latency, SS (``clock_latency_ns``)
     - 223.5 ps
     - sign-off, slice
   * - slice: clock skew (``clock_skew_ns``)
     - 16.0 ps
     - sign-off, slice
   * - slice: insertion delay at the ports, the mean clock arrival at the port registers, SS, TT and FF
     - 223.5 ps, 167.3 ps, 136.0 ps
     - sign-off, slice
   * - slice: port registers, worst distance from their mean arrival in any mode and corner (``port_skew_ns``,
       limit 62.5 ps in ``func``)
     - 8.4 ps
     - sign-off, slice
   * - slice: clock slew at the registers, TT (limit 60 ps)
     - 20.7 ps
     - sign-off, slice

.. list-table:: Slack
   :header-rows: 1

   * - figure
     - value
     - run
   * - top: setup, ``func`` at SS, TT and FF
     - +146.4 ps, +289.4 ps, +362.6 ps
     - sign-off, top
   * - top: setup, ``shift`` at SS
     - +944 ps
     - sign-off, top
   * - top: hold at SS, TT and FF (both modes)
     - +29.9 ps, +19.7 ps, +10.0 ps
     - sign-off, top
   * - slice: setup, ``func`` at SS, TT and FF
     - +75.8 ps, +232.1 ps, +293.1 ps
     - sign-off, slice
   * - slice: setup, ``shift`` at SS
     - +6,534 ps
     - sign-off, slice
   * - slice: hold at SS, TT and FF (both modes)
     - +45.1 ps, +23.1 ps, +10.8 ps
     - sign-off, slice

.. list-table:: Port budgets, time outside the block in each period
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``mreq``, ``msnp``, ``mrsp``
     - ``clk``
     - 500 ps
     - 2.5 ns
   * - ``dreq``, ``drsp``
     - ``clk``
     - 625 ps
     - 2.5 ns
   * - ``reg_req``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 10 ns
     - 2.5 ns
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - ``jtag_tck``
     - 5 ns
     - 2.5 ns
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en`` (chain 18 on ``reg_clk``)
     - ``clk``
     - 500 ps
     - 2.5 ns

``reg_we``, ``reg_addr`` and ``reg_wdata`` are captured in ``clk`` after the synchronized request, so they are
bounded to 1.25 ns like the crossings and carry no input delay. The reset pins enter through synchronizers and are
bounded likewise. Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output with a 5 fF load.

Resets and bring-up
-------------------

Each domain has its own reset and can be reset alone. ``jtag_trst_n`` is asserted asynchronously and released
through a synchronizer. ``rst_n`` and ``reg_rst_n`` pass plain two-flop synchronizers, as the specification's
Resets section states, so they act only while their own clock runs, a few cycles after they fall. Each reset is
held for at least two cycles of its own clock. What each does to traffic and to the other domains is
given in the interface document, section Resets.

A bring-up from power-up runs as follows.

#. Start ``clk``, ``reg_clk`` and ``jtag_tck``, with ``test_mode`` and ``scan_en`` low, and hold ``rst_n``,
   ``reg_rst_n`` and ``jtag_trst_n`` low.
#. Release ``reg_rst_n`` and ``jtag_trst_n``, then ``rst_n``. The slices clear their owner tables in 256 cycles.
#. Wait for ``STATUS.READY`` (bit 8 of register 0x000C) or for the links' ``*_up`` outputs.
#. Write ``MEM_AGENT`` and the ``REMAP`` entries. They are configuration, written only while ``PORT_EN`` is clear.
#. Set ``CTRL.PORT_EN``. The mesh request port opens, and ``dreq`` credits are returned.

The credit links come up on their own. ``msnp_up``, ``mrsp_up``, ``drsp_up`` and ``dreq_up`` rise in the second
cycle after the core reset has ended and the owner tables are clear. A link is up while both its ``*_up`` and the
peer's ``*_peer_up`` are high, and the receiver then grants its free space one credit a cycle (``dreq_crd`` grants
128 after a reset of either end). ``PORT_EN`` does not take ``dreq`` down, so ``dreq`` messages sent before it is
set wait in the ingress buffer. The receivers of ``msnp``, ``mrsp`` and ``drsp`` must return credits without
waiting for anything that the block is to accept, as the interface document requires.

Test
----

Every flop except the TAP's is a mux-D scan flop. ``test_mode`` and ``scan_en`` are static inputs, low in
functional operation and high for shift. ``test_mode`` takes the resets past their synchronizers, so that the reset
pins act directly, and ``scan_en`` gives every flop its scan input and holds every clock gate open. Shift runs at
10 ns (100 MHz) on every clock.

.. list-table:: Scan chains, traced in the final netlists
   :header-rows: 1

   * - chain
     - path
     - clock
     - flops
     - inversions
   * - 0
     - slice ``u_slice0`` chain 0, then the top
     - ``clk``
     - 1,678
     - 1,678
   * - 1
     - slice ``u_slice0`` chain 1, then the top
     - ``clk``
     - 1,678
     - 1,688
   * - 2
     - slice ``u_slice0`` chain 2, then the top
     - ``clk``
     - 1,678
     - 1,678
   * - 3
     - slice ``u_slice0`` chain 3, then the top
     - ``clk``
     - 1,678
     - 1,680
   * - 4
     - slice ``u_slice1`` chain 0, then the top
     - ``clk``
     - 1,678
     - 1,684
   * - 5
     - slice ``u_slice1`` chain 1, then the top
     - ``clk``
     - 1,678
     - 1,688
   * - 6
     - slice ``u_slice1`` chain 2, then the top
     - ``clk``
     - 1,678
     - 1,682
   * - 7
     - slice ``u_slice1`` chain 3, then the top
     - ``clk``
     - 1,678
     - 1,686
   * - 8
     - slice ``u_slice2`` chain 0, then the top
     - ``clk``
     - 1,678
     - 1,678
   * - 9
     - slice ``u_slice2`` chain 1, then the top
     - ``clk``
     - 1,678
     - 1,686
   * - 10
     - slice ``u_slice2`` chain 2, then the top
     - ``clk``
     - 1,678
     - 1,680
   * - 11
     - slice ``u_slice2`` chain 3, then the top
     - ``clk``
     - 1,678
     - 1,680
   * - 12
     - slice ``u_slice3`` chain 0, then the top, with ECO 1's 35 flops
     - ``clk``
     - 1,713
     - 1,715
   * - 13
     - slice ``u_slice3`` chain 1, then the top
     - ``clk``
     - 1,678
     - 1,686
   * - 14
     - slice ``u_slice3`` chain 2, then the top
     - ``clk``
     - 1,678
     - 1,680
   * - 15
     - slice ``u_slice3`` chain 3, then the top
     - ``clk``
     - 1,678
     - 1,682
   * - 16
     - top
     - ``clk``
     - 1,675
     - 1,695
   * - 17
     - top
     - ``clk``
     - 1,675
     - 1,685
   * - 18
     - top, register port
     - ``reg_clk``
     - 38
     - 38
   * - 19
     - top
     - ``clk``
     - 1,676
     - 1,678

The chains were traced from ``scan_out`` back to ``scan_in`` in the final netlists of the slice and of the top after
ECO 1 (``scripts/scan_chains.py``, as ``make scan-sim-erciyes_hn`` runs it), which hold 31,947 scan flops on 20
chains. Chains 0 to 15 hold 1,382 or 1,383 flops inside their slice and 296 or 295 of the top's after it, and chain
12 also the 35 flops that ECO 1 adds. Every scan flop shifts from its inverted output, and some chains pass a few
inverters as well. A value therefore reaches ``scan_out`` inverted where the chain's count of inversions is odd. A
load takes 1,713 shift cycles, 17.1 us at 10 ns (1,678 cycles in release 1.1). Each chain stays in one clock domain and ends on no synchronizer's first stage, and the flops of each chain
follow the clock tree, so that neighbours share a leaf of the tree wherever they can.

A capture cycle pulses one clock with the others held low, since paths between the clocks have no timing check and
a flop at the end of one captures whatever untimed skew gives it. When the chains are unloaded, the first stage of
every synchronizer is masked, and so is every flop whose capture cone holds a memory's read data or a control that
the TAP drives: the memories are not bypassed in test and read rows that no pattern wrote, and the TAP is not
scanned. The memory test and the functional testbenches cover that logic instead.

The 24 memories are tested by the memory test through the TAP, which runs at speed on ``clk``. The interface
document, section Test access port, gives the instructions, the status bits of each macro and a tester pattern of
247 TCK, and the test itself takes 2,567 ``clk`` cycles. ``make mbist-netlist`` runs that pattern on the netlists,
clean and with a fault in each macro in turn, and ``make mbist-final`` on both final routed netlists.

On the release 1.1 layout's final netlists, ``make signoff`` ran the shift through every chain against the traced
counts (``make scan-sim-erciyes_hn``) and the memory test (``make mbist-final``, 28 runs), and both passed.

Views
-----

``make handoff`` builds every view of both levels from a clean checkout into ``build/handoff/LEVEL/``, and lists
them in ``build/handoff/MANIFEST.txt`` with their corners, the conditions of each Liberty view, their checksums and
the commit that built them. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corners or modes
     - made from
   * - layout
     - ``LEVEL.gds``
     -
     - the final layout, the cells' own layouts as instances; the top holds the slice's GDS
   * - abstract
     - ``LEVEL.lef``
     -
     - the final layout, every used layer blocked over the outline
   * - timing model
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - SS 0.63 V 100 C, FF 0.77 V 0 C, TT 0.7 V 25 C
     - the final layout with the router's extraction, one corner in a session, from the functional SDC without its
       driving cell; the top's views read the slice's of the same corner
   * - netlist
     - ``LEVEL.v``
     -
     - the final layout, without taps, decap and fill cells and without supply pins
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
     - the three corners
     - the router's extraction of the final layout; the kit has one set of extraction rules, so the three files
       hold the same values
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``func`` and ``shift``
     - the committed constraints

A flat timing run of the die reads each level's netlist and SPEF (the slice's once for each instance) with the
SDCs, as ``make flat-timing`` does for the block. The SDCs take the port budgets at the mean clock arrival from the
sign-off command's SDC procedures (``source /opt/signoff/sdc.tcl``), which such a run needs beside them.

Speed grades
------------

Release 1.6 is built for 800 MHz only. The 850 MHz grade of release 1.4 (``clk`` at 1.176 ns, the same abstract)
has the four faults that release 1.6 mends, and is withdrawn. ``make GRADE=850`` lays the grade out again from the
mended RTL, with release 1.3's outlines and pins, and each level's abstract equals release 1.6's
(``make check-grade-abstracts``), but that layout has had no whole sign-off and is not for integration. The grade's
power, drop and port figures of release 1.4 are in the release notes.

Spare cells
-----------

Release 1.6 holds spare cells at both levels, so that a later change of function can be made in metal alone
(specification, section ECO 3). They were placed into the fill of each level's final layout by the stage and plan
of release 1.5, without moving a cell, and the abstracts of both levels are unchanged.

Each cluster holds a two-input NAND and NOR, an AOI21 and an OAI21, an inverter and a buffer (LVT, drive x1 or x2),
a two-input multiplexer built from an AO22 and a select inverter, a delay cell for hold fixes (``HB2xp67``, RVT), a
scan flop (``SDFHx1``, RVT), and a low and a high tie. The slice has 32 clusters (384 cells) and the top 41 (492
cells), 1.37% and 1.81% of each level's cells with a function, so the block holds 2,028 spare cells with its four
slices. They lie on a 32 um checkerboard over the standard-cell rows, with extra clusters at the densest spot of the
tracker, the collapse unit, the egress choice, the register block, the router and the merge, and beside the
memories. Every cell with a function has a spare of each kind within 20 um of wire run (worst 19.36 um at the slice
and 19.74 um at the top, ``make spare-check``). The pictures of the run record ECO 4 frame every cluster.

Every spare input is held by its cluster's low tie (``spare_NN_low``), and every output is open. The flops' clock,
data, scan enable and scan input are tied low, so they never toggle, and they are on no clock tree and no scan
chain. The spares are set don't-touch in the databases. They switch nothing, and their leakage adds 1.2 uW to the
block at the storm.

A metal-only change connects the spares it needs to the changed nets, disconnects those inputs from their tie and
routes the changed nets again, with no placement, fill or sizing step. It may alter signal wires and vias only, M2
to M6 and V1 to V5 in the slice and M2 to M7 and V1 to V6 at the top. The cells and their places, fill and decap,
the supply nets, the M8 and M9 straps and the bumps stay. A change inside the slice changes all four instances, and
its views must be written again for the top. A spare flop that becomes a state bit takes its clock from a nearby leaf
of the clock tree. A repair through a spare at the reach limit costs 67 to 100 ps at SS behind a weak driver
(specification, section ECO 3), so a fix near a critical path takes a spare closer than the limit.

Known limits
------------

- The memories have typical views only. They are derated by 10% in timing, their power is the specification's, and
  every drop figure rests on them, so timing at the memories' pins, every power figure and every drop figure are
  estimates.
- With one slice under the storm, the top's testbench measures 589 ``mreq`` and 607 ``dreq`` requests per 1,000
  cycles with 2,105 ``RETRY`` messages (sign-off, top, bench check, run ``onestorm``). The specification's 980 holds
  for the even storm only, and traffic whose lines all hash to one slice gets about 600.
- The top has 26,480 cells of its own after layout in release 1.1 (flow, top), 26,766 in release 1.2 with
  ECO 1's 286, and 26,789 in release 1.3 with ECO 2's 23 (sign-off, top), against the 17,000 that the specification
  plans. Synthesis gave 21,689 in release 1.1 and 21,871 after ECO 1 (sign-off, top), and layout adds the rest: rebuffers, the clock tree, and buffers for hold
  and at the ports. By kind (``make cell-kinds`` on the release 1.1 layout): 22,177 logic cells, 2,149 rebuffers,
  751 clock buffers, 655 hold buffers, 622 port buffers, 95 gates remapped by repair and 31 slew and load buffers,
  besides 566 taps and 2,228 row end caps that the count leaves out. 240 of the hold buffers lie between input port
  buffers and registers, 233 in front of the register files' pins, 87 between the slices' outputs and the top's
  registers and 44 on scan links. The slice has 27,883 cells after layout in release 1.1 (flow, slice) and 27,896 in
  release 1.3 with ECO 2's 13 delay cells (sign-off, slice), against 24,545 synthesized (sign-off, slice), with 481
  hold buffers in release 1.1, 382 of them in front of the memories and 12 on scan links. Sign-off's size check
  counts the synthesized cells without buffers and ties, 21,865 at the top against the 34,000 of its limits
  (sign-off, top).
- A scan load of release 1.6 takes 1,681 shift cycles, 16.8 us at 10 ns: the sixteen chains through the slices
  hold 1,679 to 1,681 flops, the top's other three ``clk`` chains 1,676 or 1,677, and chain 18 on ``reg_clk`` 38
  (``make check-floorplan-erciyes_hn_eco4`` on the release 1.6 build). In releases 1.2 to 1.5 ECO 1's 35 flops made
  chain 12 the longest, at 1,713 (``make scan-sim-erciyes_hn``, table in section Test).
- The slice's power at the storm is 31.794 mW in release 1.6 (its whole sign-off) and was 31.729 mW in release 1.3
  (sign-off, slice; 31.727 mW in release 1.1), against release 1.0's 31.697 mW. Release 1.1 asks for lower power at peak at both levels, and its top met it (154.4 mW
  against 154.5 mW) while its slice missed it by 0.031 mW, and misses it by 0.032 mW after ECO 2. The miss is listed
  in sign-off's pending list (run record Slice power at the storm).
- Two surviving mutants change what the ports can see and are listed as misses (run record Surviving mutants of the
  top testbench): mutant 95 of the top's check and mutant 19 of the slice's. Each reorders the retirement of one pair
  of tracker entries in a narrow state, and no run of either testbench sees the few cycles by which an entry comes
  free late. Both survive again in the mutants checks of the release 1.3 build's runs (sign-off, top and
  sign-off, slice) and of release 1.6's whole runs.
- ECO 1 left 18 gates of release 1.1 in place with no load on their outputs in releases 1.2 to 1.5. Release 1.6 is
  synthesized afresh from the patched RTL, so they are gone.
- The pending list of sign-off (``signoff/pending``) holds one row of the project's own, the slice's power miss
  at the storm (``release_1_1_slice_power_mw``; release 1.1 named it ``release-1.1:slice_power_mw``). No check of either level is left open there, and no row starts
  with ``tool:``.
- No change has been made with the spare cells yet, so the metal-only method of section Spare cells is untried. A
  repair through a spare at the reach limit costs 67 to 100 ps at SS behind a weak driver, and how many paths of
  each unit have that slack left, with and without coupling, has not been counted. The spare flops power up in an
  unknown state, which nothing reads.
- The 850 MHz grade is withdrawn: release 1.4 has the faults that release 1.6 mends, and the grade's layout of the
  mended RTL has passed sign-off's slack check but has had no whole sign-off (section Speed grades). That layout
  holds no spare cells.
- The memories have no layout in the kit, so both GDS files hold them as empty cells, to be replaced by their own
  layouts.
- The timing models leave out path exceptions with ``-to`` or ``-through`` (the crossings' ``set_max_delay``), so
  they time those paths tighter than the SDC does. The netlist, SPEF and SDC give the exact figures.
- The SPEF files of the three corners are one extraction.
- Sign-off times both levels without crosstalk. Release 1.6's layout flow repairs both levels under the router's
  coupling-aware timer from placement on, and ``make signoff`` runs that estimate on both final layouts in ``func``
  and ``shift``, failing on any miss (run record ECO 4). The estimate covers the delay that switching neighbours add to late edges
  and take from early ones, on every net of each level's own layout, at SS and FF from one extraction. It does not
  cover noise on quiet nets (glitches on resets, enables or scan controls), coupling onto the clock nets beyond what
  the tree's own delays show, wires of one level beside wires of the other (top wires in the channels beside slice
  wires, or top M7 over slice M6), or a path through a slice pin as one path: the top reads the slice from its
  Liberty views, which are written without coupling, and the slice reads the top through its port budgets. Flat
  timing across the levels is without coupling. The repair aims at 10 ps of setup and 5 ps of hold under coupling,
  which is all the margin these effects have.
- The router's own cures against coupling are on in the slice's layout flow and off at the top, where without timing
  windows they buffer every net into the slices (specification, section 850 MHz grade, Flow).
- Sign-off's ``rtl`` check at the slice rests 18 of its 17,147 compare points on 20,000 random cycles rather than a
  proof (``req_ready``, bits of ``u_egr.fwd_data`` and of the egress slots' messages; the whole sign-off of release
  1.6's slice). The check passes, and the ``equiv`` check proves the layout's netlist equal
  to the synthesized one, but that part of the RTL-to-netlist comparison is a simulation, not a proof.
- The constraints time the ``func`` and ``shift`` modes only. Capture, with ``test_mode`` high and ``scan_en`` low,
  has no mode of its own.
- No capture pattern is generated or simulated here. The capture procedure and the flops to mask at unload
  (section Test) follow from the review of the scan plan (design review, findings T-2 and T-3), and the flops
  behind the memories' read data and the TAP's controls lose their capture coverage.
