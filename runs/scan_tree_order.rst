Scan chains in the clock tree's order
=====================================

The first layout of release 1.1 (commit c586c37, both levels from synthesis with ``make all PNR_THREADS=8``) made
the changes that the run record Hold and buffer diagnosis of release 1.0 decided: chains in the order of a walk down
each clock tree, stitched after global placement and again after the tree; a segment of the top's ``clk`` flops
behind each chain through a slice; the kit's delay cells freed for hold repair; the slice's hold margin at 10 ps; the
router's coupling cures turned off. Commit aaaaab4 only renamed the net that a slice's ``scan_out`` pin keeps once
its port moves to the segment, since the top's netlist had written eight ports as ``assign`` statements that the
scan tracer refuses. Its layout has the same figures.

Cause and fix
-------------

A link now crosses a clock-gate branch only where the walk leaves a subtree, so the slice's clock stage found 307
hold misses instead of 1,830, and the top's 287 instead of 2,831. The order also keeps links short: the slice's
chains measure 2,544 to 4,773 um of link wire and the top's segments 567 to 1,415 um. Chain 17 of the top measured
29,773 um after placement, where a serpentine crossed the spine's free flops, and 6,796 um once the tree's order
replaced it. With the coupling cures off, the top's route stage added no buffers for sharper edges.

::

   scan_chains: chain 3 on clk, 295 flops here and 1383 in a block, 1678 in all (0 on the falling edge), 805 um
   scan_chains: chain 16 on clk, 1675 flops here and 0 in a block, 1675 in all (0 on the falling edge), 6226 um
   scan_chains: 26 buffers and 0 nets of earlier chains removed

Results
-------

Flow figures are each level's final stage (``build/LEVEL/final/reports/summary.txt``), cells by kind from ``make
cell-kinds``, and slack from ``signoff run --only slack,electrical`` on the same build (both passed). Power is the
whole sign-off's of the clean build of the same inputs (run record Release 1.1), whose layout has the same figures. Release 1.0's
figures come from its release build and release runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - longest ``clk`` chain (flops)
     - 3,252
     - 1,678
   * - hold buffers, slice / top
     - 2,515 / 7,930
     - 481 / 655
   * - hold buffers on scan links, slice / top
     - 1,657 / 6,349
     - 12 / 44
   * - placed cells, slice / top
     - 29,777 / 38,648
     - 27,883 / 26,480
   * - slew and load buffers, top
     - 4,603
     - 31
   * - rebuffers, top
     - 2,136
     - 2,149
   * - utilization of the rows (flow), slice / top
     - 60.3% / 63.4%
     - 58.6% / 53.3%
   * - setup slack at SS, ``func``, slice / top (ps)
     - +43.7 / +123.3
     - +74.6 / +145.3
   * - hold slack at FF, slice / top (ps)
     - +12.9 / +5.8
     - +8.6 / +7.5
   * - power at peak, storm, slice / block (mW)
     - 31.697 / 154.517
     - 31.727 / 154.418

The slice's hold slack at FF fell by 4.3 ps with the margin, and is still 3.6 ps over the +5 ps that release 1.1
asks. Of the 481 hold cells in the slice, 382 stand in front of the memories' inputs, where one delay cell does the
work of two or three buffers. At the top, 240 hold cells lie between input port buffers and registers, 233 in front
of the register files and 87 behind slice outputs.

The top's remaining 2,149 rebuffers are setup repair's: 758 on logic in the spine, 530 behind slice outputs, 421 in
the tree that drives ``scan_en`` to 9,977 scan-enable pins (426 buffers and inverters in all, about 23 pins each), 204 behind registers and 192
behind ``mreq_data``, which fans out to all four slices. Each stands on a long net of the spine, where the wire needs
it. They were left as repaired.

What was not run
----------------

This run was judged by the flow's reports, ``make scan-sim-hn_slice scan-sim-erciyes_hn`` (all 20 chains shift
with their traced length and polarity, the longest 1,678 flops), the floorplan checks of both levels and the
quick sign-off above. The whole sign-off ran on the release build of the same inputs (run record Release 1.1).
