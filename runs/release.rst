Release 1.0
===========

Release 1.0 is commit 8ebf3bd. A fresh clone of it, placed where the specification's locked limits lie beside it,
was built with ``make all PNR_THREADS=8`` on an empty ``build/`` (7.3 minutes), and its release runs
were ``signoff run signoff/hn_slice.toml --release -j 8`` and then ``signoff run signoff/erciyes_hn.toml --release
-j 8``, one after the other on that build. Both gave SIGNOFF PASS with ``lock`` passing, and the ``record`` check of
each compared its figures with ``runs/signoff.csv`` (the record of the 993ea19 run) without ``--record``.

The final DEF files of both levels are byte-identical to those that ``make signoff`` built from a clean clone of
993ea19 (run record Whole sign-off from a clean checkout), whose layout stage inputs 8ebf3bd keeps: the commits
between them change documents, run records and report scripts only. A first clone of 5510e1a, built at the same
thread counts before 8ebf3bd was cut, gave the same DEF files too. The flow's layout pictures of the release build
are byte-identical to those of the 993ea19 build, from which ``runs/clean_erciyes_hn.png`` and
``runs/clean_hn_slice.png`` were made.

Verdicts
--------

::

   SIGNOFF PASS hn_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS erciyes_hn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Wall time: slice 1,196 s (20 minutes), top 3,839 s (64 minutes; drc 3,501 s and mutants 3,829 s, side by side).
The top's power and drop run under the one-slice storm (``--only power,ir -D workload=test=onestorm``, its own
``--out``) ran beside the top's release run at 4 jobs.

Not applicable, with sign-off's reasons:

- ``frozen``: the configuration freezes nothing; no part of the layout is held from an earlier one.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no committed view is listed to compare with a rebuilt one; no view is committed.
- ``levels`` (slice only): the slice holds no hardened block, only the kit's memories. The top's ``levels`` check
  ran and passed.
- ``faults``: no fault of the project's own is listed; sign-off's general faults need no entry.

The mutants checks passed at both levels with the same survivors as the 993ea19 run: slice 29 of 30 and 20 of 20
control mutants caught (survivor 19), top 27 of 30 and 16 of 20 (survivors 16, 24, 28 of all and 90, 95, 97, 109
of control). The two that change what the ports see, top 95 and slice 19, stay listed as misses (run record
Surviving mutants of the top testbench)::

   PASS  mutants      2 of 2 items passed, 3829 s
           note: survivor 95 (control): rtl/hn_clp.sv:306: 'victim_idx == IW'(i)' inverted, in the logic of u_slice1.u_clp.older_than
   PASS  drc          3 of 3 items passed, 3501 s
           note: the deck ran on 129 of the die's 644 windows; --seed draws others
   PASS  record       40 of 40 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s

Main figures beside the 993ea19 run
-----------------------------------

Made by ``runs/release_table.py LEVEL OLD NEW`` from the two runs' ``report.json``.

.. list-table::
   :header-rows: 1

   * - ``hn_slice``
     - 993ea19 run
     - release run
   * - setup slack, func SS (ps)
     - +43.7
     - +43.7
   * - hold slack, func SS (ps)
     - +22.6
     - +22.6
   * - hold slack, func FF (ps)
     - +12.9
     - +12.9
   * - setup slack, shift SS (ps)
     - +6499.5
     - +6499.5
   * - clock skew (ps)
     - 16.9
     - 16.9
   * - port skew (ps)
     - 8.9
     - 8.9
   * - power (mW)
     - 31.7
     - 31.7
   * - static drop, VDD (% of VDD)
     - 0.36
     - 0.36
   * - synthesized cells
     - 24,545
     - 24,545
   * - placed cells
     - 29,777
     - 29,777
   * - cell area (um2)
     - 4,548.7
     - 4,548.7
   * - wire length (um)
     - 211,659
     - 211,659
   * - mutants caught (%)
     - 96.7
     - 96.7
   * - DRC violations
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - ``erciyes_hn``
     - 993ea19 run
     - release run
   * - setup slack, func SS (ps)
     - +123.3
     - +123.3
   * - hold slack, func SS (ps)
     - +29.5
     - +29.5
   * - hold slack, func FF (ps)
     - +5.8
     - +5.8
   * - setup slack, shift SS (ps)
     - +1014.4
     - +1014.4
   * - clock skew (ps)
     - 27.1
     - 27.1
   * - port skew (ps)
     - 12.1
     - 12.1
   * - power (mW)
     - 154.5
     - 154.5
   * - static drop, VDD (% of VDD)
     - 1.04
     - 1.04
   * - synthesized cells
     - 21,689
     - 21,689
   * - placed cells
     - 38,648
     - 38,648
   * - cell area (um2)
     - 6,403.8
     - 6,403.8
   * - wire length (um)
     - 296,423
     - 296,423
   * - mutants caught (%)
     - 90.0
     - 90.0
   * - DRC violations
     - 0
     - 0

Worst paths
-----------

Made by ``runs/worst_paths.py`` from sign-off's timing reports of the release runs
(``build/signoff/LEVEL/timing/func/CORNER/setup.rpt`` and ``hold.rpt``); excerpts follow each.

Slice, setup at SS: +43.7 ps. The path starts at the input ``fwd_ready[2]``, which the port budget gives 0.4 ns
outside the slice after the mean clock arrival, and runs through its port buffer and 15 cells of the egress queue's
slot select (AO33, OA21, OA22, OA211, AND5 and a rebuffered fanout of 20) into ``u_egr.fwd_data[51]``. It is limited
by the depth of the select that decides which slot the forward takes, behind an input that arrives late::

   Startpoint: fwd_ready[2] (input port clocked by clk)
   Endpoint: u_egr.fwd_data[51]$_DFFE_PP_
                                 0.4000    0.6488 v input external delay
        17   13.8682    0.0288    0.0272    0.6801 v input2582/Y (BUFx6f_ASAP7_75t_L)
        20   18.3329    0.0516    0.0787    1.0462 v rebuffer2375/Y (BUFx5_ASAP7_75t_R)
                       0.0185    0.0000    1.3354 ^ u_egr.fwd_data[51]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           0.0437   slack (MET)

Slice, hold at FF: +12.9 ps. A scan link from ``u_egr.g_slot[5].msg_q[19]`` QN straight to the SI of
``u_egr.g_slot[8].msg_q[19]``, with no cell between. The two registers sit behind different clock gates
(``g_slot[5].u_gate`` and ``g_slot[8].u_gate``), and the capturing branch arrives 22 ps after the launching one::

   Startpoint: u_egr.g_slot[5].msg_q[19]$_DFF_P_
        1    2.2537    0.0164    0.0171    0.0857 ^ u_egr.g_slot[5].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                       0.0115    0.0018    0.1214 ^ u_egr.g_slot[5].msg_q[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        3    1.9963    0.0208    0.0390    0.1603 v u_egr.g_slot[5].msg_q[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0208    0.0001    0.1604 v u_egr.g_slot[8].msg_q[19]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
        1    3.4343    0.0236    0.0203    0.0984 ^ u_egr.g_slot[8].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                       0.0137    0.0016    0.1432 ^ u_egr.g_slot[8].msg_q[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0129   slack (MET)

Top, setup at SS: +123.3 ps. The path starts at the merge's credit register
``u_merge.g_slice[1].g_channel[2].permit`` and runs through an inverter and three buffers (a rebuffer and two slew
buffers on the net over the spine) into the slice pin ``u_slice1/fwd_ready[2]``. The slice's timing view asks
535 ps of setup at that pin: it is the start of the slice's own worst path above, the egress select. The launch
register sits 12 buffers deep in the top's tree (425 ps) while the slice's ``clk`` pin is reached at 388 ps::

   Startpoint: u_merge.g_slice[1].g_channel[2].permit$_DFF_P_
                       0.0252    0.0011    0.4250 ^ u_merge.g_slice[1].g_channel[2].permit$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.7186    0.0432    0.0926    0.5176 ^ u_merge.g_slice[1].g_channel[2].permit$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1    3.4263    0.0254    0.0461    0.7025 v load_slew16993/Y (BUFx2_ASAP7_75t_R)
                       0.0254    0.0008    0.7034 v u_slice1/fwd_ready[2] (hn_slice)
                       0.0255    0.0038    1.3877 ^ u_slice1/clk (hn_slice)
                                -0.5353    0.8267   library setup time
                                           0.1233   slack (MET)

Top, hold at FF: +5.8 ps. A scan link from ``u_merge.g_slice[3].g_channel[2].u_buffer.g_entry[2].value[79]`` QN
straight to the SI of ``g_entry[1].value[79]`` of the same buffer, with no cell between. Each entry has its own
clock gate, and the capturing branch (``g_entry[1].u_gate``) arrives 35.5 ps after the launching one, of which the
common path's pessimism gives back 16.1 ps::

   Startpoint: u_merge.g_slice[3].g_channel[2].u_buffer.g_entry[2].value[79]$_DFF_P_
        1    3.8001    0.0262    0.0207    0.1792 ^ u_merge.g_slice[3].g_channel[2].u_buffer.g_entry[2].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                       0.0128    0.0023    0.2227 ^ u_merge.g_slice[3].g_channel[2].u_buffer.g_entry[2].value[79]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        3    1.7036    0.0191    0.0382    0.2609 v u_merge.g_slice[3].g_channel[2].u_buffer.g_entry[2].value[79]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0191    0.0001    0.2609 v u_merge.g_slice[3].g_channel[2].u_buffer.g_entry[1].value[79]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
        1    3.5914    0.0252    0.0305    0.2068 ^ u_merge.g_slice[3].g_channel[2].u_buffer.g_entry[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                       0.0123    0.0019    0.2582 ^ u_merge.g_slice[3].g_channel[2].u_buffer.g_entry[1].value[79]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0161    0.2501   clock reconvergence pessimism
                                           0.0058   slack (MET)

Cells by kind
-------------

``make cell-kinds`` on the release build's final DEF files (``build/cell_kinds.txt``, made by
``scripts/cell_kinds.py``). A cell's kind follows the name that layout gives it; cells that keep their synthesized
name are logic. Sign-off's ``placed_cells`` counts the cells with a function, without taps, row end caps, fill and
macros, and equals the sum below at both levels.

.. list-table::
   :header-rows: 1

   * - kind
     - slice
     - top
   * - logic (synthesized names)
     - 24,482
     - 22,318
   * - hold buffers
     - 2,515 (2,066 BUFx2, 449 BUFx4)
     - 7,930 (5,175 BUFx2, 2,755 BUFx4)
   * - slew and load buffers
     - 2
     - 4,603
   * - rebuffers
     - 2,048
     - 2,136
   * - clock buffers
     - 502
     - 764
   * - port buffers
     - 228
     - 516
   * - wire-length buffers
     - 0
     - 325
   * - gates remapped by repair
     - 0
     - 56
   * - cells with a function (sign-off's placed cells)
     - 29,777
     - 38,648
   * - taps, row end caps (not counted)
     - 411, 1,592
     - 566, 2,228
   * - macros
     - 4 ``fakeram_256x64``, 1 ``fakeregfile_64x64``
     - 4 ``fakeregfile_128x64``, 4 ``hn_slice``

Of the top's 38,648 cells, 22,318 keep synthesized names (synthesis counts 21,689, sign-off's ``synth_cells``, which
leaves out its tie cells), and 16,330 carry the names that layout gives the cells it adds, about half of them hold
buffers.

Where the hold buffers sit. ``scripts/cell_kinds.py`` follows each tree of hold buffers from the net that its first
buffer reads to the pins that its last ones drive, looking through plain buffers and inverters on the way, and
sorts it by the kind of pin at both ends:

.. list-table::
   :header-rows: 1

   * - hold buffers from, to
     - slice
     - top
   * - register to a scan flop's SI (scan links)
     - 1,657
     - 6,349 (in 4,670 trees), and 75 more on trees that also reach logic or a D pin
   * - logic to an SRAM or register file pin
     - 135
     - 674
   * - input port buffer or port to a register's D
     - 43
     - 466
   * - slice output pin to a top register's D
     - -
     - 158, and 9 more to logic or a port buffer
   * - register to logic (the walk stops at the first gate)
     - 377
     - 94
   * - other (register to D, logic to D or to logic, the rest)
     - 303
     - 105

The report lists the twelve largest pairs; the rows above add them up, and "other" holds what the listed pairs and
the totals by start and end leave. No hold buffer lies on a path into a slice's pin: the top's 4,603 slew and load
buffers carry the nets into and over the slices. Four in five of the top's hold buffers lengthen scan links, where
a flop's QN drives the next flop's SI with no logic between, so that the link's delay is one clock-to-output; the
worst hold path of each level (above) is such a link between two clock-gate branches. These figures are the
baseline for reducing the top's cells. Which scan links cross clock-gate branches, and how many buffers an ordering
of the chains within each branch would save, was not measured.

Scan load time
--------------

The traced chains of the release build (``make netlist-checks``, ``build/checks/scan-erciyes_hn/result.txt``)::

   chain  traced  shifted inverted bits compared  result
       0    1382     1382        0          2126  pass
      15    1383     1383        1          2125  pass
      16    3251     3251        1           257  pass
      17    3251     3251        1           257  pass
      18      38       38        0          3470  pass
      19    3252     3252        0           256  pass

The sixteen chains through the slices hold 1,382 or 1,383 flops each (8 of each), the top's three ``clk`` chains
3,251, 3,251 and 3,252, and chain 18 the TAP's 38 ``jtag_tck`` flops. The top's chains set a load at 3,252 shift
cycles (32.5 us at 100 MHz), while the 31,874 ``clk`` scan flops on nineteen balanced chains would need 1,678, about
half as many. The integration notes list this under Known limits.

Own checks on the release build
-------------------------------

The steps of ``make signoff`` that follow the whole runs were run one by one on the release build, as ``make``
targets: ``netlist-checks`` (200 s), ``mbist-final`` (95 s), ``check-floorplan-hn_slice`` and
``check-floorplan-erciyes_hn`` while the slice's release run went on, the one-slice storm run and its
``scripts/ir_budget.py`` beside the top's, and ``flat-timing`` (1,959 s), ``targets`` and ``ir-budget`` after it.
Every one passed, with the figures of the 993ea19 run::

   scan-sim-hn_slice    pass     6 s
   scan-sim-erciyes_hn  pass    19 s
   mbist-netlist: 0 of 28 runs failed
   compare: func SS setup PASS flat 44.6 ps, across slice edges 135.5 ps, top alone 123.3 ps
   compare: func FF hold PASS flat 5.8 ps, across slice edges 18.5 ps, top alone 5.8 ps
   compare: shift SS setup PASS flat 1014.4 ps, across slice edges 6979.4 ps, top alone 1014.4 ps
   PASS slvt_share erciyes_hn: 0.7% of 157756 cells (RVT 149298, LVT 7276, SLVT 1182), at most 25%
   PASS slice_utilization: floorplan 52.6% of 7639 um2 of rows (53.4% with taps), 53% within 1 point; placed 55.1%, routed 59.5%
   PASS channel_width: north-south channels 10.80 um (west) and 10.80 um (east), at most 12 um
   VDD   top cells     7.25  1.036          1.036   1.296  pass (at u_d2d_out.u_rf_hi.u_rf)
   limit 2.4% at peak, 3.0% at 1.25 x peak: PASS
   PASS erciyes_hn place: 0 checks failed

The one-slice storm gave 154.4 mW and the same drop to the hundredth (1.04% VDD, 1.00% VSS, against 1.8%), and its
budget passed as well.

Hand-off views
--------------

``make handoff`` on the release build took 31 s and wrote the 22 views of both levels with their manifest::

   commit 8ebf3bd40e2de0c577de861aca5ef8ed74c50142 (clean)
   the three SPEF files of a level come from one extraction, since the kit has one set of extraction rules

What was not run
----------------

- CI's ``make test`` was not run on the release build itself. ``.ci/run`` on a clean clone of 9c709ab, the commit
  that records the release, with ``CI=true`` and an empty home folder, passed 8 of 8 checks in 1,040 s.
