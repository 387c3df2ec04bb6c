Outline at 53%
==============

The slice had been sized at 53% of its rows from the synthesized netlist, before the scan swap. The netlist that the
floorplan places filled 58.2% of the rows (59.0% with taps), the placed one 61.8% and the routed one 67.1% (run records
Trial placement of both levels, Whole sign-off of the slice). The targets script read 53% as a floor, and the floorplan
check accepted 55 to 65%, so both passed a slice that was denser than the specification's 53%.

The floorplan stage now derives the outline. It swaps in the scan flops first, then tries outlines on the macro grid
within one step of square, places the macros in each, cuts the rows around their halos and keeps the squarest one whose
rows the cells fill to 53% within half a point. The top's die follows from the slice's abstract, and the bump array
(every 16 um pad of the 50 um array that lies 2 um or more inside the die, centred) and the phase of the M8 and M9
straps to it are computed from the die. The targets script holds the floorplan figure to 53% within one point and
prints the placed and routed figures beside it, and the floorplan check holds the floorplan to 52 to 54% and the
placed slice to 52 to 57%, taps and fill aside in both.

Both levels were then laid out again by ``make all`` at commit f61277a (and again from a clean clone at 8ff872d, with
the same figures to the last digit), 8 threads a stage.

.. list-table::
   :header-rows: 1

   * - figure
     - old outline
     - new outline
   * - slice outline
     - 104.976 x 103.680 um (10,884 um2)
     - 107.568 x 108.000 um (11,617 um2)
   * - slice rows beside macros and halos
     - 6,907 um2
     - 7,639 um2
   * - slice cells at the floorplan, taps aside
     - 58.2%
     - 52.6%
   * - slice placed
     - 61.8% (with taps)
     - 55.1%
   * - slice routed
     - 67.1% (with taps)
     - 59.5%
   * - top outline
     - 266.112 x 218.160 um
     - 271.296 x 226.800 um (61,530 um2, 1.20 to 1)
   * - bump array
     - 6 columns, 4 rows (chosen in the settings)
     - 6 columns, 5 rows (from the die)
   * - slice at global route: setup SS, hold FF, overflow
     -
     - +21.1 ps, +15.0 ps, 0 (usage 28.5%)
   * - slice routed: setup SS, hold FF, router violations
     - +33 ps, +12.9 ps, 0
     - +31.7 ps, +11.5 ps, 0
   * - top routed: setup SS, hold FF, router violations
     -
     - +100.8 ps, +7.4 ps, 0 (global route usage 20.1%, no overflow)

The scripts' verdicts on the old outline, before the change (its floorplan DEF kept from the first run of the day)::

   FAIL slice_utilization: floorplan 58.2% of 6907 um2 of rows (59.0% with taps), 53% within 1 point
   FAIL utilization: 58.2% of 6907 um2 of rows (4021 um2 of cells, taps aside), band 52 to 54%

and on the new one::

   PASS slice_utilization: floorplan 52.6% of 7639 um2 of rows (53.4% with taps), 53% within 1 point
   PASS utilization: 52.6% of 7639 um2 of rows (4021 um2 of cells, taps aside), band 52 to 54%

The ECO stage between routing and final found nothing to repair at either level with its margins (setup 5 ps, hold
2 ps over the SDC's uncertainty). A first version held hold to 8 ps in hand; at the top it then buffered 1,881 scan
inputs to raise the worst fast-corner hold from +7.4 to +10.9 ps, which no limit asks for, and the margin was lowered.

The slice's whole sign-off on this layout passed (record Whole sign-off of the slice). The top's own drop estimate
(vectorless, each slice at 45 mW) reads 1.94% VDD and 1.85% VSS at the die-to-die buffers, as on the old outline
(1.92% and 2.01%); sign-off's drop on the simulated workload is in the top's sign-off record.
