ECO 4
=====

ECO 4 mends four faults of function that release 1.5 shows at its ports (specification, section ECO 4) and lays the
mended RTL out afresh at both levels. The figures of the layout stages below come from the working build, whose final
DEF files equal those of a clean clone's build at a5abbb3 (slice ``e5789b755826adca``, top ``d817f551f43526aa``,
SHA-256, first 16 digits). On that clean build ``make signoff`` gave SIGNOFF PASS at ``hn_slice_eco4`` (29 passed:
setup +108.0 ps, hold +33.8 ps at SS and +9.6 ps at FF, 31.794 mW, drop 0.365%, mutants 93.3% and 100%, both
coverages 100%), and at ``erciyes_hn_eco4`` (29 passed: setup +89.6 ps, hold +5.9 ps at FF, 154.907 mW, drop
1.034%; run record Release 1.6).

Faults and mends
----------------

Each mend is a patch in ``eco/eco4/rtl``, applied after ECO 1's patches to the copies under ``build/eco4/src``.

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend (patch)
   * - requests for one line retried for as long as they come at most three cycles apart
     - a request for the same line as one ahead skipped its own lookup and took that request's retry
       (``s1_same3``, ``s2_same2``, ``s3_same1`` with ``last_retry``); the set compare counted a retried request's way as
       held and its victim as under eviction
     - every request makes its own lookup; a request ahead counts only once served, through ``go`` while it is in C3
       and ``last_retry`` once it has left (``hn_slice.sv.patch``)
   * - a slice that stops after an owner write has waited 16 cycles
     - ``wait_count`` stayed at 16 after the engine went idle, and ``write_stall`` held ``req_ready`` low
     - the count clears while the engine is idle, and only an engine that holds a write stalls the port
       (``hn_own.sv.patch``)
   * - ``drsp`` sending in P + 2 after ``drsp_peer_up`` falls in P
     - the egress buffer was read whenever it held a message and a credit, whatever the link state
     - the read also needs the link up (``hn_d2d_out.sv.patch``); ``msnp`` and ``mrsp`` take their credit check from a
       flop and were not affected
   * - a register write repeated by a core reset just after it
     - the core half of the register bridge restarted in ``IDLE`` and captured the finished access's request level
       again
     - the acknowledge level is cleared only by the register port's reset, and the core half captures only while it
       is low (``hn_csr.sv.patch``, on ECO 1's file)

Tests
-----

Each fault has a scenario of the slice or top testbench that fails without its mend and passes with it. The
sign-off's bench allows twelve runs a bench, so the testbenches now take a list (``+test=a,b,c``): the scenarios run
one after another, each after a reset of the block and of the reference model, and the run passes only if every
scenario does. Each scenario run in a list gave the same figures and cycle counts as alone.

.. list-table::
   :header-rows: 1

   * - fault
     - scenario (run)
     - without the mend
     - with the mend
   * - 1, first input
     - ``evictwait`` (slice, ``c1c3,evictwait,hotretry``): X evicted with its ``ACK`` held 300 cycles, 10 local and
       10 remote agents retrying X the cycle after each ``RETRY``; X must be served within 100 cycles of the ``ACK``
     - ``BENCH FAIL cycle 739: line 100000425 not served 100 cycles after the ACK of its SNP_INV``
     - served 8 cycles after the ``ACK``
   * - 1, second input
     - ``hotretry`` (slice, same run): 3,000 new ``ACQ``\ s for one line, one a cycle from both ports, ``ACK``\ s 16
       cycles after each forward, retries the next cycle
     - ``RETRY at cycle 1309, but nothing allows it (ids 34..63 in use, entries 1..1)`` (run alone)
     - pass, 89 ``RETRY``\ s with a cause
   * - 2, first input
     - ``bankfull`` (slice, ``sameset,setcrowd,bankfull``): every set of bank 2 holding two lines, new lines of that
       bank at 0.25 ``ACQ`` a cycle on each port
     - passes: the bench never brought the slice to a stop with this input
     - pass
   * - 2, second input
     - ``setcrowd`` (slice, same run): 20 agents, one line each in one set, retrying at once, then four rounds with
       one way held by an ``ACK`` kept 200 cycles
     - ``BENCH FAIL cycle 2605: req_ready low for 101 cycles with no forward outstanding``
     - pass
   * - 2, third input
     - ``mbist_acq`` (top, ``mbist,mbist_acq``): an ``ACQ`` for slice 2 taken 4, 3, 2, 1 and 0 cycles before the links
       fall for a memory test, then one held at the closed port and one after
     - ``the ACQ taken in the first cycle in which mreq opened after memory test 1 was never answered``
     - pass
   * - 3
     - ``peer_drop`` (top, ``drsp_hold,peer_drop``): 40 answers pile up, then the receiver grants again and drops
       ``drsp_peer_up`` (then ``mrsp``'s and ``msnp``'s) for 2, 3 and 4 cycles while messages stream
     - ``drsp_valid in cycle P + 2 after drsp_peer_up fell in cycle P, before a credit of the new link``
     - pass; ``msnp`` and ``mrsp`` keep the rule on both
   * - 4
     - ``reset_write`` (top, ``resets,reset_write``): ``MEM_AGENT`` = 5 written, the words of an unrequested ``CTRL``
       write driven after ``reg_ack``, ``rst_n`` falling 0 to 27 cycles later for 2 to 4 cycles; a pending write must
       still complete after a reset
     - ``CTRL reads 1 after a core reset of 2 cycles 0 cycles after the MEM_AGENT write``
     - pass

Sign-off's ``faults`` check repeats the two slice cases on every whole run: the fault entries of ``hn_slice_eco4``
leave the hazard mend and the owner-write mend out of the copies in turn (``tests/faults``), and the runs
``c1c3,evictwait,hotretry`` and ``sameset,setcrowd,bankfull`` must then fail; in the working build's whole run they
failed in ``evictwait`` and ``setcrowd`` with the messages above. The top has no such entries: its bench takes about
26 minutes to build in Verilator, so each entry would add that to every whole run of the top. Its three scenarios
were instead run with the mended RTL and one file taken from release 1.5 (``hn_d2d_out.sv``, ``hn_csr.sv`` or
``hn_own.sv``), in their combined runs, in the simulator and in Verilator: each combined run failed in its new
scenario with the message above, the first scenario passing. The hotretry message is from the simulator's run of
the scenario alone on release 1.5's RTL.

The reference models changed with the rule. The slice model no longer requires or tolerates a ``RETRY`` because a
request ahead for the line or set was retried, and it allows an entry's owner write up to 24 cycles for each write
ahead of it in its bank (with one bank flooded by reads every queued write waits out its 16 cycles). The top model
clears itself six cycles after a short ``rst_n`` pulse, accepts a message sent in the cycle of a peer's fall or the
next, as the interface allows, and keeps ``ACQ``\ s taken just before a memory test open.

One bank
--------

The slice's ``onebank`` scenario offers new lines at 0.5 ``ACQ`` a cycle, first over four banks and then all in one
bank, with each ``ACK`` 16 cycles after its forward and each ``RETRY`` answered 1 to 20 cycles later:

.. list-table::
   :header-rows: 1

   * - seed (simulator)
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - four banks, forwards per 1,000 cycles, mended
     - 499
     - 486
     - 505
     - 489
     - 509
     - 502
   * - one bank, release 1.5's RTL
     - 94
     - 102
     - 95
     - 99
     - 99
     - 96
   * - one bank, mended
     - 62
     - 102
     - 94
     - 67
     - 99
     - 96

Sign-off's run of the scenario (Verilator, its own random stream) gives 494 and 100. The owner-write mend lowers
the rate on seeds 1 and 4: the stale stall of release 1.5 held the port closed after a write, which let a second
waiting write through before reads refilled the pipeline. The mended slice keeps the rule of the specification
(reads first, a waiting write after 16 cycles).

Layout
------

The mends change the control of every stage of the slice's pipeline, so release 1.6 is a new layout from the
patched copy rather than an ECO on release 1.5's databases. Both levels use the 850 MHz grade's flow at 1.25 ns:
release 1.3's outline, macro places, grid, pins and pin order, and the coupling-aware timer from placement to the
ECO stage. Hold repair aims at 5 ps over the SDC's uncertainty under coupling. At the grade's 0 ps the first layout
of the mended slice left 3.9 ps at FF without coupling, under the goal of 5 ps. The spare cells of ECO 3 then went
into each final layout with the same stage and plan.

.. list-table:: Final stage of each level (``build/LEVEL_eco4/final/reports/summary.txt``, then the spares)
   :header-rows: 1

   * - figure
     - slice
     - top
   * - synthesized cells
     - 24,454
     -
   * - placed cells before the spares, with the spares
     - 28,019, 28,403
     - 27,146, 27,638
   * - setup at SS, hold at FF (flow's timer, without coupling)
     - +98.6 ps, +8.2 ps
     - +80.4 ps, +6.9 ps
   * - router violations
     - 0
     - 0
   * - spare clusters (unit, lattice, reach), cells, share
     - 32 (3, 22, 7), 384, 1.37%
     - 41 (3, 35, 3), 492, 1.81%
   * - worst reach of any kind
     - 19.36 um
     - 19.74 um

The pictures ``runs/release16_hn_slice.png`` and ``runs/release16_erciyes_hn.png`` show both final layouts with
their spares, and ``runs/eco4_slice_spares.png`` and ``runs/eco4_top_spares.png`` frame every spare cluster (working
build; ``make eco4-pictures``).

The top's worst setup path runs from ``drsp_peer_up`` into the read enable of the egress buffer's register file,
which the link mend put there (+89.6 ps in sign-off). Both levels' abstracts equal the 850 MHz grade's
(``make check-grade-abstracts``).

Not done
--------

- The first input of fault 2 was not reproduced by the bench: ``bankfull`` passes on release 1.5's RTL too. The
  owner-write mend is tested by ``setcrowd``'s rounds with one way held and by ``mbist_acq``.
- A scenario that ends the simulation early (watchdog, abandon, too many errors) ends the rest of its list, so on
  the hazard fault ``hotretry`` is not reached after ``evictwait`` fails.
- ``peer_drop``'s receiver passes on messages sent in P and P + 1, which a real receiver would lose.
- ``mbist_acq`` stops the slice of release 1.5 only at the offset of 4 cycles; one more cycle between ``mreq`` and the
  slice would let release 1.5's RTL pass it.
- ``reset_write`` turns the reset length with the offset and does not cover every pair.
- No ECO on release 1.5's databases was tried; the metal-only method of ECO 3 is still untried.
