Release 1.2
===========

Release 1.2 is release 1.1 with ECO 1 at the top: the ``PARITY_COUNT`` register and version 2 in ``ID`` (run
record ECO 1). The slice is release 1.1's. Release 1.2 is commit 8ed7f02. Its build inputs are those of
commit 75a739e; the commits after it change documents, run records, ``runs/signoff.csv``, the tools README, the
picture of the ECO's region, and the flat timing comparison script (below), which no build step reads.

A fresh clone of the repository, placed where the specification's locked limits lie beside it, was built with
``make all PNR_THREADS=8 SYNTH_THREADS=8`` on an empty ``build/`` at commit 95ab6a1 (11 minutes), brought forward to
75a739e, which adds the testbench's patches, and then ran ``make signoff PNR_THREADS=8 SYNTH_THREADS=8
SIGNOFF_WHOLE_JOBS=8``. The build step reran only the ECO's synthesis, ECO stage and final stage, whose inputs the
patches change; they gave the same final DEF as before. ``make signoff`` ran the whole sign-off of ``hn_slice`` and
of ``erciyes_hn_eco1`` with ``--record``, the top's power and drop under the one-slice storm, and every check of the
project's own on the ECO's final netlist. The release runs, ``signoff run signoff/hn_slice.toml --release -j 8`` and
``signoff run signoff/erciyes_hn_eco1.toml --release -j 8``, then ran one after the other on that build, each with
an ``--out`` of its own; the slice's ran beside the one-slice storm run and the own checks.

Release 1.1 (b54643e) and release 1.0 (8ebf3bd) stay buildable. Rebuilt on the clone, release 1.1's layouts equal
those of a build of b54643e, by checksum of their DEF files (SHA-256, first 16 digits)::

   build/hn_slice/final/hn_slice.def         2c3bfe26798f055a   b54643e build   2c3bfe26798f055a   release 1.2 build
   build/erciyes_hn/final/erciyes_hn.def     68c6eb3b37af9eed   b54643e build   68c6eb3b37af9eed   release 1.2 build

Verdicts
--------

::

   SIGNOFF PASS hn_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS erciyes_hn_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Wall time: slice 1,168 s (19 minutes), top 4,399 s (73 minutes; mutants 4,392 s and drc 4,252 s, side by side).
The top's ``record`` check compared 40 figures with ``runs/signoff.csv`` and passed, and its ``frozen`` check
passed against release 1.1's routed top.

Whole runs of ``make signoff`` on the same build, before the release runs::

   SIGNOFF PASS hn_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS erciyes_hn_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

``make signoff`` took 142 minutes and reported one failed step, ``flat-timing``: every flat session met its
checks, and the comparison script then stopped on the sign-off report's name (``compare: error
build/signoff/erciyes_hn_eco1/report.json: a report of erciyes_hn_eco1, not of the top``), since it took the
configuration's name for the design's. The script now reads the design's top from the report (commit 8ed7f02),
still rejects its bad input (``make flat-compare-rejects``), and the step, rerun on the same build, passed::

   compare: func SS setup PASS flat 74.6 ps, across slice edges 214.1 ps, top alone 146.7 ps
   compare: func SS hold PASS flat 29.8 ps, across slice edges 49.9 ps, top alone 29.9 ps
   compare: func FF hold PASS flat 7.5 ps, across slice edges 18.1 ps, top alone 7.5 ps
   compare: shift SS setup PASS flat 943.6 ps, across slice edges 7034.7 ps, top alone 943.6 ps

Every other step passed on its first run: the one-slice storm's power and drop (the two levels' drop sums at most
1.035% at peak and 1.294% at 1.25 times peak, at the top's cells), the netlist checks on the ECO's final netlist
(scan shift through all 20 chains with their traced length and polarity, unknowns after each reset, the memory test
through the TAP in 28 of 28 runs, and the bad input of each), the targets (SLVT 0.3% of 138,298 cells, the channel,
the slice's utilization, the benches' rates), the drop budget of the even storm (1.035% and 1.293%), and the
floorplan and scan checks of the slice and of the ECO's final layout (longest chain 12 with 1,713 flops).

Not applicable, with sign-off's reasons:

- ``frozen`` (slice only): the slice's configuration freezes nothing. At the top it ran and passed against release
  1.1's routed top: ports, pins, pin order, outline and placement unchanged, 286 cells added, none moved, resized
  or removed, 536 nets rerouted.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no committed view is listed to compare with a rebuilt one; no view is committed.
- ``levels`` (slice only): the slice holds no hardened block. The top's ``levels`` check ran and passed.
- ``faults``: no fault of the project's own is listed.
- ``record`` under ``make signoff``'s ``--record``, which writes ``runs/signoff.csv`` rather than comparing with it.

The pending list holds one row of the project's own (``release_1_1_slice_power_mw``), release 1.1's slice power miss;
no check of either level is open. ``runs/signoff.csv`` holds the ``erciyes_hn_eco1`` rows that ``signoff run
--record`` wrote on this build, committed as written.

Targets of ECO 1
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - target
     - release 1.2
   * - function
     - -
     - patched bench passes on RTL, synthesized and final netlists; ``equiv`` and ``rtl`` pass against the patched
       RTL
     - bench 12 runs pass; gate-level runs 24 of 24 pass; ``equiv`` 6 of 6 and ``rtl`` 6 of 6 pass
   * - start cells moved or removed
     - -
     - 0
     - 0 (``frozen``, placement)
   * - ports, pins, pin order, outline
     - -
     - unchanged
     - 0 changes each (``frozen``)
   * - cells added
     - -
     - at most 600, listed by kind
     - 286 (run record ECO 1)
   * - setup at SS, ``func``, top
     - +145.3 ps
     - at least +100 ps
     - +146.7 ps
   * - hold at FF, top
     - +7.5 ps
     - at least +5 ps
     - +7.5 ps
   * - longest ``clk`` scan chain
     - 1,678
     - at most 1,750; the new flops in a chain; scan shift passes
     - 1,713 (chain 12, with the 35 new flops); scan shift passes through all 20 chains of the final netlists (`make netlist-checks`)
   * - power at the storm, block
     - 154.418 mW
     - at most 154.72 mW
     - 154.469 mW
   * - mutants, top
     - 27 of 30, 16 of 20
     - bars met; a survivor in the new logic gets a better test
     - 27 of 30, 17 of 20; the one mutant drawn in the new logic is caught
   * - ECO stage wall time
     - -
     - recorded, at the pinned thread count
     - 30 s at 8 threads

Every other figure stays release 1.1's or within its bars: the slice's layout and sign-off, the top's outline,
pins and grid, both levels' drop (slice 0.36%, top 1.03% at the even storm), the memory test through the TAP on the
final netlists, flat timing in both modes, coverage (top 99.55% of lines and 98.91% of branches), DRC and LVS. No
timing exception was added (28, as in release 1.1).

Layout
------

.. image:: release11_erciyes_hn.png

.. image:: eco1_region.png

The top's layout looks as release 1.1's at this scale; the second picture is ECO 1's region (run record ECO 1).

Worst paths
-----------

From sign-off's timing reports of the ECO's whole run on the release build, by ``runs/worst_paths.py``.

Top, setup at SS: +146.7 ps. The path runs from ``u_csr.parity_count[1]`` through 18 of the ECO's cells of the
counter's increment into ``u_csr.parity_count[14]``. Release 1.1's worst path, from the credit input ``drsp_crd``
into ``u_d2d_out.credit[7]`` at +145.3 ps, reads +147.4 ps on the ECO's layout. The worst path::

   Startpoint: u_csr.parity_count[1]$_DFFE_PP_
                       0.0402    0.0022    0.3652 ^ u_csr.parity_count[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        7    7.0374    0.0982    0.1372    0.5024 v u_csr.parity_count[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                       0.0395    0.0005    1.3881 v u_csr.parity_count[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                       0.0365    0.0036    1.5604 ^ u_csr.parity_count[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.1467   slack (MET)

Top, hold at FF: +7.5 ps, as in release 1.1. The input ``scan_in[18]`` through its port buffer, a delay cell, to
the SI of ``u_reg_rst_sync.q``, the first flop of the ``reg_clk`` chain::

   Startpoint: scan_in[18] (input port clocked by reg_clk)
        1    0.5184    0.0047    0.0008    0.0204 v scan_in[18] (in)
        1    1.8967    0.0197    0.0260    0.0465 v input3179/Y (HB2xp67_ASAP7_75t_R)
                       0.0197    0.0004    0.0469 v u_reg_rst_sync.q$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                       0.0171    0.0028    0.0251 ^ u_reg_rst_sync.q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0075   slack (MET)

The slice's worst paths are release 1.1's (+74.6 ps setup at SS, +8.6 ps hold at FF; run record Release 1.1).
