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
   * - T-1
     - The top's RTL wires slice s's ``scan_out[j]`` to ``scan_out[4s+j]``. Once the segment drives the port, the
       port has two drivers if that connection stays, and the netlist's ``scan_out[0]`` is a top flop where the RTL
       has the slice pin.
     - medium
     - The stitch takes the port off the slice pin's net (renamed ``scan_exit_INDEX``) before the segment's last
       flop drives it, so each port has one driver. The RTL stays as frozen. Sign-off's functional comparison holds
       ``scan_en`` low and leaves the scan ports out, as for every stitched chain.
     - floorplan and scan check (``scan_chains``, ``slice_chains``); the top's equivalence check in the whole
       sign-off; ``make scan-sim-erciyes_hn``
   * - T-2
     - One capture pulse on ``clk`` and ``reg_clk`` from the same tester edge: a ``reg_clk`` flop launches into the
       first stage of a synchronizer to ``clk``. That path has no timing check, so what the first stage captures
       depends on untimed skew, and the tester can't predict it. The same holds for the crossings into chain 18 and
       from the TAP.
     - medium
     - The integration notes give the capture procedure: one clock is pulsed in a capture cycle and the others are
       held low, and the first stages of synchronizers are masked when the chains are unloaded.
     - integration notes, section Test; no capture pattern is generated or simulated in this project
   * - T-3
     - During shift the scanned state drives the memories' enables and addresses, so the owner banks read rows that
       nothing wrote, and the flops behind the way compare capture the array's power-up contents. The TAP is not
       scanned, and the memory test's controls into ``clk`` logic hold whatever state the TAP is in.
     - medium
     - No change in this release, whose function stays as frozen. The integration notes list the flops whose
       capture cone holds a memory's read data or a TAP-driven control as masked at unload. Their logic is
       covered by the memory test and the functional testbenches, not by scan capture.
     - integration notes, Known limits; no capture pattern is generated or simulated in this project
   * - T-4
     - Segments sized for today's slice: a slice of 5,600 scan flops with segments kept at 295 gives chains of
       1,695 and 1,678, and above 5,874 flops a slice the longest chain passes 1,750.
     - low
     - None needed: the top's stitch sizes the segments from the chain lengths that the slice's clock stage
       writes, and the floorplan check adds the slice's chains, traced in its DEF, to the top's segments and fails
       a chain over 1,750 flops.
     - floorplan and scan check (``scan_length``), seen to fail on release 1.0's layout (3,252 flops)

ECO 1 plan review
-----------------

The plan of ECO 1 (specification, section ECO 1, with the interface document's sections Register port and Resets)
was reviewed from the requirements, the specification and the interface alone. Its cases were worked through the
register block's patch and through the ECO stage's layout of release 1.1's top. The figures come from the ECO stage's
reports, a trace of the scan chains in its final netlist, static timing and a vectorless power estimate of both routed
tops, and sign-off's design check. No whole sign-off of the ECO was run. Cases that held are not listed: a parity
event in the cycle of a clear (the clear wins, as the interface states), ``rst_n`` at 0xFFFF or 0xFFFF_FFFE
(the count and both lookahead flops clear together), ``reg_rst_n`` during a read of ``PARITY_COUNT`` (the access is
abandoned and the count is kept), the chains' ends and the synchronizers' first stages, hold on the new links, the
frozen check, which leaves fill out, and the crossings and timing exceptions, none of which changes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - E-1
     - The plan's patches hold no change to the testbench or the reference model. The release bench compares ``ID``
       with 0x484E0001 in ``top:cfg`` and ``top:resets``, so the ECO's bench fails on the patched RTL. No run
       corrupts a ``dreq`` request, so the increment, the clear and ``PARITY_ERR`` are never exercised, and 0x0040
       is only read as zero after reset. The block computes the parity itself on entry, so only a fault in the
       ingress buffer's memory model can cause the event. The model's only fault (``+fault_fakeregfile_128x64``)
       flips bit 0 of address 127 in all four buffer macros and corrupts ``drsp`` as well.
     - high
     - Done. The bench and the reference model are patched (``eco/tb``) for ``ID`` version 2 and ``PARITY_COUNT``,
       and the buffer model's copy (``eco/models``) inverts bit 0 of a word whose top byte is marked, which only
       the bench's marked requests carry. The ``cfg`` run, given that fault, follows its register checks with a
       core reset and the counter's sequence, so the bench keeps its twelve runs.
     - ``signoff run --only lock,design,bench`` on the ECO's configuration: 12 runs pass, among them ``cfg``
       with a marked request meeting a clear in the execute cycle; the ECO's whole sign-off (bench, gate-level
       runs, coverage, mutants)
   * - E-2
     - No run can reach the carry and saturation lookahead. The high half first counts at the 65,536th event and
       saturation needs 4,294,967,295 events, each a ``dreq`` request through the buffer, which is about 4.3
       billion cycles (5.4 s of ``clk``) against a bench whose runs must together stay under 40 s.
       ``parity_low_full``, ``parity_saturated`` and their 0xFFFE compares are never exercised, the branch that
       counts the high half stays uncovered, and mutants there survive.
     - medium
     - A k-induction proof of the patched register block (``make eco1-proof``) holds every counter at every
       ``clk`` edge: a clear or core reset gives 0 whatever the event, an event adds one below 2^32 - 1, the
       retry, drop and parity counters stay at 2^32 - 1 and the forward counters wrap, and each lookahead flop
       tracks its compare. It starts from any state whose lookahead agrees with the count, so the power-up state
       before the first core reset is not covered.
     - run record Counter saturation proof: 88 of 88 assertions proven and 52 of 52 covers reached;
       ``make eco1-proof-rejects`` fails the proof on a copy without the parity counter's saturation check
   * - E-3
     - CI checks the ECO with ``lock,design,bench`` only, while mutants and coverage run on release 1.1's top, whose
       RTL and bench are frozen. The new logic's mutants and coverage are therefore judged only in the whole
       sign-off (4,281 s for mutants on release 1.1's top). There the top caught 27 of 30 mutants against a bar of
       26 and 16 of 20 in control logic against 14, and the lookahead of E-2 adds control logic that no run reaches.
     - medium
     - Kept. CI runs the ECO's lock, design and bench beside release 1.1's function checks, within its time; the
       ECO's mutants and coverage run in its whole sign-off, which ``make signoff`` runs, and the mutants drawn
       there are read for survivors in the new logic.
     - the ECO's whole sign-off (mutants, coverage), run record ECO 1
   * - E-4
     - The new flops lengthen chain 12 (``u_slice3`` chain 0, then the top) from 1,678 flops and 1,680 inversions
       to 1,713 flops and 1,719 inversions, as traced in the ECO's final netlist. The specification (Test) and the
       interface (Scan) still state that the nineteen ``clk`` chains hold the same number of flops to within one,
       and the integration notes still give 1,678 flops for every chain through a slice and a load of 1,678 shift
       cycles. A tester program written from them shifts chain 12 35 cycles short and expects the opposite
       polarity at ``scan_out[12]``.
     - medium
     - Done. The ECO section gives chain 12's length, and the specification (Test) and the interface (Scan)
       keep release 1.1's balance and state release 1.2's chain 12 at 1,713 flops, under the bound of 1,750. The
       integration notes' chain table and load time (1,713 cycles, 17.1 us) come from the trace of the ECO's
       final netlist.
     - ``make scan-sim-erciyes_hn`` on the ECO's final netlist: all 20 chains shift with their traced length and
       polarity, chain 12 with 1,713 flops and 1,715 inversions
   * - E-5
     - Synthesis of the patched RTL rebuilds the read multiplexer, so the stage finds few of its gates to reuse and
       copies the 32 changed ``rdata_c`` cones whole. It adds 446 patch cells and 58 repair buffers (504 against
       the target of 600, where the plan expects 200 to 300). The 229 gates of the release that lose their last
       load are nearly its whole read multiplexer (128 ``OA332x1``, 32 ``INVx1``, 31 ``AND4x1`` and ``AND5x1``),
       and their 1,308 input pins stay connected. These cells serve no function, which the requirements rule out.
       The copies also load the release's nets. The ``INVx1`` ``rebuffer4583`` on ``port_en``'s path gains a fifth
       load and 8.4 fF, its delay rises from 111 to 156 ps, and the path from ``u_csr.port_en`` to
       ``u_d2d_in.rd_ptr[1]`` falls from +340.9 to +258.9 ps at SS (14 ps of it from E-6).
     - medium
     - Done in the patch's generator, by query rather than by hand. Where a changed endpoint's new function equals
       the release's under the select of a new register, with at most one correction term, it gets one AO22 ahead
       of the release's cone, proved by the SMT solver. 30 of the 32 read data bits are patched so. Bits 0 and 1,
       whose ``ID`` constant changes inside the release's priority order, find no single correction term and take
       their cones from synthesis, so 18 of the release's gates lose their last load. They stay in place, as no
       cell of the release may be removed, and are listed in the patch report.
     - the ECO stage's patch report (277 patch cells, 18 gates left without a load) and sign-off's frozen, equiv
       and rtl checks on the ECO (286 cells added, 0 moved or removed)
   * - E-6
     - The clock rule puts 29 of the 35 new flops on one leaf, ``clkbuf_leaf_67_clk``, which grows from 39 to 68
       sinks, where the largest leaf of release 1.1 holds 45. At SS the clock slew at its sinks rises from 33 to
       58 ps and their clock arrives 14 to 18 ps later (8 ps at FF). Before repair the read-out path from
       ``sel_parity_count``, an x1 flop on that leaf with 34 loads and a 435 ps output slew, missed setup at
       ``rdata_c[22]`` by 41.4 ps at SS, and 52 buffers of the stage's repair brought it to +259.6 ps. The plan
       argues from the other counters' increment paths and budgets no read-out path. As written, the rule also
       admits the register block's leaves behind ``u_read_gate`` and ``u_capture_gate``, which pulse only during
       an access.
     - low
     - Done. Each new flop joins the leaf of the nearest ungated ``clk`` flop whose buffer drives fewer than the
       release's largest leaf (45 sinks). The read-out path is budgeted in the plan: the decode flop drives the 30
       AO22s directly and through one inverter. A release net read over 20 um from its driver feeds the new loads
       through a buffer beside the driver.
     - sign-off's clocks and slack checks on the ECO (setup +146.7 ps at SS, hold +7.5 ps at FF), run record
       ECO 1
   * - E-7
     - The power target of 154.72 mW allows 0.30 mW over release 1.1's 154.418 mW, lies above release 1.0's
       154.517 mW and is not derived. A vectorless estimate of both routed tops at the typical corner without data
       activity puts the ECO at +0.045 mW (0.030 mW in the new flops' clock pins, 0.014 mW in the clock nets and
       0.0005 mW of leakage), and the storm sends no request that fails its parity check. An error six times the
       expected rise would pass.
     - low
     - Kept. The target is ECO 1's own, and the run record gives the measured rise against it.
     - sign-off's power at the storm on the ECO's layout (goal ``power_mw``), run record ECO 1
   * - E-8
     - The plan names no document beyond the specification and the interface. The README still says that both
       levels are signed off and gives release 1.1's figures, while ``make handoff`` ships the ECO's top, which has
       not passed a whole sign-off. No run record or row of the runs table covers the ECO stage, whose patched
       layout missed setup by 41.4 ps before repair.
     - low
     - Done. Run record ECO 1 with its figures before and after repair, a row in the runs table, and the README's
       status of release 1.2 with ECO 1's targets.
     - the ECO's whole sign-off with ``--record``, and run record ECO 1

ECO 2 plan review
-----------------

The plan of ECO 2 (specification, section ECO 2) was reviewed from the requirements and the plan alone, before the
ECO stages were written. Its cases were then worked through the ECO stages' rounds on both levels and the
coupling-aware estimate of each final layout. The figures come from run record ECO 2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - X-1
     - The coupled figures are read in the repair session. Incremental routing then changes the wires, and so the
       neighbours, of nets that no repair touched, and nothing measures coupling again on the saved database or in
       ``make signoff``.
     - high
     - Done. It happened: the first round at the slice reached the margin before routing, and after routing
       ``sts_ready``, whose nets the incremental global route had taken up, missed by 76.6 ps. The stage now runs
       in rounds, each judging the saved and extracted database of the round before, until one finds no miss
       (three at most). ``make signoff`` runs the estimate on both final layouts in both modes with a miss failing
       the step (``make xtalk-eco2``), which fails on release 1.1's slice (``make xtalk-rejects``).
     - ``make xtalk-eco2``; the rounds' figures in run record ECO 2
   * - X-2
     - A path through a slice pin is timed in two halves, the top's with the slice's Liberty written without
       coupling and the slice's with its port budgets. Coupling between top wires and slice wires at the slice's
       edge, or of top M7 over slice M6, is in neither estimate.
     - high
     - Kept as a limit. The router's coupling terms need the wires of both levels in one database, and flat timing
       runs in the static timer from netlists and SPEF, which carries no timing windows. The integration notes
       list it. The slice's port budgets and the top's margins are unchanged from release 1.2.
     - not run; integration notes, Known limits
   * - X-3
     - In-place sizing of the launch registers' first gates may not recover 93.3 ps on 614 ends, and the slice's
       row names no buffering or cloning.
     - high
     - Done. Repair at the slice may size, buffer, clone and swap like pins on the whole path, not only the first
       gate. It needed sizing alone: 141 start cells resized (mostly to a faster threshold of the same footprint)
       and no buffer. The worst path, from ``u_clp.tail[17][3]``, went from -93.3 ps to +45.4 ps under coupling.
     - run record ECO 2, by launch register
   * - X-4
     - The slice's worst hold miss under coupling is at SS (-11.9 ps on two ends), which the plan gives no ends or
       fix for, and it sets no order between setup and hold repair.
     - high
     - Done. Each round repairs setup first and hold second, at both corners at once, and the next round judges
       setup, hold at FF and hold at SS together. The SS ends were scan links: ``s3_line[15]`` from
       ``scan_in[2]`` and ``u_trk.g_entry[1].line_q[24]`` at the slice, and a merge buffer flop at the top, whose
       FF misses were the same ends. Hold at SS reads +19.2 ps at the slice and +7.2 ps at the top after ECO 2.
     - run record ECO 2; ``make xtalk-eco2``
   * - X-5
     - A cell resized to a larger footprint, or a new cell in freed sites, can lie under other nets' wires, which
       then must be routed again.
     - medium
     - Kept, and measured. The router reroutes what it must, and sign-off's ``nets_rerouted`` counts every net
       whose wires changed. The rounds judge the rerouted result, and the router's check and sign-off's drc judge
       the wires.
     - sign-off's frozen and drc checks on both levels
   * - X-6
     - A delay cell on a register's input net also delays every long path into that pin, and adds more at SS than
       at FF.
     - medium
     - Done. Hold repair puts each delay cell on the pin that misses, only where hold misses (no padding of ends
       that meet), and the next round checks setup at SS with coupling on every end. Two of the top's delay cells
       stand on write data pins of the die-to-die output's memory (``wdata_in[33]`` and ``[34]`` of
       ``u_d2d_out.u_rf_hi``), whose hold and setup come from its typical-only view, as every memory pin's do.
     - run record ECO 2: setup under coupling after the hold cells; sign-off's slack check
   * - X-7
     - Glitch noise, coupling onto clock nets and ends that pass only because timing windows are apart are left
       out, while the ECO makes some drivers stronger, and the target margin is 0 ps.
     - medium
     - Kept as a limit. The repair aims at 10 ps of setup and 2 ps of hold under coupling. No noise check is run.
       The integration notes list what the estimate leaves out.
     - not run; integration notes, Known limits
   * - X-8
     - The plan's start is unclear, and ``make`` could rebuild a start whose wires differ from the measured one.
     - medium
     - Done. The slice's start is release 1.1's routed slice, which release 1.2 kept, and the top's is ECO 1's
       routed top. A clean build of release 1.3 rebuilds both, and their DEF checksums are compared with a build of
       release 1.2. The ECO is a timer-driven repair with fixed settings, not a list of edits.
     - run record Release 1.3, DEF checksums
   * - X-9
     - The frozen check is not defined for fill, taps, clones and delay cells on scan links.
     - low
     - Done. Sign-off's frozen check leaves fill out and counts every other start cell. The scan shift simulation
       runs through all 20 chains on the ECO 2 netlists.
     - sign-off's frozen check; the netlist checks in ``make signoff``
   * - X-10
     - Only the slice's Liberty and GDS are rebuilt, so flat timing and the hand-off would use its old netlist,
       SPEF and LEF.
     - low
     - Done. Flat timing reads both levels' ECO 2 netlists and parasitics from their sign-off runs, and the
       hand-off takes every view from ECO 2. The slice's ECO 2 abstract equals the release's
       (``make check-eco2-slice-pins``).
     - ``make signoff`` (flat timing, check-eco2-slice-pins); ``make handoff``

850 MHz grade plan review
-------------------------

The plan of the 850 MHz grade (specification, section 850 MHz grade) was read with the rest of the specification,
the grade's locked limits, constraints, sign-off configurations and layout settings by a reviewer who had not
written it, before the grade was signed off. Nothing was run for the review. Its cases were then worked through
the grade's first full build of both levels, whose figures are in run record 850 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - G-1
     - Hold repair stops each missing end at 0 ps of coupled slack. A short link, such as a scan link inside one
       leaf or a port register's input, gains little once coupling is taken away, so such an end could sit near
       +0 to +2 ps at FF in sign-off, under the +5 ps goal, and miss flat hold, which reads a block's inner hold
       4 to 6 ps worse.
     - critical
     - Not changed after measuring. Sign-off reads hold at FF of +5.5 ps at the slice (a memory's write data pin)
       and +6.1 ps at the top, over the +5 ps goal but with little to spare, and flat timing judges hold across
       the levels. A miss there goes back to the hold margin, repaired without coupling.
     - whole sign-off, slack; ``make flat-timing`` in ``make signoff GRADE=850``
   * - G-2
     - Each path's fit is judged without coupling, though coupled slack binds. With release 1.3's cells the
       chain table's refill and the collapse loop would miss by about 30 and 50 ps under coupling, and neither
       can be retimed without an RTL change.
     - high
     - The grade's routed layouts give the coupled figure of every class: the slice's worst under coupling is
       +26.8 ps and the top's +57.5 ps, so every class meets it. The run record gives them by class.
     - ``make xtalk-850``; run record 850 MHz grade
   * - G-3
     - The port split rests on a slack through the slice's view, and neither level enforces it: a top whose
       arrival at a slice pin passes 700 ps still passes both levels while the slice uses less than its 476 ps.
     - high
     - Flat timing times every path through a slice pin whole, in both modes, at SS and FF, which is the check
       that counts. The run record gives the top's arrival at each class of slice pin from the grade's top.
     - ``make flat-timing`` in ``make signoff GRADE=850``; run record 850 MHz grade
   * - G-4
     - The die-to-die read side, the slice outputs into the merge, the router's hash and queue select, and the
       ports under the 1,176 ps bound are missing from the table of path classes.
     - medium
     - The run record gives the worst slack of each class of the grade's top from its sign-off.
     - whole sign-off, slack; run record 850 MHz grade
   * - G-5
     - Nothing counts placed cells or hold buffers, so a slice of 31,000 cells or 900 hold buffers would pass.
     - medium
     - Done. ``make targets`` counts each level's placed cells with a function and its hold buffers against
       30,000 cells and 800 or 2,000 hold buffers, and its bad case fails both. The grade's first build has
       28,385 cells and 405 hold buffers at the slice, 27,748 and 857 at the top.
     - ``make targets`` in ``make signoff GRADE=850``; ``make targets-rejects``
   * - G-6
     - Nothing caps SLVT during repair, so the share could pass 25% with no way back but a rebuild.
     - medium
     - Not changed after measuring: the grade's slice holds 920 SLVT cells of 28,385 (3.2%) and its top 92 of
       27,748 (0.3%).
     - ``make targets`` (SLVT share)
   * - G-7
     - The power estimate held the memories constant with the clock, quoted a memory share that the power table
       does not give, and argued drop for the even storm only.
     - medium
     - Done. The estimate now scales every dynamic part, the memories' Liberty power included, and names the
       worse of both storms. Sign-off's power and drop figures replace it.
     - whole sign-off, power and ir; the one-slice storm and the drop budget steps
   * - G-8
     - Every scan flop family was freed for resizing, while the plan named only SDFH, and a stronger flop shortens
       its shift link.
     - medium
     - Done. The plan names both families at both levels. Hold repair mends the shift links that a resize
       shortens, and the shift mode meets hold under coupling.
     - ``make xtalk-850`` (shift); scan shift through all 20 chains in ``make netlist-checks``
   * - G-9
     - The scripted round on the final layout was not a stage, and an edit after the views would leave them out
       of step.
     - medium
     - Done. The level's own ECO stage, before the final stage and the views, is the grade's ECO, and a miss
       found later goes back to its settings.
     - ``make xtalk-850``
   * - G-10
     - The plan gave a setup margin of 10 ps at both levels, while the top keeps 20 ps.
     - low
     - Done. The plan gives 10 ps at the slice and 20 ps at the top.
     - specification
   * - G-11
     - The tracker row named both 26 entries and the requirements' 32.
     - low
     - Done. The row names the 26 entries that the RTL holds, each with its line and its evicted line.
     - specification
   * - G-12
     - Global routing may end over the M2 cut, and only the final stage would find router violations left in the
       channel above the chain table.
     - low
     - The route stage counts the router's violations (0 at both levels in the grade's build), and the ECO stage
       clears any that remain before the final stage.
     - route stage summary; final stage's router check; sign-off drc

ECO 3 plan review
-----------------

The plan of ECO 3 (specification, section ECO 3) was read beside the requirements, the rest of the specification,
the ECO 2 and ECO 3 scripts and the ECO 3 sign-off configurations by a reviewer who had not written it. The reviewer
ran the floorplan check and the figures script on the first ECO 3 build, and nothing else. The plan and the scripts
were then changed as below before release 1.5 was built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - S-1
     - The floorplan check and the scan-shift check count every ``SDF`` cell as a scan flop and fail on any that is
       on no chain, so both fail on the spare flops, which are off the chains by design.
     - high
     - Done. Both checks leave out the cells named ``spare_NN_flop`` (also inside a slice instance) and report
       how many, and the spare check proves their clock, scan enable and scan input tied.
     - ``make check-floorplan-erciyes_hn_eco3``, scan shift in ``make netlist-checks``, ``make spare-check``,
       all in ``make signoff``
   * - S-2
     - The flop's reason claimed a load enable from its scan multiplexer with no extra gate and a place on a chain
       at once, though ``SDFHx1`` has only ``QN`` and an enable frees ``SE`` from ``scan_en``. Nothing said where
       a spare flop takes its clock.
     - high
     - Done. The flop is a scan flop so that a change can join it to a chain. An enable takes the multiplexer and
       its inverter, and a clear one more gate. Its clock comes from a leaf with fewer than 45 sinks, or a gated
       leaf, and the change lists it under ``except`` and checks its hold.
     - specification, section ECO 3
   * - S-3
     - The repair delay was set against the router timer's worst slack (+71 ps), not against sign-off's goal
       margin or the slack under coupling (+5.4 ps at the slice), so "fits on most paths" was not shown.
     - high
     - Done in the plan. A repair fits where the path's slack exceeds its delay plus the goal's margin, and its
       coupled slack exceeds the delay. The number of paths of each unit with that slack was not counted.
     - specification, section ECO 3; ``make xtalk-eco3``
   * - S-4
     - The repair delay assumed an RVT ``BUFx2`` driving the net, while most drivers are x1, and left out the
       slower slew into the spare and the multiplexer's select inverter.
     - medium
     - Done. The figures take an RVT ``INVx1`` driver, its loaded slew into the spare and the select path: 67 to
       100 ps at SS, against 41 to 67 ps before.
     - ``scripts/spare_figures.py``
   * - S-5
     - ``base_layers`` judges cells, places and fill only, and the metal-only method routed as ECO 3 does, whose
       fill step would change the fill. The router can also move wires of nets the change did not touch.
     - medium
     - Done in the plan. The metal-only change runs no placement, fill, repair or sizing command, lists its
       signal layers in its configuration, leaves supply to the grid and drop checks, and is timed again with and
       without coupling.
     - the metal-only change's own sign-off (not part of this release)
   * - S-6
     - The only sign-off report of the slice was older than its layout and failed ``frozen`` on the added spare
       flops, and the configurations' comments named ECO 2.
     - medium
     - Done. The configurations list ``spare_*_flop`` under ``[frozen]`` ``except`` with the reason, and name
       ECO 3. Both levels are signed off whole on the final layouts.
     - whole sign-off of both levels in ``make signoff``; release runs (run record Release 1.5)
   * - S-7
     - Seven of the slice's clusters stand in the bank channel between the owner banks, though the plan keeps
       spares out of channels, and the spare check has no channel check.
     - medium
     - Kept. The bank channel holds rows and the bank multiplexers, and its cells are more than 20 um from any
       row outside it, so the reach needs spares there. The rowless channels and the top's north-south channel
       have no rows, so no spare can stand in them, and the halo check keeps 2 um from every macro.
     - ``make spare-check`` (reach, halo); sign-off placement
   * - S-8
     - The buffer, LVT, gives the least delay at FF of any cell, so a hold fix of a few tens of picoseconds had no
       fitting spare, while hold at FF under coupling is +2.3 ps at both levels.
     - low
     - Done. Each cluster gains an RVT ``HB2xp67`` delay cell (22 to 25 ps at FF).
     - ``make spare-check`` (reach of the delay kind)
   * - S-9
     - The targets said that every spare lies within 20 um of every cell, and the multiplexer was said to need
       three inputs, not four pins with the select on ``B2`` and on its inverter.
     - low
     - Done. Both are corrected in the plan.
     - specification, section ECO 3
   * - S-10
     - The units' densest spots are those of their named cells, which after flat synthesis are mostly registers,
       and a lattice point skipped beside a unit cluster left two cells for the reach pass.
     - low
     - Kept, and the plan says so. The reach pass covers every cell that the first two passes leave beyond 20 um.
     - ``make spare-check`` (reach)
   * - S-11
     - The spare check repeats sign-off's ``cells_added`` goal and its placement checks, and its bad cases test a
       script of the project's own.
     - low
     - Kept. The share and halo lines stand beside sign-off's as the plan's own figures, and every check that the
       project writes must be seen to fail on a bad input.
     - ``make check-spare-rejects`` in CI
