Coupling cures trial
====================

The router's cures against coupling have been off at both levels since release 1.1 (tools README). This trial
measures what turning them on would give the slice. It reruns the slice's flow from the release's floorplan through
global placement, the clock tree and routing, in ``build/trial-cures/`` and outside the release build, with the
release's scripts and settings and only the router's setting changed (``make trial-cures``, 4 threads). Each routed
database is then judged by the coupling-aware estimate with the settings of the run record Coupling-aware timing
estimate (``make xtalk``). The trial stops at routing, so it has no ECO or final stage, and it was not signed off.

The cures come in two parts. The part that needs no timing (resets, inputs of hardened blocks and wires over them) can
be turned on alone. The part that goes by timing windows needs the router's coupling-aware timer, so the second run
turns that on as well, with the timer's layout parts (shared ties, port buffers, register grouping) off as the
release has them. The first run with the timer tried to share the scan outputs' tie cells and stopped in the scan
step, which led to that setting.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - cures alone
     - cures with the coupling-aware timer
   * - cells at routing
     - 27,883
     - 27,883
     - 28,456 (+573)
   * - cell area (um2)
     - 4,421.4
     - 4,421.4
     - 4,462.9 (+0.9%)
   * - global route overflow
     - 0
     - 0
     - 0
   * - global route usage
     - 29.60%
     - 29.60%
     - 29.79%
   * - router violations after routing
     - 0
     - 0
     - 0
   * - setup at SS without coupling (ps)
     - +63.9
     - +63.9
     - +77.1
   * - setup at SS with coupling (ps)
     - -93.3 (614 ends)
     - -93.3 (614 ends)
     - +37.3
   * - hold at FF without and with coupling (ps)
     - +8.6 / -7.0
     - +8.6 / -7.0
     - +13.4 / +7.9
   * - hold at SS without and with coupling (ps)
     - +22.8 / -11.9
     - +22.8 / -11.9
     - +33.7 / +14.1
   * - wall time, placement, tree, routing (s)
     - not measured here
     - 21, 39, 58
     - 21, 29, 76

With the cures alone the routed slice is the release's, to the byte (DEF checksum 1f322cc6612b), because the slice
has no hardened block and its resets already meet what that part asks. With the coupling-aware timer the flow meets
setup and hold under coupling at routing, with 37.3 ps of setup and 7.9 ps of hold to spare. The 573 added cells are
282 hold delay cells (``HB1`` to ``HB4``), 121 inverters, 93 buffers and 77 logic gates from repair, and 432 of them
are LVT. The SLVT share of the logic rises from 0.3% to 0.7%. Routing took 18 s more.

What was not run: the trial's ECO and final stages, its views and a sign-off of it, the top with the cures on, and
the cures with the timer's fitted terms on.
