Top sign-off on the new outline
===============================

The top was laid out on the 271.296 x 226.8 um outline at commit f61277a (run record Outline at 53%), and its whole
sign-off was started with the slice's passing run beside it (``signoff run signoff/erciyes_hn.toml -j 4``, RTL
without the armed assertions). It was stopped after 100 minutes, in drc, to start the clean run from one commit;
drc, mutants, levels, goals and record had not finished. Every other check had:

::

   PASS  slack        48 of 48 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  crossings    9 of 9 items passed
   PASS  clocks       22 of 22 items passed
   PASS  bench        17 of 17 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: dreq_valid, drsp_peer_up
   FAIL  gatesim      24 of 25 items passed
           fail pending/*: nothing fails under the pending row erciyes_hn:gatesim: remove the row

Gate simulation passed all 24 runs; its only failure was the pending row, which is gone since the assertions were
armed after reset (run record RTL assertions armed after reset). The drop under the even storm was 1.04% on VDD and
1.00% on VSS, against 1.8%.

Port buffers
------------

Placement buffers every port, but timing repair at global route rebuilt the logic behind ``dreq_valid`` and
``drsp_peer_up`` (cells named ``remap*``) and wired the ports straight to an ``AND3``. The nets between ports and
their port buffers are now marked dont-touch once the buffers are placed, at both levels, clock ports aside. The
layout of b1dd5c6 keeps every port buffer.

That first version marked the supply ports' nets as well. Every cell added after placement (clock and hold buffers,
decap and fill) was then left off VDD and VSS by the later stages' global connection, and the slice's whole run at
b1dd5c6 failed its grid check at once (``fail pins: 63234 supply pins are on no net of their kind``, the first fill
cells listed). The run was stopped; the marking now takes signal nets only (commit 993ea19), and the routed DEF's
supply nets again join every instance (``( * VDD )``).

Router markers
--------------

That layout's detailed route left three markers at the pin edge of the west die-to-die input buffer
(``u_d2d_in.u_rf_hi``, M4, one net), and the route stage's retry of the marked net gave them again. The ECO stage
now reads the route stage's markers and unroutes every signal net with a pin within 3 um of one (119 nets), then
routes them again; the markers were gone. It saves its database before extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - f61277a
     - b1dd5c6
   * - setup at SS, router's extraction
     - +100.8 ps
     - +117.6 ps
   * - hold at FF, router's extraction
     - +7.4 ps
     - +5.5 ps
   * - router markers after route, after ECO
     - 0, 0
     - 3, 0
   * - cells of the top
     - 38,923
     - 38,648
   * - ports without a buffer (sign-off)
     - 2
     - not yet signed off

The whole runs of both levels on one commit are in the record Whole sign-off from a clean checkout.
