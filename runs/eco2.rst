ECO 2
=====

ECO 2 repairs the timing that the router's coupling-aware timer finds missing on release 1.2's routed layouts
(run record Coupling-aware timing estimate), as the specification's section ECO 2 plans it. The slice's start is
release 1.1's routed slice, which release 1.2 kept, and the top's is ECO 1's routed top. The figures below are from
the ECO stages of the working build at commit e433114, whose scripts are those of release 1.3, and from the estimate
(``make xtalk``) on each start and final layout. Sign-off's figures of the release are in run record Release 1.3.

Run
---

``make eco2`` runs the stages at 8 threads. Each level's ECO stage runs in rounds, one session each
(``flow/eco2/round.tcl``). A round reads the round before (round 1 the start), extracts the routed wires, turns the
coupling-aware timer on with the run record's settings and lists what misses under coupling: setup at SS, hold at FF
and at SS. With no miss it stops. Otherwise it takes the fill out and repairs in place under the timer: setup first
to a margin of 10 ps, with cell moves, logic rebuilding, buffer removal and the tree-changing finish barred, then hold
to 2 ps at the ends that miss, with the kit's delay cells freed. A start cell that repair moved, or whose new size
does not fit beside its neighbours, goes back to its start size and place and is kept from further repair. New cells
are legalized with every start cell locked. The nets of every cell changed in the round lose their wires, and the
incremental global route and the detailed router route them again, after the fill is put back. The round fails if a
start cell has moved or gone, and turns the timer off before it saves its database. The last round that repaired
becomes the ECO stage, and the level's own final stage, GDS, views (one corner a session) and parasitics follow.

The first version ran one round and judged it in the same session. At the slice its repair reached the margin before
routing, and the routed layout then missed setup by 76.6 ps under coupling at ``sts_ready``, whose wires no repair had
touched: the incremental global route had taken them up to make room, and the detailed router laid them next to other
nets. That is why the stage runs rounds. A second version let repair finish as it would, and in its second round it
resized 2,070 cells, added 468 buffers and moved 22 start cells for two ends; the barred moves above came from that.

.. list-table:: Rounds, figures in ps from the router's extraction, without / with coupling
   :header-rows: 1

   * - level, round
     - setup at SS
     - hold at FF
     - hold at SS
     - cells added, resized (total)
     - nets routed again
   * - slice, start
     - +63.9 / -93.3
     - +8.6 / -7.0
     - +22.8 / -11.9
     -
     -
   * - slice, round 1
     - +71.0 / -6.2
     - +13.0 / +1.8
     - +45.5 / +18.2
     - 12, 130
     - 440
   * - slice, round 2
     - +71.0 / +6.0
     - +13.0 / +2.3
     - +45.5 / +19.2
     - 13, 141
     - 46
   * - slice, round 3
     - no miss, stops
     -
     -
     -
     -
   * - top, start
     - +113.1 / -30.6
     - +8.4 / -11.5
     - +29.7 / -7.2
     -
     -
   * - top, round 1
     - +143.3 / -3.9
     - +9.9 / +2.3
     - +29.8 / +7.2
     - 23, 6
     - 60
   * - top, round 2
     - +148.1 / +13.3
     - +9.9 / +2.3
     - +29.8 / +7.2
     - 23, 7
     - 3
   * - top, round 3
     - no miss, stops
     -
     -
     -
     -

The top's rounds read the slice's views from its ECO 2 layout. The eco stage took 48 s at the slice and 47 s at the
top, three rounds each, and the final stage 8 s and 12 s, at 8 threads (``build/LEVEL_eco2/{eco,final}/wall_time.txt``).
The router reported no violation after any round.

Causes and fixes
----------------

At the slice every failing setup path starts at one of seven registers whose first gates drive slow edges, and
coupling adds most where edges are slow. Repair mostly moved the cells on those paths to a faster threshold of the
same footprint. The worst path, from ``u_clp.tail[17][3]`` to ``u_clp.next1[20][4]``, under coupling at SS:

::

   start
        5   10.631  137.419  215.564  462.098 v u_clp.tail[17][3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        3    7.250  134.020  170.518  639.039 ^ _27286_/Y (INVx1_ASAP7_75t_R)
        1    5.019   86.456  142.990  782.342 ^ _27287_/Y (AO32x1_ASAP7_75t_R)
                                       -93.318   slack (VIOLATED)
   after ECO 2
        5    9.667  128.273  203.234  450.053 v u_clp.tail[17][3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        3    6.337   96.472  107.793  564.567 ^ _27286_/Y (INVx1_ASAP7_75t_SL)
        1    5.284   89.661  141.769  706.615 ^ _27287_/Y (AO32x1_ASAP7_75t_R)
                                        45.355   slack (MET)

The launch registers keep their size, since they are scan flops on the clock tree. Hold at both levels missed on
port paths and scan links, where coupling hastens an early edge through the port's buffer. Repair put one delay cell
on the pin of each register that missed. At the top, setup missed on six ``parity_count`` ends behind ECO 1's
single-drive cells, and moving seven of ECO 1's cells to a faster threshold was enough; no upsize or clone was
needed. Two of the top's delay cells stand on write data pins of ``u_d2d_out.u_rf_hi``.

.. list-table:: Ends that failed under coupling at the start, by class: worst slack in ps and failing ends, with coupling
   :header-rows: 1

   * - level, check, class
     - ends
     - start
     - ECO 2
     - without coupling, start to ECO 2
   * - slice, setup at SS, collapse unit (``u_clp``)
     - 441
     - -93.3, 441 fail
     - +6.0, 0 fail
     - +63.9 to +86.3
   * - slice, setup at SS, owner table (``u_own``)
     - 166
     - -49.3, 166 fail
     - +11.8, 0 fail
     - +66.3 to +73.2
   * - slice, setup at SS, forward-chain table (``u_fct``)
     - 7
     - -50.8, 7 fail
     - +12.6, 0 fail
     - +89.7 to +124.3
   * - slice, hold at FF, port data (``req_data`` into ``s0_line``)
     - 8
     - -3.5, 8 fail
     - +7.8, 0 fail
     - +15.3 to +28.5
   * - slice, hold at FF, scan link (``scan_in[2]`` into ``s3_line[15]``)
     - 1
     - -7.0, 1 fail
     - +21.3, 0 fail
     - +8.6 to +38.1
   * - slice, hold at SS, scan links
     - 2
     - -11.9, 2 fail
     - +34.3, 0 fail
     - +22.8 to +74.2
   * - top, setup at SS, ``parity_count``
     - 6
     - -30.6, 6 fail
     - +13.3, 0 fail
     - +113.1 to +157.1
   * - top, hold at FF, ``mreq_data`` into the router's skid registers
     - 14
     - -6.6, 14 fail
     - +7.2, 0 fail
     - +24.3 to +39.0
   * - top, hold at FF, die-to-die output write data
     - 2
     - -1.9, 2 fail
     - +14.2, 0 fail
     - +30.3 to +46.8
   * - top, hold at FF, scan links (``scan_in``, merge buffer)
     - 2
     - -11.5, 2 fail
     - +9.4, 0 fail
     - +15.5 to +43.8
   * - top, hold at SS, scan link (merge buffer)
     - 1
     - -7.2, 1 fail
     - +51.3, 0 fail
     - +46.6 to +106.6

On the whole of each final layout, ``make xtalk-eco2`` gives:

.. list-table:: Final layouts under coupling, worst slack in ps, func / shift
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - hold at SS
     - failing ends
   * - slice
     - +6.0 / +6,308.1
     - +2.3 / +2.3
     - +19.2 / +19.2
     - 0
   * - top
     - +13.3 / +923.9
     - +2.3 / +2.3
     - +7.2 / +7.2
     - 0

Cells
-----

.. list-table::
   :header-rows: 1

   * - level
     - added
     - resized
     - moved, removed
     - nets routed again (sign-off)
   * - slice
     - 13 delay cells (12 ``HB1xp67``, 1 ``HB2xp67``)
     - 141: 112 to a faster threshold of the same size (94 RVT to LVT, 10 LVT to SLVT, 8 RVT to SLVT), 1 SLVT to
       RVT, 26 downsized, 2 upsized; 2 more whose new size did not fit kept their start size
     - 0, 0
     - 661
   * - top
     - 23 delay cells (22 ``HB1xp67``, 1 ``HB2xp67``)
     - 7 of ECO 1's cells to a faster threshold (6 RVT to LVT, 1 LVT to SLVT); 4 start cells that repair had moved
       went back to their places
     - 0, 0
     - 242

Sign-off's frozen check (ports, pins, pin order, outline, placement, logic, clock tree) passed at both levels in the
working build, with the counts above. The lists of each change stand in ``build/LEVEL_eco2/roundN/reports/changes.txt``.

.. image:: eco2_slice_cells.png
   :width: 45%

.. image:: eco2_top_cells.png
   :width: 54%

The pictures show each level's die with the start's cells dimmed, the cells that ECO 2 resized in blue and those
that it added in red (``make eco2-pictures``). At the slice most resized cells lie in the north half, and the delay cells
stand in one group east of the middle; at the top both sit in the spine.

What was not run
----------------

- Flat timing with coupling across the levels: the router's coupling terms need both levels' wires in one database,
  and the flat timing of ``make signoff`` runs in the static timer from netlists and SPEF without timing windows.
- A noise (glitch) analysis of quiet nets, at either level.
- The estimate with the timer's fitted terms on, or at another coupling factor than 2.
