Runs
====

Each row is one run that decided something; its record gives the cause, the fix and the report lines. WNS and TNS are
setup at SS in ps (ideal clocks before the clock tree), hold is the worst hold slack over SS and FF.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - Tracker depth from the first slice synthesis
     - slice
     - synthesis at four depths
     -
     -
     -
     -
     -
     - 24,785 cells at depth 26
   * - Trial placement of both levels, first slice run
     - slice
     - placement
     - -8.8
     - -33
     - not run
     - 0
     - not run
     -
   * - Trial placement of both levels
     - slice
     - placement
     - 0 (+76)
     - 0
     - not run
     - 0
     - not run
     - 4,212.6
   * - Trial placement of both levels
     - top
     - placement
     - 0 (+205)
     - 0
     - not run
     - 0
     - not run
     - 5,223.1
   * - Unknown register acknowledge after a core reset that ends first
     - top
     - four-state reset check on the synthesized netlist
     -
     -
     -
     -
     -
     -
   * - Slice clock tree
     - slice
     - clock tree
     - 0 (+38)
     - 0
     - +13.6 (FF)
     -
     -
     -
   * - Slice routing
     - slice
     - global route, then detailed route
     - 0 (+33)
     - 0
     - +12.9 (FF)
     - 0
     - 0 router violations
     -
   * - Slice final layout and sign-off
     - slice
     - whole sign-off, FAIL (equiv, rtl, structure, record)
     - 0 (+46)
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 4,580.9
   * - Whole sign-off of the slice
     - slice
     - whole sign-off, SIGNOFF PASS
     - 0 (+46)
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 4,580.9
   * - Top clock tree
     - top
     - clock tree
     - 0 (+176)
     - 0
     - +9.2 (FF)
     -
     -
     -
   * - Top route and final layout, first layout
     - top
     - routed, partial sign-off FAIL (one M4 short, 39 scan-enable slews)
     -
     -
     -
     - 0
     - 1 short
     -
   * - Top route and final layout
     - top
     - routed, partial sign-off PASS
     - 0 (+108)
     - 0
     - +7.2 (FF)
     - 0
     - 0
     -
   * - Whole sign-off of the top, first run
     - top
     - whole sign-off, stopped after FAIL (lvs, crossings)
     - 0 (+108)
     - 0
     - +7.2 (FF)
     - 0
     - not reached
     -
   * - Whole sign-off of the top
     - top
     - whole sign-off, FAIL (gatesim); drc, mutants unfinished
     - 0 (+108)
     - 0
     - +7.2 (FF)
     - 0
     - not finished
     -
   * - Egress assertion before reset in the top's gate simulation
     - slice RTL
     - resynthesis only, netlist unchanged
     -
     -
     -
     -
     -
     -
   * - Outline at 53%
     - slice
     - routed
     - 0 (+31.7)
     - 0
     - +11.5 (FF)
     - 0
     - 0 router violations
     - 4,548.7
   * - Outline at 53%
     - top
     - routed
     - 0 (+100.8)
     - 0
     - +7.4 (FF)
     - 0
     - 0 router violations
     - 6,432.0
   * - RTL assertions armed after reset
     - slice and top RTL
     - resynthesis, netlists unchanged; top gate simulation 24 of 24
     -
     -
     -
     -
     -
     -
   * - Surviving mutants of the top testbench
     - top and slice RTL
     - mutants, then bench and coverage
     -
     -
     -
     -
     -
     -
   * - Top sign-off on the new outline
     - top
     - whole sign-off, stopped in drc; FAIL electrical (port buffers), gatesim (pending row only)
     - 0 (+100.8)
     - 0
     - +7.4 (FF)
     - 0
     - not finished
     - 6,432.0
   * - Top sign-off on the new outline, port nets kept and ECO of router markers
     - top
     - routed, ECO
     - 0 (+117.6)
     - 0
     - +5.5 (FF)
     - 0
     - 3 router markers, 0 after ECO
     -
   * - Whole sign-off from a clean checkout
     - slice
     - whole sign-off, SIGNOFF PASS
     - 0 (+43.7)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 4,548.7
   * - Whole sign-off from a clean checkout
     - top
     - whole sign-off, SIGNOFF PASS
     - 0 (+123.3)
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 6,403.8
   * - Release 1.0
     - slice
     - release run, SIGNOFF PASS
     - 0 (+43.7)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 4,548.7
   * - Release 1.0
     - top
     - release run, SIGNOFF PASS
     - 0 (+123.3)
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 6,403.8
   * - Hold and buffer diagnosis of release 1.0
     - both
     - scan links of the release layout at FF and SS
     -
     -
     - +12.9 / +5.8 (FF)
     -
     -
     -
   * - Scan chains in the clock tree's order
     - slice
     - final layout, slack and electrical sign-off
     - 0 (+74.6)
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 4,421.4
   * - Scan chains in the clock tree's order
     - top
     - final layout, slack and electrical sign-off
     - 0 (+145.3)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 5,365.1
   * - Release 1.1
     - slice
     - release run, SIGNOFF PASS
     - 0 (+74.6)
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 4,421.4
   * - Release 1.1
     - top
     - release run, SIGNOFF PASS
     - 0 (+145.3)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 5,365.1
   * - Coupling-aware timing estimate
     - slice, top, ECO 1 top
     - final layouts, the router's timer with coupling (estimate)
     - slice -93.3, top +41.8, ECO 1 top -30.6 with coupling
     - slice -23,832.3
     - slice -7.0, top -11.5, ECO 1 top -11.5 (FF)
     -
     -
     -
   * - Counter saturation proof
     - top
     - k-induction of the patched register block
     -
     -
     -
     -
     -
     - 88 of 88 assertions proven
   * - ECO 1
     - top
     - ECO stage and final stage, timing sign-off
     - 0 (+146.7)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 286 cells added
   * - Release 1.2
     - slice, top after ECO 1
     - release runs, SIGNOFF PASS
     - 0 (slice +74.6, top +146.7)
     - 0
     - +8.6, +7.5 (FF)
     - 0
     - 0
     - top 5,400.6
   * - Coupling cures trial
     - slice
     - placement to routing, the router's cures on, alone and with its coupling-aware timer
     - alone -93.3, with the timer +37.3 with coupling
     - alone -23,832.3, with the timer 0
     - alone -11.9 (SS), with the timer +7.9 (FF) with coupling
     - 0
     - 0
     - with the timer 4,462.9 (+573 cells)
   * - ECO 2
     - slice, top after ECO 1
     - rounds of repair under coupling and final stages; estimate on the final layouts
     - slice +6.0, top +13.3 with coupling
     - 0
     - slice +2.3, top +2.3 (FF) with coupling
     - 0
     - 0
     - slice 13 cells added, 141 resized; top 23 added, 7 resized
   * - Release 1.3
     - slice, top after ECO 1, both after ECO 2
     - release runs, SIGNOFF PASS
     - 0 (slice +75.8, top +146.4)
     - 0
     - +10.8, +10.0 (FF)
     - 0
     - 0
     - slice 4,421.3, top 5,401.9
   * - 850 MHz grade
     - slice, top
     - synthesis at 1.176 ns to the final stage with the coupling-aware timer from placement; whole sign-off,
       SIGNOFF PASS
     - 0 (slice +57.5, top +97.4; with coupling +26.8, +57.5)
     - 0
     - +5.5, +6.1 (FF); with coupling +2.1, +2.3
     - 0 (global route ended one track over the capacity cuts on edges with free tracks)
     - 0
     - slice 4,454.0, top 5,546.1
   * - Release 1.4
     - slice, top of the 850 MHz grade
     - clean clone's ``make GRADE=850`` and ``make signoff GRADE=850``, every step passed; release runs, SIGNOFF
       PASS
     - 0 (slice +57.5, top +97.4; with coupling +26.8, +57.5)
     - 0
     - +5.5, +6.1 (FF); with coupling +2.1, +2.3
     - 0 (global route ended one track over the capacity cuts on edges with free tracks)
     - 0
     - slice 4,454.0, top 5,546.1
   * - ECO 3
     - slice, top after ECO 2
     - spare clusters placed into the fill, new nets routed, final stage; slice 384 and top 492 cells added, none
       moved or resized
     - 0 (slice +78.5, top +145.2; with coupling +5.5, +13.3)
     - 0
     - +11.0, +10.0 (FF); with coupling +2.3, +2.3
     - 0
     - 0
     - slice 4,460.9, top 5,452.7
   * - Release 1.5
     - slice, top after ECO 3
     - clean clone's ``make`` and ``make signoff``, every step passed; release runs, SIGNOFF PASS
     - 0 (slice +78.5, top +145.2; with coupling +5.5, +13.3)
     - 0
     - +11.0, +10.0 (FF); with coupling +2.3, +2.3
     - 0
     - 0
     - slice 4,460.9, top 5,452.7
   * - ECO 4
     - slice, top from the patched copy
     - a new layout of both levels with the 850 MHz grade's flow at 1.25 ns, then ECO 3's spares; flow's final
       stage
     - 0 (slice +98.6, top +80.4 in the flow's timer)
     - 0
     - +8.2, +6.9 (FF)
     - 0
     - 0 router violations
     - slice 28,403 cells, top 27,638, the spares counted
   * - Release 1.6
     - slice, top after ECO 4
     - clean clone's ``make`` and the steps of ``make signoff``, every step passed (the top's whole run once ended by
       the machine and run again); release runs, SIGNOFF PASS
     - 0 (slice +108.0, top +89.6; with coupling +41.9, +41.4)
     - 0
     - +9.6, +5.9 (FF); with coupling +5.6, +5.3
     - 0
     - 0
     - slice 4,487.6, top 5,506.7
