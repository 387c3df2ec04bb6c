Release 1.1
===========

Release 1.1 is commit b54643e. Its layout stages have the inputs of commit aaaaab4; the commits after that
change documents, run records, ``runs/signoff.csv`` and the pending list only. A fresh clone of aaaaab4, placed
where the specification's locked limits lie beside it, was built and signed off with ``make signoff
PNR_THREADS=8 SIGNOFF_WHOLE_JOBS=8`` on an empty ``build/``: both levels' whole sign-off with ``--record``, the
top's power and drop under the one-slice storm, and every check of the project's own. The clone was then brought
forward to the release commit, which adds the figures that ``--record`` wrote, and its release runs were
``signoff run signoff/hn_slice.toml --release -j 8`` and then ``signoff run signoff/erciyes_hn.toml --release -j 8``,
one after the other on that build, each with an ``--out`` of its own so that the own checks could read the
``make signoff`` runs meanwhile. Release 1.0 stays commit 8ebf3bd, which builds as before.

What changed, and why, is in the run records Hold and buffer diagnosis of release 1.0, Scan chains in the clock
tree's order and Slice power at the storm. The testbenches and reference models are the locked copies, and the
bench lists of both designs are those of release 1.0.

Verdicts
--------

::

   SIGNOFF PASS hn_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS erciyes_hn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Wall time: slice 1,286 s (21 minutes), top 4,282 s (71 minutes; drc 4,085 s and mutants 4,281 s, side by side).
``make signoff`` took 148 minutes before them: its whole runs gave SIGNOFF PASS at both levels (28 and 29 passed,
``record`` not applicable under ``--record``), and every own step passed: the one-slice storm's power and drop
(154.29 mW; the two levels' drop sums at most 1.04% at peak and 1.29% at 1.25 times peak), the netlist checks (scan
shift through all 20 chains, unknowns after reset, the memory test and their bad inputs), ``mbist-final`` (0 of 28
runs failed), flat timing (``func`` setup +74.6 ps at SS, hold +31.3 ps at SS and +7.5 ps at FF, shift met), the
targets, the drop budget and both floorplan and scan checks (longest chain 1,678 flops). The release runs ran
beside the last own steps. The make run reports commit b54643e at its end, since the clone was brought forward
while it ran; no file that it read changed.

Not applicable, with sign-off's reasons:

- ``frozen``: the configuration freezes nothing; no part of the layout is held from an earlier one.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no committed view is listed to compare with a rebuilt one; no view is committed.
- ``levels`` (slice only): the slice holds no hardened block, only the kit's memories. The top's ``levels`` check
  ran and passed.
- ``faults``: no fault of the project's own is listed; sign-off's general faults need no entry.

The pending list holds one row of the project's own (``release-1.1:slice_power_mw``), the slice's power miss; no
check of either level is open. The ``lock`` check now compares the testbenches and reference models with the
locked copies as well as the limits (3 of 3 items at each level). The mutants checks caught what release 1.0's did:
slice 29 of 30 and 20 of 20 control mutants (survivor 19), top 27 of 30 and 16 of 20 (survivors 16, 24, 28 of all and
90, 95, 97, 109 of control), so the two that change what the ports see, top 95 and slice 19, stay listed as misses::

   PASS  mutants      2 of 2 items passed, 4281 s
   PASS  drc          3 of 3 items passed, 4085 s
           note: the deck ran on 129 of the die's 644 windows; --seed draws others
   PASS  record       40 of 40 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s

Targets of release 1.1
----------------------

Release 1.0's figures are those of its release runs and ``make cell-kinds`` on its build; release 1.1's come from
the runs above and ``make cell-kinds`` on the release build.

.. list-table::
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
     - block 154.418 mW; slice 31.727 mW, missed (run record Slice power at the storm)
   * - setup slack at SS, ``func``
     - slice +43.7 ps, top +123.3 ps
     - at least +40 ps slice, +100 ps top
     - slice +74.6 ps, top +145.3 ps
   * - hold slack at FF
     - slice +12.9 ps, top +5.8 ps
     - at least +5 ps at both
     - slice +8.6 ps, top +7.5 ps

Every other figure stays within release 1.0's bars: the outline, 52.6% of the slice's rows at the floorplan, the
channel, the pins, the grid and both levels' drop (slice 0.36%, top 1.03% at the even storm), the memory test through the TAP on the
final netlists, flat timing in both modes, coverage, DRC and LVS (figures in the README, from the same build). The
mutants checks catch as many as before. No timing exception was added.

Layout
------

.. image:: release11_erciyes_hn.png

.. image:: release11_hn_slice.png

The top's spine is emptier than in release 1.0: 53.3% of its rows hold cells (flow, top) against 63.4%.

Worst paths
-----------

Made by ``runs/worst_paths.py`` from sign-off's timing reports of the whole runs of the release build
(``build/signoff/LEVEL/timing/func/CORNER/setup.rpt`` and ``hold.rpt``); excerpts follow each.

Slice, setup at SS: +74.6 ps. The path starts at ``last_idx[2]`` and runs through 24 cells of the collapse unit's
head update into ``u_clp.head[19][1]``. Its launch register is clocked 36.5 ps after the capture register (242.9 ps
against 206.4 ps after the clock edge), on another branch of the tree::

   Startpoint: last_idx[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                       0.0209    0.0010    0.2429 ^ last_idx[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        8    5.5189    0.0967    0.1218    0.3647 ^ last_idx[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       16   19.2151    0.0438    0.0316    1.0005 ^ _37596_/Y (OR2x6_ASAP7_75t_SL)
                       0.0202    0.0000    1.3336 v u_clp.head[19][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                       0.0188    0.0007    1.4564 ^ u_clp.head[19][1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0746   slack (MET)

Slice, hold at FF: +8.6 ps. The input ``scan_in[2]`` through its port buffer to the SI of ``s3_line[15]``, the
first flop of chain 2. The port's budget gives it no delay outside the slice after the mean clock arrival, and the
flop sits on a late leaf::

   Startpoint: scan_in[2] (input port clocked by clk)
        1   19.4643    0.0362    0.0208    0.1458 v input2671/Y (BUFx4_ASAP7_75t_R)
                       0.0695    0.0192    0.1650 v s3_line[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                       0.0105    0.0009    0.1512 ^ s3_line[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.1592   clock uncertainty
                                           0.0086   slack (MET)

Top, setup at SS: +145.3 ps. The die-to-die credit input ``drsp_crd``, which the port budget gives 625 ps outside,
through its port buffer, the credit counter's logic and four of the kit's delay cells that hold repair put on the
same path (the input's early arrival is the port's own, with no delay outside), into ``u_d2d_out.credit[7]``::

   Startpoint: drsp_crd (input port clocked by clk)
                                 0.6250    0.9914 ^ input external delay
        2   13.2640    0.0412    0.0353    1.0315 ^ input3038/Y (BUFx6f_ASAP7_75t_R)
        1    0.3231    0.0151    0.0462    1.0777 ^ hold5494/Y (HB1xp67_ASAP7_75t_R)
        1    0.5466    0.0185    0.0320    1.3532 ^ hold5515/Y (HB1xp67_ASAP7_75t_R)
                       0.0316    0.0014    1.5687 ^ u_d2d_out.credit[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.1453   slack (MET)

Top, hold at FF: +7.5 ps. The input ``scan_in[18]`` through its port buffer, which hold repair sized to a delay
cell, to the SI of ``u_reg_rst_sync.q``, the first flop of chain 18 on ``reg_clk``::

   Startpoint: scan_in[18] (input port clocked by reg_clk)
        1    1.8967    0.0197    0.0260    0.0465 v input3179/Y (HB2xp67_ASAP7_75t_R)
                       0.0197    0.0004    0.0469 v u_reg_rst_sync.q$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                       0.0171    0.0028    0.0251 ^ u_reg_rst_sync.q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.0331   clock uncertainty
                                           0.0075   slack (MET)

No scan link is a worst path any more. The worst link at FF in the slice and at the top lies behind the port paths
above.

Cells by kind
-------------

From ``make cell-kinds`` on the release build's final DEF files.

.. list-table::
   :header-rows: 1

   * - kind
     - slice
     - top
   * - logic (and logic remapped by repair)
     - 24,674
     - 22,272
   * - rebuffers
     - 1,987
     - 2,149
   * - clock buffers
     - 503
     - 751
   * - hold buffers
     - 481
     - 655
   * - port buffers
     - 228
     - 622
   * - slew and load buffers
     - 10
     - 31
   * - in all (taps and end caps apart)
     - 27,883
     - 26,480

Hold buffers now stand where the paths need delay of their own: in the slice 382 in front of the memories' inputs,
82 in front of registers and 12 on scan links; at the top 240 behind input port buffers, 233 in front of the
register files, 87 behind slice outputs and 44 on scan links. The top's rebuffers are setup repair's on the
spine's long nets: 758 on logic, 530 behind slice outputs, 421 in the ``scan_en`` tree, 204 behind registers and
192 behind ``mreq_data``, which fans out to all four slices.

Scan load
---------

Chains 0 to 15 hold 1,382 or 1,383 flops in their slice and 296 or 295 of the top's after it, 1,678 in all; chains
16, 17 and 19 hold 1,675, 1,675 and 1,676, and chain 18 the 38 ``reg_clk`` flops. A load takes 1,678 shift cycles,
16.8 us at 10 ns, against 3,252 in release 1.0. ``make netlist-checks`` shifted every chain on the final netlists
with its traced length and polarity.

CI
--

``.ci/run`` on a clean clone of b5f2b83, which records the release, with ``CI=true`` and an empty home, passed 8 of 8
checks in 1,013 s (the top's function check the longest). The commits after it change only the grid plan, the README
and this record. A clean clone of be4bc76, whose inputs to the checks are the release commit's, passed 8 of 8 in
1,124 s.
