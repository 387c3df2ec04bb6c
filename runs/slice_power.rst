Slice power at the storm
========================

Release 1.1 asks for lower power at peak than release 1.0 at both levels. The slice of the layout with chains in the
clock tree's order (run record Scan chains in the clock tree's order) reads 31.727 mW at the storm in its whole
sign-off (power check, slice storm activity), against release 1.0's 31.697 mW: 0.031 mW (0.1%) more, where the top
reads less. The slice has 1,894 fewer cells, with 2,034 fewer hold buffers, and yet its power went up.

Cause
-----

The power check splits the figure by group. Against release 1.0:

.. list-table::
   :header-rows: 1

   * - group (mW)
     - release 1.0
     - tree order
   * - clock network
     - 1.933
     - 1.973
   * - registers
     - 3.073
     - 3.078
   * - logic
     - 1.589
     - 1.575
   * - memories
     - 25.102
     - 25.102
   * - switching, all groups
     - 2.204
     - 2.232

The logic group fell with the hold buffers, but the clock network rose by 0.040 mW and switching by 0.028 mW. The
routed clock nets are 14,840 um long against 14,577 (1.8% more, from a tree built on a slightly different
placement), and the routed wire of all nets is 219,179 um against 211,659. Of that 7,520 um, about 5,000 um is scan
link wire: a link joins a flop's output to the next flop's scan input, so its wire loads a net that toggles with the
flop, and the tree's order walks each leaf (up to 24 flops within 25 um) where the old stripes ran along dense rows.
The estimate of the four chains' link wire is 15,076 um against 10,107 um for release 1.0's stripes.

Attempts
--------

Each attempt below ran on a copy of the same build, changing only what it names.

1. **Threshold voltages by slack.** After the route stage's repair, every low-threshold logic cell whose least slack
   stayed at 80 ps or more took the regular-threshold cell: 123 of the 1,201 cells of low and super-low threshold.
   The power check then read 31.727 mW, and leakage did not move (0.6541 mW both): at the power check's corner the
   low-threshold cells leak too little to matter. Not taken.
2. **Order by clock gate.** Chains in the order of each clock gate's flops, with each gate's flops and the flops of
   no gate in a serpentine over the slice, as the placement stage orders them. The clock stage found 309 hold misses
   (tree order 307), so the gates, not the leaves, decide the hold buffers; but the link wire rose to 23,436 um. Not
   taken and not run to power, since the wire that costs power grew.
3. **Order by clock gate, in columns.** As attempt 2, with the serpentine cut into columns 26 um wide. The clock
   stage found 297 hold misses and the link wire was 21,031 um, still more than the tree order's. Not taken.

Result
------

The tree order stays, with the slice 0.031 mW over release 1.0 at the storm. The difference is a tenth of a per cent
of the slice's power and a quarter of the clock network's change between two trees of the same settings. The miss
is listed under the open items of sign-off (``signoff/pending``) with its figure and cause, and in the README.
