Erciyes-HN integration notes
============================

The compute die carries two Erciyes-HN blocks (``erciyes_hn``), one for each half of its mesh. Each block is a hard
macro: four ``hn_slice`` partitions at its corners, the spine between them, 24 SRAM macros and its own supply grid up
to M9. It abuts its half's mesh stop along the south edge, takes its supply from the package bumps above it and is
tested through its scan chains and its TAP. This document gives what the die's floorplan, supply, clock tree, reset
sequence and test program must provide. The ports, messages and registers are specified in the interface document
(Erciyes-HN interface) and the design in the specification (Erciyes-HN specification).

Every figure names the run or document that gave it. The outline is being enlarged for the release layout, so the
figures that follow the outline are given twice, for the signed-off layout and for the floorplan now in closure, in
tables with a column for the release layout. That column is filled from the release's sign-off runs and the
hand-off manifest.

Outline and orientation
-----------------------

The block's origin is its lower left corner, and its outline is its die area. The slices stand at the corners:
``u_slice0`` south-west and ``u_slice2`` north-west in R0, ``u_slice1`` south-east and ``u_slice3`` north-east
mirrored (MY), so that every slice's pins face the spine. The die is two slices and the spine across, two slices and
the north-south channel up.

.. list-table:: Outline (um)
   :header-rows: 1

   * - item
     - signed-off layout
     - floorplan in closure
     - release layout
   * - block outline
     - 266.112 x 218.160
     - 271.296 x 226.800
     - to be taken from the release's LEF abstract
   * - slice outline
     - 104.976 x 103.680
     - 107.568 x 108.000
     - as above
   * - spine width
     - 56.16
     - 56.16
     -
   * - north-south channel
     - 10.8
     - 10.8
     -
   * - source
     - run records Whole sign-off of the slice and Whole sign-off of the top
     - floorplan scripts of commit b670568 (slice from its scan netlist at 52.6% of the rows)
     -

The block has been laid out and signed off in R0 only. It may be mirrored about its vertical axis (MY), which
reverses the order of the south-edge pins from west to east; no other orientation has been considered. The bump pads
of the block (see Supply) must land on the die's bump array, which fixes the block's origin on the array's grid.

South edge
----------

All mesh and die-to-die ports stand on the south edge, in the order of the abutting mesh stop, each bus least
significant bit first, from west to east. The order is generated from the interface definition in ``hn_pkg``. The
mesh stop's pins must match it in order, layer and pitch.

.. list-table:: South-edge pins, west to east
   :header-rows: 1

   * - group
     - pins, in order
     - count
     - first pin, x (um), floorplan in closure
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

The 522 pins are M5 shapes of 0.024 x 0.084 um at the edge, on a pitch of 0.096 um (two M5 tracks) without a gap
between groups, so they span 50.016 um. The pin region starts 2 um inside the spine's west edge, and the first pin
stands 2.028 um east of it (x = 109.596 to 159.612 um in the placed layout of the 271.296 um outline, commit
e818940). The release layout's positions are those of its LEF abstract.

North edge
----------

The register port, the three clocks, the three resets, ``test_mode``, ``scan_en``, the 20 scan inputs and outputs
and the TAP stand on the north edge: 134 pins on M5, of the same shape, between x = 109.596 and 161.724 um in the
placed layout of commit e818940, at least 0.096 um apart. Their order is the pin placer's and carries no meaning;
the LEF abstract gives each position.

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
     - signals
     - signals
   * - M5, M6
     - signals, supply straps (M6 straps are the slice's supply pins)
     - signals, supply straps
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

Supply enters from the package's 50 um bump array, VDD and VSS alternating. The block holds 16 um pads on that
array, centred in the outline with every pad at least the bump margin inside it; a pad carries VDD where its column
and row numbers add up to an even number. Each pad lands on the two M9 straps of its rail that lie wholly under it,
and the die's bumps must connect to these pads only.

.. list-table:: Bump pads
   :header-rows: 1

   * - item
     - signed-off layout
     - release layout
   * - array
     - 6 columns, 4 rows, 12 pads a rail
     - to be taken from the release floorplan's log (``bumps:`` line) and the Power grid plan
   * - pad centres (um)
     - x = 8.056 + 50 i, y = 34.08 + 50 j
     -
   * - source
     - Power grid plan, section Bumps
     -

M9 (vertical) and M8 (horizontal) carry the two rails only, in 2.0 um straps on a pitch of 6.25 um a rail, at a
phase that puts each pad centre midway between a VDD and a VSS strap. M7 carries 0.544 um straps a pair every 2.7
um, which join the slices' M6 supply pins. The derivation and the cut arrays are in the Power grid plan.

The block's drop budget is the specification's: 3% of the supply at 1.25 times peak power, which is 2.4% at peak,
split into 1.8% for the top (bumps to the slices' pins and the top's cells) and 0.6% for the slice.

.. list-table:: Static drop at the storm workload, from the bumps (estimates)
   :header-rows: 1

   * - rail
     - top, worst
     - slice, own
     - block, at most
     - block at 1.25 times peak
     - left of the 3%
     - run
   * - VDD
     - 1.06%
     - 0.36%
     - 1.42%
     - 1.78%
     - 1.22% (8.6 mV)
     - run records Whole sign-off of the top and Whole sign-off of the slice
   * - VSS
     - 1.13%
     - 0.35%
     - 1.48%
     - 1.85%
     - 1.15% (8.1 mV)
     - as above
   * - either
     -
     -
     -
     -
     -
     - release layout: to be filled from ``make ir-budget`` on the release's sign-off runs

The block's figure adds the top's worst drop anywhere to the slice's own, so it bounds the drop at any slice cell
from above. What is left of the 3% at 1.25 times peak is the share that the block leaves to the package and the
die's connection to its bumps. The figures scale linearly with power and rest on the memories' typical views and
the specification's macro power, so they are estimates.

.. list-table:: Power of each workload
   :header-rows: 1

   * - workload
     - power
     - run
   * - top storm (one ``ACQ`` a cycle over four slices), as sign-off counts it
     - 154.8 mW: each slice at its own run's 31.7 mW, each die-to-die buffer at 4.44 mW, and the top's cells
     - run record Top power grid over the die-to-die buffers (the trial layout; the committed layout's whole run
       did not record it)
   * - slice storm (one ``ACQ`` a cycle into one slice)
     - 31.7 mW a slice, 25.1 mW of it in the memories
     - run record Whole sign-off of the slice
   * - one-slice storm at the top (``onestorm``)
     - not measured
     -
   * - peak load of the grid's design, every load at its peak figure
     - 220 mW, 314 mA a rail
     - Power grid plan, section Budget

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

In the ``shift`` mode every clock runs at 10 ns. Timing is signed off for setup at SS (0.63 V, 100 C) and for hold
at SS and FF (0.77 V, 0 C), with 5% on-chip variation, 40 ps of setup and 8 ps of hold uncertainty.

The port budgets count from the mean clock arrival at the block's port registers, not from the clock pin. The die's
tree must therefore clock the mesh stop's and the die-to-die link's registers in step with the block's registers,
which is the ``clk`` pin's arrival plus the block's insertion delay. The Liberty views give that delay as the
``max_clock_tree_path`` and ``min_clock_tree_path`` of each clock pin.

.. list-table:: Clock tree of ``clk`` at SS
   :header-rows: 1

   * - figure
     - signed-off layout
     - release layout
   * - top registers: latency, skew
     - 332 ps, 26.8 ps
     -
   * - skew of the port registers
     - 16.0 ps, limit 30 ps
     -
   * - slice's own tree: latency, skew; port registers
     - 215.6 ps, 18.7 ps; 9.6 ps
     -
   * - source
     - run records Whole sign-off of the top and Whole sign-off of the slice
     -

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

Each domain has its own reset, asserted asynchronously and released through a synchronizer, and can be reset alone.
Each reset is held for at least two cycles of its own clock. What each does to traffic and to the other domains is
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
128 after a reset of either end). ``PORT_EN`` does not take ``dreq``
down, so ``dreq`` messages sent before it is set wait in the ingress buffer. The receivers of ``msnp``, ``mrsp`` and
``drsp`` must return credits without waiting for anything that the block is to accept, as the interface document
requires.

Test
----

Every flop except the TAP's is a mux-D scan flop. ``test_mode`` and ``scan_en`` are static inputs, low in
functional operation and high for shift. ``test_mode`` takes the resets past their synchronizers, so that the reset
pins act directly, and ``scan_en`` gives every flop its scan input and holds every clock gate open. Shift runs at
10 ns (100 MHz) on every clock.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - place
     - clock
     - flops each
   * - 0 to 15
     - slice s holds chains 4 s to 4 s + 3
     - ``clk``
     - 1,382 or 1,383
   * - 16, 17, 19
     - top
     - ``clk``
     - 3,251, 3,251 and 3,252
   * - 18
     - top, register port
     - ``reg_clk``
     - 38

The lengths were traced in the final netlists of both levels at commit e818940 (``scripts/scan_chains.py``, as
``make scan-sim-erciyes_hn`` runs it): 31,912 scan flops on 20 chains. The top's chains set the load time, 3,252
shift cycles or 32.5 us at 10 ns. Each scan flop's output is inverted from its scan input, so a value reaches
``scan_out`` inverted once for each flop of the chain. Each chain stays in one clock domain and ends on no
synchronizer's first stage.

The 24 memories are tested by the memory test through the TAP, which runs at speed on ``clk``. The interface
document, section Test access port, gives the instructions, the status bits of each macro and a tester pattern of
247 TCK; the test itself takes 2,567 ``clk`` cycles. ``make mbist-netlist`` runs that pattern on the netlists with a
fault in each macro in turn, and ``make mbist-final`` on both final routed netlists.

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
sign-off command's helper (``source /opt/signoff/sdc.tcl``), which such a run needs beside them.

Known limits
------------

- The memories have typical views only. They are derated by 10% in timing, their power is the specification's, and
  every drop figure rests on them, so timing at the memories' pins and every drop figure are estimates.
- With one slice under the storm, the top's testbench measures 589 ``mreq`` and 607 ``dreq`` requests per 1,000
  cycles with 2,105 ``RETRY`` messages (top testbench on the RTL, ``+test=onestorm``). The specification's 980 holds
  for the even storm only; traffic whose lines all hash to one slice gets about 600.
- Open on the pending list: ``erciyes_hn:gatesim``. At the top the slices run as RTL, and two assertions of the
  slice's egress fired from the all-ones start before the reset reached the slice. They are removed and the slice
  synthesizes to the same netlist, but the whole runs of both levels have not been repeated on that RTL. No row
  starts with ``tool:``.
- The layout of the enlarged outline has not been signed off. Every figure of the floorplan in closure above is
  taken from its floorplan or placement, and the release column is empty until the release runs.
- The memories have no layout in the kit, so both GDS files hold them as empty cells, to be replaced by their own
  layouts.
- The timing models leave out path exceptions with ``-to`` or ``-through`` (the crossings' ``set_max_delay``), so
  they time those paths tighter than the SDC does. The netlist, SPEF and SDC give the exact figures.
- The SPEF files of the three corners are one extraction.
- The constraints time the ``func`` and ``shift`` modes only. Capture, with ``test_mode`` high and ``scan_en`` low,
  has no mode of its own.
- The one-slice storm's power has not been measured.
