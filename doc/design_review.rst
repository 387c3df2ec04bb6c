Design review
=============

The plan was reviewed against the requirements alone before design work started, and reviewed again later from the
plan and the requirements. Each finding below gives the failing case, its severity, the change to the plan (or the
reason for none), and the test or run that covers it. Slice testbench runs are named ``slice:RUN`` and top testbench
runs ``top:RUN`` after their ``+test=`` plusarg. Where a cover is a layout or sign-off run that comes after the trial
placement, the table says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - DR-01
     - Every tracker entry of a slice waits for an ``ACK``, its ``ACQ`` queue is full and the next ``mreq`` message is
       an ``ACQ`` for it; the ``ACK``\ s behind it never arrive. The same holds in the die-to-die buffer and when 65
       requesters chain on one line.
     - critical
     - Resources are checked in C3 and a request without them gets ``RETRY``; the slice takes an ``ACK`` every cycle;
       the router queues ``ACK``\ s apart from ``ACQ``\ s; ``req_ready`` does not depend on occupancy.
     - ``slice:exhaust``, ``top:random``, message-level model
   * - DR-02
     - A chain f1, f2, f3 gets the ``ACK`` for f2 first; after f1 retires, f2 is selected again with a stale copy. An
       ``ACQ`` that appends f2 in the cycle f1 retires orphans f2.
     - critical
     - Valid bits on the copies, direct copy writes from C3, and a refill that takes the data written in the same cycle.
     - ``slice:ooo``, pipeline model
   * - DR-03
     - A request matches entry E in C1, E is freed and reused for another line before the request's tail update in C3.
       A request one cycle behind a retried one is forwarded to a requester that never becomes owner.
     - high
     - An entry is not freed while a request in C1 to C3 matches its line; a chained request takes the outcome of the
       one ahead, a retry included.
     - ``slice:c1c3``, pipeline model
   * - DR-04
     - With 31 entries busy, five ``ACQ``\ s to distinct lines arrive back to back and a registered ready shows full
       too late; the fourth reaches C3 with no entry.
     - high
     - The C3 resource check with ``RETRY``, counting two entries and two IDs for an eviction.
     - ``slice:exhaust``
   * - DR-05
     - Two requests to one set on consecutive cycles pick the same victim or write back a stale row, losing an owner
       record; a request to a victim line just behind its eviction snoops an owner that is writing back.
     - high
     - Entries record set and way, pending writes override the row, held ways are not victims, the victim keeps an
       entry until its ``SNP_INV`` is acknowledged, and each owner write merges every pending update to its set.
     - ``slice:sameset``
   * - DR-06
     - After power-up the owner banks hold random rows, and the kit's model ORs each write into the row.
     - high
     - A 256-cycle zero sweep after reset and after each memory test, with the ports closed, and the project's own
       macro models.
     - ``slice:reset``, ``top:resets``; sign-off's gate-level runs from random starts passed on the routed slice
   * - DR-07
     - The TAP with synchronous resets keeps its power-up state when ``jtag_trst_n`` pulses with the clock parked; a
       level start runs the memory test over live traffic.
     - high
     - Asynchronous-reset TAP flops behind a reset synchronizer, a start pulse that crosses into ``clk``, request
       ports closed during a test.
     - ``top:resets`` (``jtag_trst_n`` with ``jtag_tck`` stopped), ``top:mbist``; ``make xprop`` (no control output
       unknown after each reset, RTL and netlists)
   * - DR-08
     - A hot line at one ``ACQ`` a cycle retires every second cycle and exhausts the forward IDs.
     - high
     - Two successor copies refilled by one table read a cycle (and see case R2-3 below).
     - ``slice:hotline``
   * - DR-09
     - Both levels locked at 2.4% would let their drops add to 4.6%.
     - high
     - The top gets 1.8% and the slice 0.6% of supply, together 2.4% at peak power.
     - sign-off ``ir`` at both levels (slice 0.36% against 0.6%) and ``make ir-budget``, which adds the top's drop
       at the slice pins to the slice's own
   * - DR-10
     - With ``ACK``\ s after 24 cycles an entry lives 33 to 35 cycles, so 32 entries carry at most 0.97 requests a
       cycle.
     - medium
     - The storm run returns ``ACK``\ s after 16 cycles and the specification states an entry's lifetime.
     - ``slice:storm`` prints the rate and the peak occupancy
   * - DR-11
     - Four 42 um banks do not fit along a 95 um edge, the slice came near 68% utilization and the channel to 18 um.
     - medium
     - Slices of about 104 um, banks in facing pairs, a top of about 266 by 222 um, and the spine as the top's region.
     - floorplan check in CI
   * - DR-12
     - One output port with a single ready lets a ``drsp`` message without credit stop the slice's mesh traffic.
     - medium
     - One egress queue per channel in the slice, and one ready per channel from the merge.
     - ``slice:credit``, ``top:drsp_hold``
   * - DR-13
     - Credit counters reset to register values that also reset; remap or memory agent writes during traffic redirect
       stored IDs.
     - medium
     - Senders start at zero and receivers grant their depth; configuration writes only while ``PORT_EN`` is clear.
     - ``top:cfg``, ``top:resets``
   * - DR-14
     - Done and fail cross to ``jtag_tck`` as separate bits, so a failure in the last compare can read as a pass.
     - medium
     - Fail is final before done rises, and the TAP samples it after the synchronized done.
     - ``top:mbist`` with an injected fault in the last word of a macro model; ``make mbist-netlist`` repeats it on
       the netlists with a fault in each macro type
   * - DR-15
     - A set held by two hot lines never frees, so a request for a third line of that set is retried without bound.
     - medium
     - None: the interface states that there is no bound, and the top testbench reports the worst retry count.
     - ``top:retry``
   * - DR-16
     - The locked cell count reads as twice the plan.
     - not changed
     - The lock is a ceiling at twice each level's estimate; the size is met through ``TRK_DEPTH`` and reported from
       every synthesis.
     - every synthesis run record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - R2-1
     - An ``ACQ`` for line V follows, one cycle behind, an ``ACQ`` that evicts V. V reads the old row in C2 and is
       forwarded to the owner who is writing V back, and both owner writes target the same way. Two cycles behind, C1
       did not compare the victim line at all.
     - high
     - The victim line is registered into C3 and compared with the requests in C1 and C2; a match is retried.
     - ``slice:sameset`` at both spacings, pipeline model
   * - R2-2
     - ``rst_n`` alone in mid-traffic: the other die still holds ``dreq`` credits and sends into a block in reset, then
       receives 128 more; ``drsp``, ``msnp`` and ``mrsp`` restart at zero credits and the receivers, not reset, never
       grant again.
     - high
     - A link-up signal each way on every credit link; a sender clears its credits while the link is down and the
       receiver grants its free space when it comes up; ``dreq_up`` drops during a memory test.
     - ``top:resets``
   * - R2-3
     - One line at one ``ACQ`` a cycle: each pointer of the chain takes a cycle to read and another to reach the read
       address, so the line retires every second cycle and half the requests are retried.
     - high
     - The chain table's read data addresses the next refill in the same cycle.
     - ``slice:hotline``, pipeline model
   * - R2-4
     - A mesh stop that returns a snoop credit only after the agent's ``ACK`` deadlocks with a slice whose snoop queue is
       full, since the ``ACK`` waits behind an ``ACQ`` on ``mreq``.
     - high
     - The interface requires receivers to drain and return credits without waiting for anything this block is to
       accept.
     - interface rule; ``top:random`` receivers obey and check it
   * - R2-5
     - An owner that wrote a line back and dropped it receives a ``SNP_FWD`` for which no reply is defined.
     - medium
     - The interface requires a recorded owner to complete the write-back, read the line from memory and forward it,
       also to itself.
     - message-level model with silent replacement
   * - R2-6
     - The top storm gives each slice a quarter of its peak request rate, so the slice's drop is judged at a quarter of
       its worst activity.
     - medium
     - The slice's drop is judged with the slice storm's activity. The top's drop is signed off with the even storm
       and judged again with the storm on one slice, and the levels' drops are added for each.
     - ``slice:storm`` as the slice's power workload; ``top:storm`` in the top's whole run and ``top:onestorm`` in
       ``make signoff``'s second power and drop run, each through ``make ir-budget``; the estimate
       ``make ir-onestorm-erciyes_hn`` with each slice in turn at its peak (grid plan, Results)

Scan plan review
----------------

The scan plan of release 1.1 (specification, section Test) changes the chains through the slices: each of chains 0
to 15 passes a segment of the top's ``clk`` flops after its slice, and every chain follows the clock tree's order. It
was reviewed from the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - S-1
     - The top's RTL wires slice s's ``scan_out[j]`` to ``scan_out[4s+j]``. Once the segment drives the port, the
       port has two drivers if that connection stays, and the netlist's ``scan_out[0]`` is a top flop where the RTL
       has the slice pin.
     - medium
     - The stitch takes the port off the slice pin's net (renamed ``scan_exit_INDEX``) before the segment's last
       flop drives it, so each port has one driver. The RTL stays as frozen. Sign-off's functional comparison holds
       ``scan_en`` low and leaves the scan ports out, as for every stitched chain.
     - floorplan and scan check (``scan_chains``, ``slice_chains``); the top's equivalence check in the whole
       sign-off; ``make scan-sim-erciyes_hn``
   * - S-2
     - One capture pulse on ``clk`` and ``reg_clk`` from the same tester edge: a ``reg_clk`` flop launches into the
       first stage of a synchronizer to ``clk``. That path has no timing check, so what the first stage captures
       depends on untimed skew, and the tester can't predict it. The same holds for the crossings into chain 18 and
       from the TAP.
     - medium
     - The integration notes give the capture procedure: one clock is pulsed in a capture cycle and the others are
       held low, and the first stages of synchronizers are masked when the chains are unloaded.
     - integration notes, section Test; no capture pattern is generated or simulated in this project
   * - S-3
     - During shift the scanned state drives the memories' enables and addresses, so the owner banks read rows that
       nothing wrote, and the flops behind the way compare capture the array's power-up contents. The TAP is not
       scanned, and the memory test's controls into ``clk`` logic hold whatever state the TAP is in.
     - medium
     - No change in this release, whose function stays as frozen. The integration notes list the flops whose
       capture cone holds a memory's read data or a TAP-driven control as masked at unload. Their logic is
       covered by the memory test and the functional testbenches, not by scan capture.
     - integration notes, Known limits; no capture pattern is generated or simulated in this project
   * - S-4
     - Segments sized for today's slice: a slice of 5,600 scan flops with segments kept at 295 gives chains of
       1,695 and 1,678, and above 5,874 flops a slice the longest chain passes 1,750.
     - low
     - None needed: the top's stitch sizes the segments from the chain lengths that the slice's clock stage
       writes, and the floorplan check adds the slice's chains, traced in its DEF, to the top's segments and fails
       a chain over 1,750 flops.
     - floorplan and scan check (``scan_length``), seen to fail on release 1.0's layout (3,252 flops)
