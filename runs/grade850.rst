850 MHz grade
=============

The 850 MHz grade is a new layout of both levels from synthesis at 1.176 ns, with release 1.3's function, outlines,
pins and pin order (specification, section 850 MHz grade). ``make GRADE=850`` builds it into
``build/hn_slice_850`` and ``build/erciyes_hn_850`` with each level's own layout scripts and the grade's settings
(``flow/hn_slice_850/setup.tcl``, ``flow/erciyes_hn_850/setup.tcl``). The figures below are from the layout stages'
own reports (the router's extraction, SS and FF) and from the coupling-aware estimate (``make xtalk``) on the final
layouts, at commit 73f3716 and 8 threads. Release 1.4's clean build of commit 235e6c1, whose build inputs are
73f3716's, gave the same sign-off figures, coupling figures and pictures (run record Release 1.4).

Attempts at the slice
---------------------

Placement, the tree, routing and the ECO stage run with the router's coupling-aware timer on, so that every repair
aims at the slack under coupling, and with the router's cures of nets that neighbours can throw. Synthesis at
1.176 ns gave 24,846 cells (release 1.3's 24,550), and the grade's netlist fills 52.90% of the slice's rows in
release 1.3's outline. Ten runs led to the final settings. Each changed one thing for a cause read off the run
before, and the figures are at global route (GR), after detailed routing and extraction (route), and at the final
stage without coupling.

.. list-table:: Slice, setup at SS and hold at FF in ps, with coupling unless marked
   :header-rows: 1
   :widths: 4 30 36 30

   * - run
     - change
     - cause read off the run
     - result
   * - 1
     - the release's settings with the timer on
     - global route one M2 track over the capacity cut on one gcell edge beside the chain table
     - stopped at GR (the stage stops on any overflow)
   * - 2
     - M2 cut 0.20, not 0.25
     - the overflow sat on M2, the layer that the cut reserves for pin access and rail vias
     - GR +4.4; route +24.0; final +45.3 and hold +13.8 without coupling; 29,446 cells. The pin placer put the
       grade's netlist's pins elsewhere within the same order: 824 lines of the abstract differed from release 1.3's
   * - 3
     - release 1.3's pins, read from its floorplan
     - the die must take either grade with the same abstract
     - 4 M2 edges over the cut, in the rowless channel above the chain table's west end
   * - 4
     - M2 freed in that channel alone
     - no pin or rail needs M2 there
     - 171 edges over the cut along the channel's top gcell row, which the freed capacity drew wires into
   * - 5
     - M2 cut 0.15 everywhere
     - the same channel
     - 8 edges one track over the cut, each with free tracks
   * - 6
     - M2 0.20, global route may end over the cuts where every such edge has free tracks
     - the overflow is one track on edges with free tracks, and detailed routing has the last word
     - GR -79.9 after hold repair put 416 delay cells in at a margin of 10 ps, one of them (HB1xp67) on the chain
       table's read enable, whose setup path from ``ack_fid_q`` then missed
   * - 7, 8
     - hold margin 5 ps, then 0 ps
     - under the timer hold slack already holds what neighbours take from an early edge
     - GR -78.6 and -44.4: 431 and 399 delay cells, again on the read enable (HB2xp67, 101 ps)
   * - 9
     - hold repair mends only the ends that miss the margin
     - the repair padded ends that met hold as well, whatever the margin
     - GR -44.7 after the incremental reroute; the worst path started at ``u_clp.tail[1][1]``, an SDFHx1 driving
       five loads in 202 ps
   * - 10
     - repair may resize scan flops within their family
     - release 1.3 barred every SDF cell, so a weak launch flop kept its size
     - GR -15.6; route +26.7 and hold -0.8; the ECO stage added 34 cells and left +26.8 and +2.1; final +50.0 and
       hold +7.7 at FF, +25.5 at SS without coupling; 28,385 cells

The read enable's short path runs from the slice memory test's ``u_sbist.phase`` through four gates to the table's
pin, which needs 50 ps of hold. At the tree of run 8 it held +32.1 ps at FF under coupling with one HB1xp67 of 31 ps
on the pin, so about +1 ps without it. Hold repair can only delay the pin that the short and the long path share,
so every delay cell there came off the ``ack_fid_q`` path's setup; repairing missing ends only leaves it alone.

Attempts at the top
-------------------

The top runs with the timer on and the cures off, and reads the 850 slice's views. Synthesis gave 22,478 cells
(release 1.3's 21,879 with ECO 1). Its first route ended one M3 track over the cut on one gcell edge of the spine at
(126.0, 75.2 um), with free tracks, and stopped. The second run lets global routing end over the cuts where tracks
are free, as at the slice, and hold repair aims at 0 ps with missing ends only and scan flops resizable, as there.

.. list-table:: Top, setup at SS and hold at FF in ps
   :header-rows: 1

   * - stage
     - setup with coupling
     - hold at FF with coupling
     - setup without coupling
     - hold at FF (SS) without coupling
     - cells
   * - tree
     - +32.1
     - +0.6
     -
     -
     - 27,483
   * - global route
     - +51.4
     - +0.2
     -
     -
     - 27,727
   * - route
     - +57.5
     - -2.2
     -
     -
     - 27,727
   * - ECO stage
     - +57.5
     - +2.3
     -
     -
     - 27,748
   * - final
     - +57.5
     - +2.3
     - +91.5
     - +6.2 (+21.6)
     - 27,748

Coupling
--------

The coupling-aware estimate (``make xtalk``, both modes, SS and FF) of release 1.3's final layouts timed at
1.176 ns, with the grade's constraints and, at the top, the 850 slice's views, shows what the grade had to
recover. The grade's final layouts meet setup and hold under coupling in ``func`` and ``shift`` at both levels
(``make xtalk-850``).

.. list-table:: Ends that miss setup at SS under coupling in ``func``, by class (worst slack in ps)
   :header-rows: 1

   * - level, class of end
     - release 1.3's layout at 1.176 ns
     - 850 MHz grade
   * - slice, collapse unit (``u_clp``: next copies, head, reserved, done, valid, tail, retire)
     - 580 (-75.6)
     - 0
   * - slice, owner table (``u_own``: data, row, wait count, index, state, way)
     - 196 (-72.6)
     - 0
   * - slice, chain table pins and bypass (``u_fct``)
     - 11 (-68.2)
     - 0
   * - slice, pipeline registers (``s1_read``, ``s1_retry``, ``s3_dst``, ``round_robin``, ``sts_ready``)
     - 10 (-64.2)
     - 0
   * - slice, egress (``u_egr``: forward data, slots, age)
     - 38 (-58.8)
     - 0
   * - slice, tracker (``u_trk``)
     - 3 (-52.9)
     - 0
   * - slice, all
     - 838 (-75.6); hold met (+2.3 at FF, +19.2 at SS)
     - 0; setup +26.8, hold +2.1 at FF and +8.9 at SS
   * - top, register bridge (``u_csr.parity_count``)
     - 14 (-67.2)
     - 0
   * - top, router to slice ``req_data``
     - 8 (-64.7)
     - 0
   * - top, merge to ``msnp_data``
     - 4 (-37.0)
     - 0
   * - top, die-to-die buffers (write data)
     - 2 (-8.5)
     - 0
   * - top, all
     - 28 (-67.2); hold met (+2.3 at FF, +7.2 at SS)
     - 0; setup +57.5, hold +2.3 at FF and +14.5 at SS

In ``shift`` the grade's slice meets setup by 6,417.9 ps and the top by 750.8 ps under coupling, with the same hold
figures as in ``func``.

Cells and thresholds
--------------------

.. list-table:: Final layouts, standard cells with a function (``scripts/cell_kinds.py``)
   :header-rows: 1

   * - kind
     - slice, release 1.3
     - slice, 850 MHz
     - top, 850 MHz
   * - logic
     - 23,729
     - 24,332
     - 22,923
   * - rebuffers
     - 1,987
     - 2,334
     - 2,296
   * - logic rebuilt by repair
     - 945
     - 504
     - 133
   * - clock buffers
     - 503
     - 512
     - 934
   * - hold buffers
     - 494
     - 405
     - 857
   * - port buffers
     - 228
     - 226
     - 530
   * - slew and load buffers
     - 10
     - 72
     - 75
   * - all (limit 30,000)
     - 27,896
     - 28,385
     - 27,748
   * - RVT, LVT, SLVT
     - 26,572, 1,204, 120 (0.4% SLVT)
     - 23,553, 3,912, 920 (3.2% SLVT)
     - 26,552, 1,104, 92 (0.3% SLVT)

Repair resized 287 of the slice's 5,530 scan flops (SDFHx1 to larger sizes). Of the slice's hold buffers, 248 stand
on the memories' pins, which need 50 ps of hold.

Wall time
---------

At 8 threads: slice synthesis 14 s, floorplan 2 s, placement 25 s, tree 42 s, routing 122 s, ECO 12 s, final 7 s;
top synthesis 8 s, floorplan 1 s, placement 22 s, tree 28 s, routing 76 s, ECO 17 s, final 12 s.

Sign-off
--------

``make signoff GRADE=850`` ran on the working build of commit e75bf9b, whose build inputs are those of 73f3716.
Its whole sign-off runs, with ``--record``, gave::

   SIGNOFF PASS hn_slice_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS erciyes_hn_850: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's run took 2,090 s and the top's 8,476 s (its ``drc`` check 8,126 s and ``mutants`` 8,476 s, side by
side), at ``-j 4``. The goals checks passed: setup at SS +57.5 ps at the slice and +97.4 ps at the top, hold at FF
+5.5 ps and +6.1 ps, power at the storm 33.010 mW at the slice and 160.927 mW for the block. The mutants checks keep
release 1.3's survivors, 19 at the slice and 16, 24, 28, 90, 95 and 97 at the top, with their bars met.

.. list-table:: Worst setup slack at SS by class of path in sign-off, ``func`` (ps)
   :header-rows: 1

   * - level, class
     - release 1.3 at 1.25 ns
     - 850 MHz grade at 1.176 ns
   * - slice, ``req_valid`` into the C0 registers (476 ps inside at the grade)
     - +117.4
     - +57.5 (the slice's worst)
   * - slice, ``fwd_ready`` into the egress choice
     - +75.8 (release 1.3's worst)
     - +137.1
   * - slice, collapse loop (``u_clp`` to itself)
     - +110.6
     - +122.9
   * - slice, ``ack_fid_q`` into the collapse unit
     - +143.7
     - +146.2
   * - slice, chain table read to the refill copies (``u_fct`` to ``u_clp``)
     - +113.6
     - +151.4
   * - slice, owner table update (``u_own`` to itself)
     - +83.0
     - +156.2
   * - top, credit inputs (``msnp_crd``, ``drsp_crd``) into the merge and the die-to-die output
     - +171.1, +146.4
     - +97.4, +105.5 (the top's worst)
   * - top, router to a slice's ``req_data``
     - +176.0
     - +268.9
   * - top, merge to itself, merge to the die-to-die write data
     - +211.6, +203.6
     - +249.4, +289.2
   * - top, die-to-die ingress read side to the remap table and the router
     - +275.7, +279.0
     - +309.9, +279.4
   * - top, a slice's forward outputs into the merge
     - +370.5
     - +359.6

Every class of the slice but its input registers is faster than in release 1.3 despite the shorter period,
because repair aimed at the slack under coupling, which on release 1.3's layout lay up to 75 ps below the plain
slack on the collapse and owner paths. The worst path of the slice is ``req_valid`` through its port buffer, a delay cell for hold, an AND2 and two
rebuffers into ``s0_line[19]``; the worst of the top is ``msnp_crd`` into the merge's credit flag, with 500 ps
outside.

Release 1.3 still builds unchanged. A fresh clone of commit 867c8bc built with ``make all`` (6 threads) gave the
same final DEF checksums as run record Release 1.3: ``hn_slice/final`` 2c3bfe26798f055a,
``erciyes_hn_eco1/final`` e762156bb0008c17, ``erciyes_hn/final`` 68c6eb3b37af9eed, ECO 2 slice 4498c27dfcda1868
and ECO 2 top 75e49e28a697f120.
