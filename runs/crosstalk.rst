Coupling-aware timing estimate
==============================

Sign-off times both levels without crosstalk, and since release 1.1 the router's own cures against coupling are
turned off at both levels (``tools/pnr_repair.tcl``, see the tools README). Nothing in the flow or in sign-off
therefore looks at what switching neighbours do to a net's delay. This record estimates it on the release 1.1
layouts with the router's coupling-aware timer. It is an estimate by the router's timer, not sign-off, and no
limit of the project is judged on it.

Run
---

``make xtalk-hn_slice`` and ``make xtalk-erciyes_hn`` (``tools/xtalk.mk``) ran on the release build with 4 threads.
They took 10 s and 14 s of wall time. Each loads the level's final database with the slow (SS) and fast (FF)
corners, the functional constraints and the router's extraction of the routed wires, as the final stage does, so
the figures without coupling are those of the final stage's reports. The timer's coupling terms are then turned on.
A late edge is put off by the net's share of coupled wire and by the neighbours whose timing windows meet it, and an
early edge is hastened by that share, its input slew and the gate. Slews, limits and parasitics stay as they are.
The timer's other sign-off terms (its fitted factors on data delay and stacked inputs, and virtual clocks that
follow the tree) are left out. A control step in the same run, with these settings and the coupling terms off, gave
the figures without coupling to within 0.01 ps, so each difference below is coupling alone. Setup is read at SS and hold at FF. Each
level's report is ``build/xtalk/LEVEL/xtalk.rpt``, with every failing end and its slack with and without coupling.

The script stops with exit 1 on a bad input, and ``make xtalk-rejects`` showed it on two cases. A database that does
not exist gave ``xtalk: error no database build/xtalk/rejects/none/final/erciyes_hn.odb``. The slice with a coupling
factor of 1, under which the coupling terms change nothing, gave ``xtalk: error coupling moved no figure, so the
coupling analysis did not run``. The slice's placed database, whose nets have no routes yet, was also run once by
hand and stopped with ``xtalk: error the extraction warned of faults in the layout (100 messages)``.

Slice
-----

.. list-table::
   :header-rows: 1

   * - slice
     - without coupling
     - with coupling
   * - setup, worst slack at SS (ps)
     - +63.9
     - -93.3
   * - setup, total negative slack at SS (ps)
     - 0
     - -23,832.3
   * - setup, failing ends at SS
     - 0
     - 614
   * - hold, worst slack at FF (ps)
     - +8.6
     - -7.0
   * - hold, total negative slack at FF (ps)
     - 0
     - -21.4
   * - hold, failing ends at FF
     - 0
     - 9

Setup fails by up to 93.3 ps, on 441 ends in the collapse unit, 166 in the owner table and 7 in the forward-chain
table. Every one of the 614 paths starts at one of seven registers. Coupling adds most where edges are slow. The
worst path meets by 124.9 ps without coupling and loses 218 ps with it, 171 ps of that by the output of its third
stage, where the launching flop and the next two gates drive edges of 86 to 137 ps at SS:

::

   without coupling
        5   10.631  137.419  149.919  396.453 v u_clp.tail[17][3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        3    7.250  134.020  103.879  506.579 ^ _27286_/Y (INVx1_ASAP7_75t_R)
        1    5.019   86.456  104.784  611.675 ^ _27287_/Y (AO32x1_ASAP7_75t_R)
                                      124.885   slack (MET)
   with coupling
        5   10.631  137.419  215.564  462.098 v u_clp.tail[17][3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        3    7.250  134.020  170.518  639.039 ^ _27286_/Y (INVx1_ASAP7_75t_R)
        1    5.019   86.456  142.990  782.342 ^ _27287_/Y (AO32x1_ASAP7_75t_R)
                                      -93.318   slack (VIOLATED)

.. list-table:: Failing setup paths of the slice at SS, by launch register
   :header-rows: 1

   * - launch register
     - failing ends
     - worst slack (ps)
     - worst end
   * - ``u_clp.tail[17][3]``
     - 236
     - -93.3
     - ``u_clp.next1[20][4]``
   * - ``u_clp.refill_valid``
     - 104
     - -67.7
     - ``u_clp.next2[17][0]``
   * - ``ack_fid_q[5]``
     - 86
     - -50.8
     - ``u_fct.bypass``
   * - ``u_trk.g_entry[8].line_q[0]``
     - 164
     - -49.3
     - ``u_own.data[0][17]``
   * - ``ack_fid_q[2]``
     - 5
     - -36.6
     - ``u_fct.u_rf.u_rf/raddr_in[0]``
   * - ``ack_fid_q[3]``
     - 17
     - -24.0
     - ``u_clp.head[16][0]``
   * - ``s1_line[0]``
     - 2
     - -23.8
     - ``u_own.data[0][22]``

Hold fails on nine ends, each reached from an input port. On the worst, the delay of the port's buffer into its
19.3 fF load drops from 22.3 ps to 6.7 ps.

.. list-table:: Failing hold paths of the slice at FF
   :header-rows: 1

   * - start
     - end
     - without coupling (ps)
     - with coupling (ps)
   * - ``scan_in[2]``
     - ``s3_line[15]/SI``
     - +8.6
     - -7.0
   * - ``req_data[59]``
     - ``s0_line[20]/D``
     - +15.3
     - -3.5
   * - ``req_data[39]``
     - ``s0_line[0]/D``
     - +16.9
     - -3.3
   * - ``req_data[44]``
     - ``s0_line[5]/D``
     - +16.9
     - -2.3
   * - ``req_data[40]``
     - ``s0_line[1]/D``
     - +18.3
     - -1.8
   * - ``req_data[61]``
     - ``s0_line[22]/D``
     - +17.9
     - -1.5
   * - ``req_data[54]``
     - ``s0_line[15]/D``
     - +18.7
     - -1.4
   * - ``req_data[68]``
     - ``s0_line[29]/D``
     - +19.5
     - -0.6
   * - ``req_data[70]``
     - ``s0_line[31]/D``
     - +20.3
     - -0.2

Top
---

.. list-table::
   :header-rows: 1

   * - top
     - without coupling
     - with coupling
   * - setup, worst slack at SS (ps)
     - +148.2
     - +41.8
   * - setup, total negative slack at SS (ps)
     - 0
     - 0
   * - setup, failing ends at SS
     - 0
     - 0
   * - hold, worst slack at FF (ps)
     - +8.4
     - -11.5
   * - hold, total negative slack at FF (ps)
     - 0
     - -71.2
   * - hold, failing ends at FF
     - 0
     - 18

Setup still meets. Its worst path with coupling leaves the merge for ``msnp_data[61]`` through three small
inverters with slow edges, and loses 195 ps (+236.6 ps without coupling, +41.8 ps with):

::

   without coupling
        1    7.576  119.431   70.820  534.205 ^ _22374_/Y (INVx1_ASAP7_75t_R)
        1    9.808  127.425   97.602  635.712 v rebuffer1499/Y (INVx1_ASAP7_75t_R)
        1    5.590  109.439   87.825  728.599 ^ rebuffer1500/Y (INVx1_ASAP7_75t_R)
   with coupling
        1    7.576  119.431  135.077  613.268 ^ _22374_/Y (INVx1_ASAP7_75t_R)
        1    9.808  127.425  173.530  790.797 v rebuffer1499/Y (INVx1_ASAP7_75t_R)
        1    5.590  109.439  127.259  923.281 ^ rebuffer1500/Y (INVx1_ASAP7_75t_R)

Hold fails on 18 ends. Sixteen are reached from input ports (``scan_in``, ``mreq_data``), and two run from write
data registers of the outgoing die-to-die buffer to its register file. On the worst, the two port buffers take 19.0 ps
with coupling against 44.7 ps without.

.. list-table:: Failing hold paths of the top at FF
   :header-rows: 1

   * - start
     - end
     - without coupling (ps)
     - with coupling (ps)
   * - ``scan_in[17]``
     - ``u_merge.g_slice[1].g_channel[0].u_buffer.g_entry[2].value[59]/SI``
     - +15.5
     - -11.5
   * - ``scan_in[16]``
     - ``u_merge.g_out[2].last[0]/SI``
     - +49.2
     - -7.9
   * - ``mreq_data[12]``
     - ``u_router.g_skid[0].value[12]/D``
     - +24.3
     - -6.6
   * - ``mreq_data[2]``
     - ``u_router.g_skid[1].value[2]/D``
     - +24.3
     - -6.0
   * - ``mreq_data[1]``
     - ``u_router.g_skid[0].value[1]/D``
     - +40.5
     - -5.5
   * - ``mreq_data[2]``
     - ``u_router.g_skid[0].value[2]/D``
     - +24.9
     - -5.4
   * - ``mreq_data[6]``
     - ``u_router.g_skid[0].value[6]/D``
     - +39.9
     - -4.9
   * - ``mreq_data[12]``
     - ``u_router.g_skid[1].value[12]/D``
     - +26.5
     - -4.4
   * - ``mreq_data[1]``
     - ``u_router.g_skid[1].value[1]/D``
     - +41.6
     - -4.3
   * - ``mreq_data[8]``
     - ``u_router.g_skid[0].value[8]/D``
     - +45.3
     - -2.6
   * - ``mreq_data[6]``
     - ``u_router.g_skid[1].value[6]/D``
     - +42.4
     - -2.4
   * - ``mreq_data[48]``
     - ``u_router.g_skid[0].value[48]/D``
     - +27.7
     - -2.2
   * - ``mreq_data[7]``
     - ``u_router.g_skid[0].value[7]/D``
     - +44.3
     - -1.9
   * - ``u_d2d_out.write_data[97]``
     - ``u_d2d_out.u_rf_hi.u_rf/wdata_in[33]``
     - +30.3
     - -1.8
   * - ``mreq_data[8]``
     - ``u_router.g_skid[1].value[8]/D``
     - +46.3
     - -1.6
   * - ``mreq_data[48]``
     - ``u_router.g_skid[1].value[48]/D``
     - +28.7
     - -1.0
   * - ``mreq_data[7]``
     - ``u_router.g_skid[1].value[7]/D``
     - +45.3
     - -0.8
   * - ``u_d2d_out.write_data[98]``
     - ``u_d2d_out.u_rf_hi.u_rf/wdata_in[34]``
     - +30.7
     - -0.3

ECO 1 top
---------

The top after ECO 1 was estimated with ``make xtalk XTALK_DB=build/erciyes_hn_eco1/final/erciyes_hn.odb
XTALK_OUT=build/xtalk/erciyes_hn_eco1`` on the ECO's final layout (4 threads, 13 s of wall time).

.. list-table::
   :header-rows: 1

   * - ECO 1 top
     - without coupling
     - with coupling
   * - setup, worst slack at SS (ps)
     - +113.1
     - -30.6
   * - setup, failing ends at SS
     - 0
     - 6
   * - hold, worst slack at FF (ps)
     - +8.4
     - -11.5
   * - hold, failing ends at FF
     - 0
     - 18

The hold misses are release 1.1's, end for end. The six setup misses are new, and all end at the counter that ECO 1
adds, and each loses 140 to 180 ps to coupling. The worst starts at the core reset's flop (``control_rst_n``)
and runs through the reset's buffers into the counter's clear and enable logic, where three of the ECO's cells, an
``INVx1``, an ``AO21x1`` and another ``INVx1``, drive 31, 21 and 18 loads with slews of 271, 221 and 166 ps. The
ECO's repair left them at that size because the path met its setup margin of 110 ps without coupling. Larger drivers
there are the fix, should coupling be judged::

     without         with  end
     150.109      -30.558  u_csr.parity_count[22]$_DFFE_PP_/D
     113.122      -28.453  u_csr.parity_count[14]$_DFFE_PP_/D
     151.430      -24.767  u_csr.parity_count[25]$_DFFE_PP_/D
     160.796      -18.992  u_csr.parity_count[29]$_DFFE_PP_/D
     159.910      -15.448  u_csr.parity_count[27]$_DFFE_PP_/D
     128.131      -12.011  u_csr.parity_count[15]$_DFFE_PP_/D

Not checked
-----------

- Noise, that is a glitch that a switching neighbour puts on a quiet net, is not analysed. The router has no such
  check, and the kit's libraries carry no noise data.
- The top times each slice by its Liberty view, which has no coupling in it. Paths inside the slices are covered by
  the slice's own figures only, and paths across a slice's pins take the slice's side without coupling.
- Only the functional mode was run. Shift, setup at FF and hold at SS were not.
- No cure was tried, and the layouts stay as released.
