Hold and buffer diagnosis of release 1.0
========================================

This record reads where release 1.0 (commit 8ebf3bd) spends its hold buffers, slew and load buffers and rebuffers,
before any change of release 1.1. Its findings decide the changes that the run record Release 1.1 measures.

What was run
------------

- ``scripts/scan_links.tcl`` on the final stage of both levels of the release 1.0 build (the clean clone that
  ``signoff run --release`` passed), one session a corner, FF and SS, each on the flow's own extraction. It lists
  every scan flop's SI: what drives it, traced back through buffers to a scan flop's QN or a port; both ends'
  clock-gate branch (the clock gate that the clock passes last, or none) and leaf net; the early clock arrival at
  both clock pins; the buffers on the link; and the hold slack at SI. Its tables were summed by link class.
- A reading of the repair tables in each stage's log of the same build (what each repair inserted, and why).
- ``scripts/cell_kinds.py`` on the final DEF of each level (run record Release 1.0), and a trace of each slew and
  load buffer and rebuffer of the top back to the driver of its tree.
- One trial of the slice's clock stage on the release 1.0 placement, with the kit's hold cells (HB1xp67 to
  HB4xp67, RVT) freed for hold repair alone. Nothing else was changed for it.

Scan links at FF
----------------

.. list-table::
   :header-rows: 1

   * - level
     - link class
     - links
     - links with buffers
     - hold buffers
     - hold slack at SI, least / median (ps)
   * - slice
     - one leaf net
     - 2,250
     - 12
     - 12
     - 18.9 / 28.9
   * - slice
     - one clock gate, two leaves
     - 702
     - 36
     - 36
     - 14.8 / 26.7
   * - slice
     - two clock-gate branches
     - 2,561
     - 1,549
     - 1,623
     - 13.3 / 24.6
   * - top
     - one leaf net
     - 2,238
     - 221
     - 223
     - 14.1 / 25.8
   * - top
     - one clock gate, two leaves
     - 300
     - 69
     - 76
     - 12.2 / 24.5
   * - top
     - two clock-gate branches
     - 7,250
     - 4,862
     - 6,610
     - 5.5 / 23.8

The links from ports (17 in the slice, 4 at the top) hold 8 and 21 buffers. At SS the same links hold at least
37 ps (slice) and 31 ps (top): hold at SS never asked for a buffer, and every scan buffer is there for FF.

Findings
--------

1. **Scan links hold most hold buffers.** Slice: 1,679 of its 2,515 hold buffers lie on scan links, 1,623 of them
   on the 2,561 links whose two flops sit behind different clock gates (or one behind a gate, one behind none).
   Top: 6,930 of 7,930, 6,610 on the 7,250 links across branches; 1,541 of its links carry two to four buffers.
2. **Skew is not the cause.** The early clock arrivals at the two ends of a link differ by a median of 1.0 ps
   (slice) and 1.4 ps (top) at FF, at most 10.1 and 15.0 ps, and links with buffers show the same spread as links
   without. The cause is on-chip variation: the SDC derates every delay by 0.95 early and 1.05 late, clock paths
   too, and a hold check takes the launch clock early and the capture clock late. Reconvergence pessimism removal
   gives back only the part that both clock paths share. Two flops of one leaf share all but the last wire; two
   flops behind different gates can part near the root, and then about 10% of the unshared insertion delay
   (136 ps at FF in the slice) stands against the link: 10 to 13 ps. With the 8 ps uncertainty and the repair's
   margin (15 ps in the slice, 10 at the top), a bare QN-to-SI link misses, and one buffer (at the top up to four)
   mends it. The slice's worst hold path of release 1.0 (+12.9 ps, a scan link across two clock-gate branches, run
   record Release 1.0) is one of these.
3. **The chain order ignores the tree.** The stitch after global placement cut each clock's flops into stripes
   across x and walked each stripe in bands of four rows. It never looked at clock gates, so neighbours in a band
   sat behind different gates: the slice has 68 clock gates and 406 leaf nets, the top 181 gates and 588 leaves,
   and 46% (slice) and 74% (top) of all links crossed a branch.
4. **The other hold buffers.** Slice: 857, most in front of the memories' inputs (the kit's SRAM needs about 50 ps
   of hold) and on register inputs behind logic. Top: 1,000 besides the scan links: 674 in front of the register
   files, 466 on input port paths and 158 out of the slices, from the cell kinds of Release 1.0.
5. **Repair cells.** Hold repair used BUFx2 and BUFx4 only: the flow's list of cells that repair may not use bars
   every cell with ``xp`` in its name, and the kit's delay cells HB1xp67 to HB4xp67 with them. In the trial with
   them freed for hold repair, the slice's clock stage inserted 1,822 hold cells against 2,073 (1,574 HB1xp67,
   181 HB2xp67, 50 HB3xp67): on a scan link one cell mends the miss either way, so the count follows the number of
   failing ends. The delay cells pay where an end needs 30 to 50 ps, in front of the memories.
6. **The top's slew and load buffers and rebuffers.** The route stage's repair sharpened the edges of 4,504 nets
   that enter the slices or run over them, and put 4,877 buffers on 4,315 nets. That is the router's cure against
   coupling on nets into hardened blocks and wires over them; no limit of the specification asks for it, and sign-off
   judges slew, capacitance and fanout, which the ordinary repair keeps. Traced back to the driver of their tree,
   the top's 4,603 slew and load buffers start at flops (1,060), at the scan_en port (768), at slice outputs (732)
   and at logic; its 2,136 rebuffers at scan_en (579), slice outputs (434) and logic. Placement repair added only
   391 buffers, and 685 behind tie cells.
7. **Scan load.** The top's three clk chains hold 3,251, 3,251 and 3,252 flops; the sixteen through the slices
   hold 1,382 or 1,383. The longest sets 3,252 shift cycles.

Decisions
---------

- Order each clock's flops by a walk down its clock tree, placed nearest first, and stitch chains as pieces of
  that order: once after global placement (the walk then keeps each clock gate's flops together) and again once
  the tree is built, before any repair sees the links. A link then joins two flops of one leaf wherever one leaf
  holds both, and else two whose clock paths part as low in the tree as the order allows.
- Join a segment of the top's clk flops behind each of the sixteen chains through the slices, with the lengths
  chosen so that all nineteen clk chains hold the same number of flops to within one. The scan ports stay.
- Free the kit's hold cells for hold repair alone.
- Repair the slice's hold to a 10 ps margin beyond the SDC's 8 ps uncertainty, the top's margin: 6 ps for the
  flat reading of a block's inner hold and a few for the move from estimated to routed wires. The memories' own
  hold comes from their Liberty, so the margin need not carry it.
- Turn the tool's coupling cures off at every stage, and leave slew, capacitance and fanout to the ordinary repair.
