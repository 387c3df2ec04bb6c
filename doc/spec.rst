Erciyes-HN specification
========================

Erciyes-HN is the home-node serializer for one half of a chiplet server processor's mesh. It decides, for every cache
line of its half, which agent owns the line, and orders the requests that ask for it. Four slices each serve the lines
that an address hash gives them. A slice looks up the current owner of a line, forwards the request to that owner and
records the requester as the next owner at once, so a line that many agents want moves along a chain of forwards
without waiting for each transfer to finish. The top level routes requests from the mesh and from the other die to
the slices, merges the slices' messages onto three output channels, buffers the die-to-die link and holds the register
port, the remap table and the memory test.

The ports, messages, registers and ordering rules are specified in the interface document (Erciyes-HN interface). This
document is the plan: structure, pipeline, clocking, resets, floorplan, power grid, test and the derivation of the main
sizes and margins. The compute die carries two copies of the block.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - content
   * - slice
     - ``hn_slice``
     - ``u_slice0`` to ``u_slice3``, one hardened layout placed four times
     - 25,000
     - tracker, owner table, chain table, collapse unit, egress arbiter, memory test engine
   * - top
     - ``erciyes_hn``
     - one
     - 17,000 of its own
     - router, merge, die-to-die buffers, remap table, register bridge, TAP, memory test controller

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``hn_trk``
     - slice
     - in-flight tracker, ``TRK_DEPTH`` entries, content-addressed on the line address
   * - ``hn_own``
     - slice
     - owner table in four ``fakeram_256x64`` banks, read-modify-write updates, zero sweep
   * - ``hn_fct``
     - slice
     - forward-chain table, one ``fakeregfile_64x64`` indexed by forward ID
   * - ``hn_clp``
     - slice
     - collapse unit: retires forwards as their ``ACK``\ s arrive
   * - ``hn_egr``
     - slice
     - one egress queue for each output channel
   * - ``hn_sbist``
     - slice
     - March C- engine for the slice's five macros
   * - ``hn_router``
     - top
     - address hash, ``ACQ`` and ``ACK`` queues for each slice and source
   * - ``hn_merge``
     - top
     - round robin over the slices for each output channel, gated by credits
   * - ``hn_d2d_in``, ``hn_d2d_out``
     - top
     - die-to-die ingress and egress buffers, 128 entries each in two ``fakeregfile_128x64``
   * - ``hn_remap``
     - top
     - 64-entry translation of remote agent IDs, in flops
   * - ``hn_csr``
     - top
     - register port bridge from ``reg_clk`` into ``clk`` and the registers
   * - ``hn_tap``
     - top
     - IEEE 1149.1 TAP with IDCODE, BYPASS and the memory test registers
   * - ``hn_mbist``
     - top
     - memory test controller: the four top macros and the four slice engines

Types, widths and message layouts are in the package ``hn_pkg``. Every SRAM, clock gate and synchronizer sits behind
a wrapper: ``hn_sram_256x64``, ``hn_rf_64x64``, ``hn_rf_128x64``, ``hn_clkgate``, ``hn_sync`` and ``hn_rst_sync``.
The memory wrappers carry the multiplexer that gives the test engine the macro's pins.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
     - contents
   * - ``clk``
     - 1.25 ns
     - main clock
     - slices, router, merge, buffers, remap table, registers, memory test controller
   * - ``reg_clk``
     - 20 ns
     - asynchronous to ``clk``
     - register port half of the bridge
   * - ``jtag_tck``
     - 20 ns
     - asynchronous to both
     - TAP controller and its registers

The requirements leave the TAP clock open; it is set at 50 MHz, the register port's rate. In the ``func`` mode the
clocks run as above with ``scan_en`` and ``test_mode`` low. In the ``shift`` mode every clock runs at 10 ns with
``scan_en`` and ``test_mode`` high. Timing is signed off for setup at SS (0.63 V, 100 C) and for hold at SS and FF,
with 5% on-chip variation, 40 ps of setup and 8 ps of hold uncertainty. The macros have typical views only and are
derated by 10%, so every figure that rests on them is an estimate.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - ``reg_clk``
     - ``clk``
     - register request level
     - two-flop synchronizer; address, write flag and data are held by the protocol and sampled after it
   * - ``clk``
     - ``reg_clk``
     - register acknowledge level
     - two-flop synchronizer; read data is held while the acknowledge is high and sampled after it
   * - ``jtag_tck``
     - ``clk``
     - memory test start
     - request level, held until the seen level returns; two-flop synchronizer each way
   * - ``clk``
     - ``jtag_tck``
     - memory test done
     - two-flop synchronizer; the fail bits are stable before done rises and are sampled after it
   * - pins
     - each domain
     - ``rst_n``, ``reg_rst_n``, ``jtag_trst_n``
     - reset synchronizers

Every crossing path is bounded to one ``clk`` period by ``set_max_delay`` without clock latency, so that the held
data arrives before its qualifier.

Resets
------

Each domain has its own reset and can be reset alone. Flops in scanned logic have synchronous resets, because no
ASAP7 scan flop has an asynchronous reset, so ``rst_n`` and ``reg_rst_n`` pass through two-flop synchronizers. In
``test_mode`` the reset pin bypasses the synchronizer so that the tester controls it. The TAP is not scanned; its flops
use the library's asynchronous-reset flop behind a synchronizer that asserts at once and releases on the clock, so the
TAP resets even while ``jtag_tck`` is stopped. A slice receives the core reset from the top as a synchronous input.

The slice registers ``rst_n`` once on entry; in ``test_mode`` the pin drives its reset directly. After ``rst_n`` each slice writes zeros into its four owner banks in 256 cycles, with its request port closed. The
request ports and the link-up outputs open only when all four slices have finished. What each reset does to traffic
and to the other domains is stated in the interface document, section Resets.

Slice
-----

A slice accepts one ``ACQ`` and one ``ACK`` a cycle and issues one message a cycle. Its pins face the spine, every
input is registered on entry and every output leaves a flop.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - C0
     - input register; line compare against every tracker entry (its line and the line that it evicts) and against
       the requests in C1 to C3
   * - C1
     - compare against the victim line chosen in C3; set compare against pending owner writes; owner bank read,
       skipped when the tracker already holds the line
   * - C2
     - SRAM row; pending writes to the same set override it; two-way tag compare; a tracker hit overrides the table;
       victim choice, which excludes the ways held by tracker entries and by the request in C3 (also when a miss fills
       an empty way); a line equal to the victim of the request in C3 is retried
   * - C3
     - resource check, forward ID allocation, chain table write, tracker allocation or tail update
   * - C4
     - egress queue of the message's channel and output register

The set index is line bits 9 to 0. Set bits 1 to 0 select the bank and set bits 9 to 2 the row, so consecutive lines
of one slice fall into different banks. A row holds both ways of a set, each a valid bit, a 7-bit owner and the 24-bit
tag (line bits 33 to 10).

An uncontended ``ACQ`` accepted in cycle k leaves as a forward in cycle k + 5. The requirements allow seven cycles from
input register to output register. The tracker compare runs in C0, a stage earlier than the first plan, so that a
request whose line the tracker holds skips the bank read and leaves the bank to the owner writes of a hot line.

Hazards in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~

A request whose line equals that of a served request one to three stages ahead is chained behind it as the next
forward. Every request makes its own tracker compare and, on a tracker miss, its own bank read, and the outcome of a
request ahead for its line is taken at the stage where that request leaves C3: in C1 from the request three ahead, in
C2 from the one two ahead, and in C3 from the one just ahead. A retried request, apart from the round-robin bit below,
changes nothing for the requests behind it, which are judged as if it had not been sent, so a retry is never passed
on. A tracker entry is not freed while a request in C1 to C3 matches its line, so a match made in C1 still holds in
C3. The victim is chosen round robin among the ways that no tracker entry and no served request ahead holds. An
eviction takes a second tracker entry for the victim line, held until the owner acknowledges its ``SNP_INV``, and a
request for that line is retried meanwhile. The victim line of the request in C3 is compared with the requests in C0
to C2 as well, because none has seen the eviction in the tracker yet; a match is retried if that request is served.

The victim choice keeps one round-robin bit for the slice rather than one a set, which every eviction decided in C2
advances, also one that C3 then retries. An eviction entry holds no way of its set, since the way that it empties is
given to the requester at once. The way and the victim line of a request ahead count for the requests behind it only
once that request is served: the request in C3 is decided in the same cycle, and its outcome reaches the compares of
C0 to C2 before their registers.

C3 answers with ``RETRY`` when it finds no free tracker entry or forward ID (two of each for an eviction), when both ways
of the set are held, or when the line is under eviction. ``req_ready`` therefore never waits for an ``ACK``, which would
share the mesh port with the request; it falls only for stalls that clear by themselves: an owner write that has waited
16 cycles and needs its bank, and an egress buffer that could overflow. ``req_ready`` is low during reset, the zero
sweep and a memory test, while ``cfg_port_en`` is low, while a bank's engine holds an owner write that has waited 16
cycles, and when the
egress slots in use plus two for each request in flight (the port, C0 to C3 and one more) would exceed 16. A ``RETRY``
carries forward ID 0.

Owner writes
~~~~~~~~~~~~

The SRAM has no write mask, so an owner write rewrites the whole row. Each write is a read-modify-write in two idle
cycles of its bank. Every tracker entry makes its own write, which carries every update made to that entry meanwhile;
updates from different entries of one set are not merged, and the writes to one bank run one after another, so each
reads the row that the one before it wrote. Reads from new requests go first, and a write that
has waited 16 cycles takes the next slot. Pending writes carry their set and way, so a request that reads the row in C2
sees them. An entry is freed once its last forward has retired and its owner write is in the SRAM.

Collapse
~~~~~~~~

Each forward ID has a done bit, which its ``ACK`` sets. The collapse step decodes the ``ACK``'s forward ID, selects the
oldest line whose head forward is done and updates that line's head, in one cycle. Each tracker entry keeps copies of
the next two forward IDs with valid bits in flops, and the chain table is read outside the loop. A line can be selected
only while its next copy is valid (or its head is its last forward). One chain-table read a cycle refills the second
copy of the line that retired.

The chain table's read data arrives about 220 ps after the clock, and it addresses the next refill in the same cycle.
Without that path, a line that retires in consecutive cycles waits a cycle for each pointer, and one hot line at one
request a cycle would retire only every second cycle and use up the 64 forward IDs. An append in C3 writes the copies
directly when the new forward becomes the next or the one after, and a refill that reads the address written in the
same cycle takes the written data. An ``ACK`` whose forward ID is not outstanding is dropped and counted.

The chain table word holds the successor's forward ID in bits 5 to 0, its requester in bits 12 to 6 and its
transaction in bits 24 to 13; only the forward ID is read back by the collapse step.

Egress
~~~~~~

The egress arbiter keeps the slice's messages in one buffer of 16 slots and sends the oldest message whose channel is
ready, keeping the order within each channel. A channel without credits therefore does not block the others, as with
one queue for each channel, and the slots are shared between the channels. An eviction's ``SNP_INV`` is queued ahead of
its ``GRANT``.

``fwd_ready[c]`` high in cycle t permits one message for channel c in cycle t + 1, which the merge always takes. It
is the one slice input that is not registered on entry: it comes from a merge flop and selects the egress slot in the
same cycle, so the output register loads at the end of cycle t. Registering it at the slice as well would need two
more merge buffer entries for each slice and channel to keep one message a cycle.

Top
---

The router hashes the line address to a slice by folding it with XOR to two bits (``hn_pkg::line_slice``). It keeps, for
each slice and each source, a four-deep ``ACQ`` queue and a four-deep ``ACK`` queue, and sends ``ACK``\ s to the slice
that the forward tag names. Each request port accepts one message a cycle. The merge runs a four-input round robin for
each output channel and gates it with that channel's credits.

The router's queues stand next to each slice. An ``ACQ`` queue entry holds the requester, transaction, line and user
bits, and an ``ACK`` queue entry only the forward ID. ``ACQ``\ s leave oldest first by the cycle in which the router
took them, ``mreq`` first within a cycle, and the two sources' ``ACK``\ s alternate. ``mreq_ready`` comes from a flop
and is high while ``PORT_EN`` is set, every slice has cleared its owner table, no memory test runs, and the two-entry
skid register at the port will not be full. The buses to the north slices get one flop stage on the way in; the queue
credits return without one, so the credit loop is four cycles and a north slice still takes one request a cycle. The
merge holds three messages for each slice and channel. Each ``fwd_ready`` leaves a merge flop, set from the merge's
own state and the two permits still in flight, so that no path crosses the slice boundary twice in one cycle and a
slice that sends on one channel still gets one message a cycle; two entries would give two messages in three cycles.

.. list-table::
   :header-rows: 1

   * - path
     - south slices
     - north slices
   * - ``mreq`` handshake to slice request port
     - 3 cycles
     - 4 cycles
   * - ``dreq`` valid to slice request port
     - 6 cycles
     - 7 cycles
   * - slice ``fwd_valid`` to ``msnp`` or ``mrsp``
     - 2 cycles
     - 2 cycles
   * - slice ``fwd_valid`` to ``drsp``
     - 6 cycles
     - 6 cycles

The die-to-die ingress buffer holds 128 requests of 96 bits and a parity bit in two ``fakeregfile_128x64``, and feeds
the remap table and the router; a credit is returned as each entry is read. The egress buffer is the same size and
feeds ``drsp``. The remap table translates the 64 remote agent IDs to local IDs 64 to 127 on the way in and back on the
way out. The register bridge crosses the four-phase handshake into ``clk``, with address and data held while they
cross. The bridge's acknowledge level is cleared only by the register port's reset, so after a core reset the bridge
lets a request level that it has already served fall, and still serves one that it has not. Configuration can be
written only while ``PORT_EN`` is clear.

The memory test controller starts on a request level that crosses from ``jtag_tck``, closes the request ports and takes the
links down, runs March C- at speed on the four top macros, starts the four slice engines and collects their results.
Each result is held stable before its done flag crosses to ``jtag_tck``.

Port budgets
------------

The top's port budgets are the specification's: of each 1.25 ns period the outside takes 500 ps on the mesh ports and
625 ps on the die-to-die ports, counted from the mean clock arrival at the port registers. The register port is timed
against ``reg_clk`` with 10 ns outside, the TAP against ``jtag_tck`` with 5 ns, and every other port with 500 ps; in
the ``shift`` mode every port gets a quarter of the 10 ns period outside. Every input is driven by ``BUFx2_ASAP7_75t_R``
and every output loads 5 fF. ``reg_we``, ``reg_addr`` and ``reg_wdata`` are captured in ``clk`` once the
synchronized request is seen, so they carry no input delay and are bounded to one ``clk`` period like the crossings.

A path through a slice pin runs between a flop of the top and a flop of the slice within one period. The slice's
budget gives the top 750 ps of it: the top's clock-to-output, the router or merge logic and up to 250 um of spine wire
to the north slices. The slice keeps 500 ps, enough for its input registers and for outputs that leave flops.
``fwd_ready`` is the exception: it leaves a merge flop, so only 400 ps lie outside, and the slice's egress choice uses
the rest in the same cycle. In the ``shift`` mode the slice keeps the top's 2.5 ns on every port, because the top
passes its scan pins straight through. The top's flat timing run checks these budgets against the routed levels.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

A tracker entry lives for the ``ACK`` latency plus the cycles of pipeline and retirement around it. With ``ACK``\ s
returned 16 cycles after their forward, as in the storm runs, the slice storm run measures 21 lines in flight at one
request a cycle (run record Tracker depth from the first slice synthesis), fewer than the 26 entries, so full rate
holds with five entries to spare. A forward ID lives from C3 to its
retirement, about 24 cycles, against 64 IDs. With 24 cycles of ``ACK`` latency an entry would live 35 cycles and 32
entries would carry only 0.91 requests a cycle; the rate then falls in proportion, without loss of function.

The two request ports accept two messages a cycle. In steady state half are ``ACK``\ s, so the block sees one ``ACQ`` a
cycle spread over four slices. Traffic on distinct lines that all hash to one slice gives that slice one ``ACQ`` and one
``ACK`` every cycle, which is the slice's own peak.

New lines that all fall into one owner bank (equal line bits 1:0) are served far slower. Each needs a read and a
two-cycle owner write of the same single-port bank, reads go first, and a waiting write takes its slot only after 16
cycles, so the tracker fills with entries that wait for their writes and further requests are retried. At 0.5 ``ACQ``
a cycle into one slice, a quarter on ``mreq`` and a quarter on ``dreq``, with each ``ACK`` 16 cycles after its forward
leaves the block, each ``RETRY`` answered 1 to 20 cycles after it leaves and the receivers draining at once, one bank
serves 45 to 79 forwards per 1,000 cycles at the block's ports, where retried requests return later (seen on release
1.6 over sixteen seeds, counted over 1,500 cycles after 300 of warm-up; 45 or 46 in ten of them), against 480 to 533
when the same lines spread over four banks. At the slice pins, with the same timing there, the slice bench's
``onebank`` run measures 62 to 102 over six seeds (100 in the sign-off's run), against 486 to 509. The rate depends on
when the retried requests come back, which decides how soon a waiting write finds its slot: when they keep the bank's
reads going every cycle, a waiting write takes its slot only after its 16 cycles, after the requests in flight have
read and after its own two cycles, about one new line in 22 cycles.

Tracker depth
~~~~~~~~~~~~~

``TRK_DEPTH`` moves the slice's size most. The requirements accept 24 to 48 entries. Each entry costs about 500
cells, and a depth of 26 brings the slice nearest the planned 25,000 cells (24,785 at the first synthesis). The counts
at 24, 26, 28 and 32 entries are in the run record Tracker depth from the first slice synthesis.

Floorplan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - slice macros
     - 3,043 um2
     - four 16.72 x 42.00 um owner banks and one 8.36 x 28.00 um chain table
   * - slice outline
     - 107.568 x 108.000 um (11,617 um2)
     - the netlist with its scan flops (4,021 um2 of standard cells at ``TRK_DEPTH`` 26) fills 53% of the rows left
       beside the macros and their 2 um halos, taps aside: 52.6% of 7,639 um2 (run record Outline at 53%)
   * - spine
     - 56.16 um
     - the router, merge, buffers (four 8.36 x 33.60 um macros) and the top's registers
   * - top outline
     - 271.296 x 226.800 um (61,530 um2)
     - two slices and the spine across, two slices and a 10.8 um channel up; 1.20 to 1
   * - north-south channel
     - 10.8 um
     - the requirement's 12 um at most; no signal bus runs in it

The floorplan stage derives the slice's outline itself. It swaps in the scan flops, then tries outlines on the macro
grid (0.432 um across, 2.16 um up) that are within one grid step of square, places the macros in each, cuts the
rows around their halos, and takes the squarest outline whose rows the cells fill to 53% within half a point. The
top's outline follows from the slice's abstract, and the bump array, the M8 and M9 strap offsets, the pin spans and
the macro places are computed from the outline in the same way. Placement then adds port buffers, ties and repair,
and the clock tree and hold repair add more, so the placed slice fills 55.1% of its rows and the routed one 59.5%
(run record Outline at 53%).

The four 42 um banks cannot stand in a row along a 108 um edge with their pins on that edge, so they stand in two stacked
pairs on the side away from the pins. The two banks of a pair face each other across a channel that holds the bank
multiplexers and the way compare. The chain table sits beside the collapse unit, and the input and output registers
along the pin edge.

The slices sit at the corners of the top: ``u_slice0`` south-west and ``u_slice2`` north-west are placed R0,
``u_slice1`` south-east and ``u_slice3`` north-east are mirrored (MY), so every slice's pins face the spine. The spine is
the top's own placement region. The router, merge and die-to-die buffers sit at its south end beside their pins, the
remap table in the middle, and the register bridge, TAP and memory test controller at the north end. The far slices'
buses run in the spine, not in the 12 um channels, and get pipeline flops where their length needs them.

All mesh and die-to-die ports sit on the south edge in the order of the abutting mesh stop: ``mreq``, ``msnp``,
``mrsp``, ``dreq``, ``drsp``, each bus least significant bit first, from west to east. The order is generated from the
interface definition in ``hn_pkg``. The register port, clocks, resets, scan and TAP pins sit on the north edge.

Power grid
~~~~~~~~~~

Supply enters from the package's 50 um bump array, with VDD and VSS alternating. Sign-off feeds each rail at its own
bumps only. M9 and M8 carry power straps only, and M7 carries straps and the top's signals. The slices use M1 to M6 for
signals and supply, and the top joins their M6 straps from M7.

The requirement of 3% static drop at 1.25 times peak power is 2.4% at the peak workload's power. The two levels' drops
add, so the top gets 1.8% (bumps to slice pins and top cells) and the slice 0.6% (its pins to its cells). The densest
switching is in the tracker and the owner banks, so their regions get a denser grid and decap before cells are packed
closer to save delay.

.. list-table::
   :header-rows: 1

   * - load at peak
     - count
     - power
   * - ``fakeram_256x64``
     - 16
     - 2.5 mW each, 40 mW
   * - ``fakeregfile_64x64``
     - 4
     - 1.5 mW each, 6 mW
   * - ``fakeregfile_128x64``
     - 4
     - 1.5 mW each, 6 mW

The cells' share of peak power comes from the storm runs on the final netlists. The slice's drop is judged with the
slice storm's activity (one ``ACQ`` a cycle into one slice), and the top's with the top storm's.

Test
----

Every flop except the TAP's is a mux-D scan flop. The scan ports exist in the RTL at both levels: four chains at
the slice and twenty at the top, where chains 4 s to 4 s + 3 enter slice s by its four ``scan_in`` pins. Each chain
stays in one clock domain, and no chain ends on the first stage of a synchronizer. Clock gates are the library's
integrated clock gates, enabled for test by ``scan_en`` through one wrapper. Memory BIST covers all 24 macros and is
run through the TAP on the final netlist.

Chains are stitched by the layout flow, not in the RTL. Each clock's scan flops are listed in the order of a walk
down its clock tree, nearest first from where the walk stands, and a chain is a run of that list. Neighbours on a
chain then share a leaf of the tree wherever one leaf holds both, and their clock paths part low in the tree where
it does not. A shift link is a flop's inverted output wired to the next flop's scan input, so its hold margin at
the fast corner is the clock-to-output delay less the part of the two clock paths that is not shared, derated by
5% each way. Between leaves of one clock gate that part is small. Across gate branches it costs a hold buffer, and
the order keeps such links to a few a chain. The chains are stitched once after global placement, when the walk keeps
each clock gate's flops together in order of place, and again once the tree is built, before hold repair.

At the top, chains 0 to 15 leave their slice by its ``scan_out`` pin and pass a segment of the top's ``clk`` flops
before they reach the top's ``scan_out``. The segments are sized so that the nineteen ``clk`` chains of release 1.1
hold the same number of flops to within one, and the longest chain, which sets the scan load time, holds at most
1,750 flops. ECO 1 adds its 35 flops to one chain (section ECO 1), which in release 1.2 holds 1,713.
Chains 16, 17 and 19 hold the rest of the top's ``clk`` flops, and chain 18 the 38 ``reg_clk`` flops. The link from
a slice's last flop to the first flop of its segment crosses from the slice's own tree to the top's, and hold repair
at the top mends it where it needs delay. No lock-up latch is used, because every link stays within one clock.

ECO 1
-----

Release 1.2 adds the ``PARITY_COUNT`` register and reads version 2 in ``ID`` (interface document, Register port).
The change comes after release 1.1 was signed off, so it is made on release 1.1's routed top database as a
production ECO. The slice, the ports and pins, the outline and the place of every cell of release 1.1 stay as they
are. The RTL and testbench of release 1.1 also stay, and the ECO's changes to the register block, the reference model
and the testbench are kept as patches that the build applies to copies.

Synthesis of the patched RTL gives the cells of the change. Its registers keep their names, so the ECO stage finds
every register whose next state changed by comparing each register's input cone in the patched netlist with the
release's routed one, bounded by registers, ports and macro pins. Cones that differ in structure are compared by
random simulation, and those that agree there are proved equal by an SMT solver, so only the functions that changed
are patched. Where a changed function equals the release's under the select of a new register, with at most one
correction term, the endpoint gets one AO22 ahead of the release's cone, which keeps its loads; this is proved too.
Other changed endpoints get their cones from synthesis, reusing every routed net that is proved equal, and the
release's gates that then lose their last load stay in place, unconnected at the output, because no cell of the
release may be removed. Fill cells make room for the new cells, and the fill is put back afterwards.

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - logic
     - a 32-bit saturating counter with its carry and saturation lookahead (34 flops), the address decode flop of
       0x0040, and one AO22 ahead of each read data bit of ``u_csr.rdata_c`` that takes the count under the
       decode; the two bits that the new ``ID`` changes take their cones from synthesis; about 300 cells
   * - place
     - in the spine's north half, between the ingress buffer's check stage (y 113 to 151 um), which sends the
       parity event, and the register block (y 180 to 226 um), which reads the count; each new cell is put at the
       mean of the pins that it connects to and then legalized into free sites, with every cell of the release
       locked, so no cell of the release moves
   * - clock
     - ``clk`` without a gate, as for the other counters; each new flop joins the leaf of the nearest ungated
       ``clk`` flop whose buffer drives fewer sinks than the release's largest leaf (45), so that no leaf's load
       or clock slew grows past what the tree was built for and no clock buffer is added
   * - reset
     - the core reset, a synchronous clear like the other counters' (the register port reset does not reach it)
   * - scan
     - the new flops are scan flops in the ``clk`` domain; they are stitched in the order of their places into the
       ``clk`` chain whose link lies nearest to them, after a flop that feeds another flop's scan input; that chain
       (12 in this layout) then holds 1,678 + 35 = 1,713 flops, the longest, under the 1,750 of the Test section
   * - increment
     - from the check stage's flops through the parity XOR and ``check_valid`` to the enable of 34 flops, and the
       16-bit half adders with the lookahead, in one 1.25 ns cycle; the twelve counters of release 1.1 have the same
       structure and meet setup with more than 100 ps to spare
   * - read-out
     - the count enters each read data bit's AO22 under the registered decode of 0x0040, and the read data register
       takes it in the execute cycle, as for the other counters; the decode flop drives the 30 AO22s directly and
       through one inverter, and repair sizes them
   * - repair and routing
     - timing and slew repair only on the nets that the change touches, hold repair on the new flops' paths, with
       every cell of the release kept from resizing; a release net that the patch reads more than 20 um from its
       driver feeds the new loads through a buffer beside the driver, so the release's paths on it keep their
       load; the new and touched nets are routed incrementally, and the rest keeps its wires

Sign-off judges the ECO under a configuration of its own, against the top's limits, with the patched RTL and
testbench. Its ``frozen`` check compares the final layout with release 1.1's routed top: ports, pins, pin order, the
outline and the place of every cell of the release. The targets of ECO 1 are those of release 1.1 but for the
following.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO 1
   * - cells added
     - none
     - at most 600
   * - setup at SS, ``func``, top
     - +145.3 ps
     - at least +100 ps
   * - hold at FF, top
     - +7.5 ps
     - at least +5 ps
   * - longest ``clk`` scan chain
     - 1,678
     - at most 1,750, with the new flops in a chain
   * - power at the storm, block
     - 154.418 mW
     - at most 154.72 mW

ECO 2
-----

Release 1.2 is signed off, but sign-off times both levels without crosstalk, and the run record Coupling-aware
timing estimate shows that its layouts fail once the router's timer adds what switching neighbours do to a net's
delay. At SS the slice misses setup by 93.3 ps on 614 ends, every one launched by seven registers whose first gates
drive slow edges, and the top after ECO 1 misses it by 30.6 ps on six ``parity_count`` ends behind ECO 1's
single-drive enable cells with 18 to 31 loads. Hold misses at FF by up to 7.0 ps on nine of the slice's input-port
ends, and by up to 11.5 ps on 18 of the top's (``scan_in``, ``mreq_data`` into the router's skid registers and the
die-to-die output's write data). Release 1.3 repairs these as a timing ECO on the released routed databases, not by
a new layout. The RTL, the testbenches, ECO 1's patches and every script that builds release 1.2 stay as they are.

Coupling analysis
~~~~~~~~~~~~~~~~~

ECO 2 is judged by the router's coupling-aware timer with the settings of that run record: the final database at SS
and FF, the router's own extraction of the routed wires, and the timer's coupling terms at a factor of 2, with its
fitted terms and its tree following set apart, so that timing moves by coupling alone. A late edge is put off by the
net's share of coupled wire and by the neighbours whose timing windows meet it, and an early edge is hastened by that
share, its input slew and the gate. Setup is read at SS, hold at FF and at SS, in ``func`` and in ``shift``. The
ECO stages repair with the same timer turned on, and turn it off before they save a database, so that the final
stage, the views and sign-off time without coupling as before.

The estimate leaves out:

- glitch noise: a quiet net that a neighbour throws is not judged, only the delay of switching nets;
- coupling inside the slice as the top sees it: the slice's Liberty views are written without coupling, so the
  top's estimate adds coupling only on the top's own nets, and the slice's own estimate covers its inside;
- timing across the levels with coupling in one session (flat), unless a run record says it was run;
- a separate extraction at each corner: one extraction serves SS and FF, as for the final stage;
- what sign-off would add: sign-off does not time crosstalk, so no figure of sign-off rests on the estimate.

Plan
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - order
     - the slice first, on release 1.1's routed slice; its views (Liberty at each corner, one corner a session, and
       the GDS) are then written from the ECO 2 layout; then the top, on ECO 1's routed top with those views; the
       slice's abstract keeps its pins, so the top's pins and wires to the slices stay
   * - timer
     - the coupling-aware timer above, on at both levels during repair; the router's cures against coupling stay
       off (tools README), so only timing drives the changes
   * - setup at the slice
     - the paths from the seven launch registers through the collapse unit, the owner table and the forward-chain
       table: in-place resizing, that is a faster threshold of the same footprint or a stronger drive where the row
       has free sites to the right of the cell, and buffers or clones where sizing is not enough; the launch
       registers themselves are scan flops on the clock tree and keep their size
   * - setup at the top
     - ECO 1's single-drive enable and clear cells with 18 to 31 loads: resized in place, or cloned with the loads
       split between the copies, the clone placed in free sites beside its loads
   * - hold at both levels
     - delay cells in free sites at the capture side of the port paths, the scan links and the die-to-die output's
       write data, each on the pin that misses and only where hold misses, so that no other end loses setup
   * - rounds
     - setup first, then hold, in one round; each round is routed and saved, and the next round judges the routed
       and extracted result at SS and FF together, because rerouting moves the wires of nets that no repair
       touched; rounds stop when one finds no miss, three at most
   * - what stays
     - no start cell moves or goes; a resized cell keeps its origin, and one whose new footprint would meet a
       neighbour keeps its start size; the clock tree keeps its cells, places and sinks, and each scan chain its
       flops and their order (a delay cell may stand on a chain's link); ports, pins, pin order and outline stay;
       the logic keeps its function, with only sizes, buffers, delay cells and clones new
   * - routing
     - the fill comes out for the repair and goes back before routing; the nets of every new or resized cell are
       routed again incrementally, and every other net keeps its wires; then the final stage, the DEF, the GDS and
       the views, with the thread count pinned and each stage's wall time recorded

Sign-off judges each level under an ECO 2 configuration of its own, against the level's limits (``hn_slice_eco2``
and ``erciyes_hn_eco2``). Its ``frozen`` check compares the final layout with the start: ports, pins, pin order,
outline, placement, logic and clock tree. The top's configuration takes the slice's views from its ECO 2 layout.
The targets of ECO 2 are those of release 1.2 but for the following.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO 2
   * - cells added, each level
     - none
     - at most 600
   * - start cells moved or removed
     - none
     - none
   * - setup at SS with coupling, ``func`` and ``shift``, each level
     - slice -93.3 ps, top -30.6 ps
     - at least 0 ps
   * - hold at FF and at SS with coupling, ``func`` and ``shift``, each level
     - slice -7.0 ps (FF) and -11.9 ps (SS), top -11.5 ps (FF) and -7.2 ps (SS)
     - at least 0 ps
   * - setup at SS, sign-off, slice
     - +74.6 ps
     - at least +40 ps
   * - setup at SS, sign-off, top
     - +146.7 ps
     - at least +100 ps
   * - hold at FF, sign-off, each level
     - slice +8.6 ps, top +7.5 ps
     - at least +5 ps
   * - power at the storm, slice
     - 31.727 mW
     - at most 32.05 mW
   * - power at the storm, block (four slices in)
     - 154.469 mW
     - at most 156.0 mW
   * - longest ``clk`` scan chain
     - 1,713
     - 1,713, every chain's flops and order unchanged

Every other limit of release 1.2 holds: the drop of each level and their sum, SLVT share, the mutant bars, flat
timing in both modes, and the memory test through the TAP.

850 MHz grade
-------------

The 850 MHz grade is a faster speed grade of the same block: ``clk`` at 1.176 ns in ``func``, the function of
release 1.6 (the RTL with ECO 1's and ECO 4's patches), and release 1.3's outlines, pins and pin order at both
levels, so that the die takes either grade with the same abstracts. Every other limit stays. The grade is a new
layout of both levels from synthesis at the grade's clock, in build folders of its own (``hn_slice_850``,
``erciyes_hn_850``). It changes no RTL of its own: a target that cannot be met without a change is recorded as a
finding for a later release.

Budgets at 1.176 ns
~~~~~~~~~~~~~~~~~~~

A path between two ``clk`` flops gets 1,136 ps at SS after the 40 ps of setup uncertainty, 74 ps less than at
800 MHz, with the same 5% on-chip derate and twice that on the memories' typical views.

The slice's port budgets are split again from the top's use of them at release 1.3 (sign-off of both ECO 2
layouts). On a request or acknowledge pin the top's flop, router and spine wire took at most 574 ps of its 750 ps
(``req_data`` of ``u_slice1``, 176 ps of top slack against the slice's view); at 700 ps outside they keep 126 ps,
and the slice keeps 476 ps inside, where its worst input path, ``req_valid`` into the C0 line register, used 383 ps
(93 ps to spare at 476). Outputs leave flops on both sides of the split. ``fwd_ready`` leaves a merge flop, and the
merge flop and the spine wire took 233 ps of the 400 ps given them; at 330 ps outside they keep 97 ps, and the slice's
egress choice keeps 846 ps, 4 ps less than at release 1.3. In ``shift`` the slice keeps the tester's 2.5 ns.

.. list-table::
   :header-rows: 1

   * - path
     - release 1.3 slack at SS (ps)
     - same cells at 1.176 ns (ps)
     - how it fits
   * - ``fwd_ready[0]`` through its port buffer and 12 cells into the enable of ``u_egr.g_slot[4].u_gate.u_icg``
       (the slice's worst)
     - +75.8 with 850 ps inside
     - +71.8 with 846 ps inside
     - the new split
   * - owner table: ``u_own.state`` to the pending write data ``u_own.data`` (owner write update)
     - +83.0
     - +9.0
     - synthesis at 1.176 ns and repair to the coupling-aware slack
   * - collapse loop: ``s3_hit`` and ``last_idx`` to ``u_clp.reserved`` and ``u_clp.head``; ``u_clp`` to itself
     - +92.3, +98.7, +110.6
     - +18.3, +24.7, +36.6
     - the same, with faster thresholds on the loop
   * - chain table read to the refill copy (``u_fct`` read data to ``u_clp.next2``), with the memory's derate
     - +113.6
     - +39.6
     - fits
   * - owner bank read to way compare and victim choice (bank read data to ``s3_dst``, ``round_robin``)
     - +176.0
     - +102.0
     - fits
   * - the tracker's line compare, over its 26 entries (``TRK_DEPTH`` 26), each with its line and the line that it
       evicts: ``u_trk`` to its own gates, ``s3_hit`` to ``u_trk``
     - +173.6, +193.7
     - +99.6, +119.7
     - fits
   * - top: ``drsp_crd`` and ``dreq_peer_up`` into the die-to-die credit counters (625 ps outside)
     - +146.4, +149.2
     - +72.4, +75.2
     - fits
   * - top: router queue to a slice's ``req_data`` (against the slice's view)
     - +176.0
     - +102.0; the split does not move a path across the pin
     - fits
   * - top: merge to the die-to-die output's write data; merge to itself
     - +203.6, +211.6
     - +129.6, +137.6
     - fits
   * - top: memory test select into the die-to-die buffer's write data, with the memory's derate
     - +211.0
     - +137.0
     - fits

Release 1.3 met setup under coupling by 6.0 ps at the slice and 13.3 ps at the top, and its ECO 2 added cells for it.
At 1.176 ns the same layouts would miss by about 68 ps and 61 ps, which an ECO on a layout built without coupling
cannot recover within the grade's cell limits. The grade therefore times with coupling from placement on.

Flow
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - synthesis
     - the patched RTL (ECO 1's and ECO 4's copies) at 1.176 ns with release 1.3's script: all three thresholds, RVT first
   * - floorplan
     - release 1.3's outline (107.568 x 108.000 um at the slice; the top's follows), macro places and grid. The
       grade's netlist fills 52.9% of the slice's rows, within the 53% target
   * - timing from placement on
     - the router's coupling-aware timer, as the run record Coupling cures trial measured it on the slice: on in
       placement, the tree, routing and the ECO stage, so that every repair aims at the slack under coupling; off
       for the floorplan, the final stage and the views, which time as sign-off does. The router's cures of nets
       that neighbours can throw are on at the slice; at the top they stay off, since without timing windows they
       buffer every net into the slices (4,877 buffers at release 1.0's global route)
   * - thresholds and sizes
     - repair takes LVT and SLVT where slack needs them; the limit is 25% SLVT, and the power goals bound the rest.
       Repair may also resize scan flops within their family (SDFH and SDFL, x1 to x4) at both levels, which
       release 1.3 barred: at the grade's global route the worst path under coupling started at an SDFHx1 that
       drove five loads in 202 ps. A stronger flop shortens its shift link, which hold repair then mends
   * - margins
     - setup repair to 10 ps over the SDC's uncertainty at the slice's tree and 20 ps at the top's, as release 1.3.
       Hold repair aims at 0 ps over
       the SDC's 8 ps and mends only the ends that miss it: under the coupling-aware timer hold slack already holds
       what neighbours take from an early edge, and padding ends that met hold put 399 to 431 delay cells in, one of
       them on the chain table's read enable, whose setup path then missed by up to 79 ps. Release 1.2 read hold at FF
       15 ps lower with coupling than without, so coupled hold at 0 ps leaves sign-off's +5 ps goal. The ECO stage
       keeps 2 ps
   * - global route
     - the chain table blocks M2 to M4 over 28 um of the slice's north edge, and the rowless channel above it carries
       the east-west wires of the logic above the owner banks. There the grade's routes ended one track over M2's
       capacity cut on one to eight gcell edges, with free tracks left on each, at cuts of 0.25, 0.20 and 0.15. The
       grade keeps 0.20 on M2, lets global routing end over the cuts where every such edge has free tracks, and
       requires the routed layout to leave no router violation
   * - pins
     - release 1.3's, read from its floorplans; the pin placer puts the grade's netlist elsewhere within the same
       order, which changed 824 lines of the slice's abstract in the grade's first build
   * - ECO stage
     - the levels' own ECO stage on the routed database, with the timer on, repairs what misses under coupling
       before the final stage and the views; a miss that the coupling estimate of the final layout still finds goes
       back to that stage's settings, not to a later edit of the final layout
   * - order
     - the slice to its views (one corner a session), then the top on them, then both levels' final checks

Power and drop
~~~~~~~~~~~~~~

Power at the storm is energy per cycle times the clock, so at the same activity every dynamic part, the
memories' Liberty power included, rises by 6.3%, while leakage and the specification's fixed memory figures stay.
Release 1.3's slice drew 31.7 mW, so the grade's slice is expected near 33.5 mW with its extra cells and LVT,
under its 35.0 mW goal, and the block near 164 mW, under 172 mW. Drop follows current: release 1.3's slice drop of
0.36% and top drop of 1.03% (the worse of the even and the one-slice storm) become about 0.38% and 1.10%, within
the shares of 0.6% and 1.8% and the sum of 2.4% at peak.

Targets
~~~~~~~

The grade's targets are release 1.3's with ``clk`` at 1.176 ns, and for the grade's configurations (``hn_slice_850``
and ``erciyes_hn_850``): setup at SS without coupling at least +25 ps at both levels, hold at FF at least +5 ps, power
at the storm at most 35.0 mW at the slice and 172 mW for the block. Under coupling (the estimate of section Coupling
analysis) setup at SS and hold at FF and SS are at least 0 ps in ``func`` and ``shift`` at both levels. Flat timing
across the levels meets setup and hold at SS and FF in both modes, and the abstracts of both levels equal release
1.6's.

ECO 3
-----

Release 1.3 holds no spare cell, so any later change of function would need new base layers at both levels. Release
1.5 adds spare gates and flops to the 800 MHz product as a placement ECO on release 1.3's routed layouts (the ECO 2
layouts of both levels), so that a later change can be made in metal alone. The RTL, the netlists' logic, every
start cell and its place, the clock tree, the scan chains, the pins and the outlines stay as they are. The 850 MHz
grade's layouts are not changed and hold no spares.

Spare cells
~~~~~~~~~~~

The spares stand in clusters, each with one cell of every kind and its own ties. The kinds are those that a fix of
this design's control logic most often needs: a changed condition (NAND, NOR, AOI, OAI), a select between two
values (the multiplexer), an inversion or a buffer to restore a slew, a delay for a hold fix, and one more state bit
(the flop).

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - reason
   * - two-input NAND and NOR
     - ``NAND2x1``, ``NOR2x1`` (LVT)
     - the smallest drive that repair allows (the ``xp`` sizes are not used); a gate of either polarity adds or
       removes one term of a condition
   * - AOI and OAI
     - ``AOI21x1``, ``OAI21x1`` (LVT)
     - two levels of a condition in one stage, which covers most fixes of an enable or a qualifier
   * - two-input multiplexer
     - ``AO22x1`` with an ``INVx1`` on the select (LVT), wired as one spare
     - the kit has no multiplexer cell. The inverter drives ``A2`` from the select, so ``A1`` and ``B1`` are the
       data and the select goes to ``B2`` and to the inverter's input: a change connects four pins and the output
   * - inverter
     - ``INVx2`` (LVT)
     - drives the 20 um of wire back from a spare at the reach limit with a slew of 33 ps at SS
   * - buffer
     - ``BUFx2`` (LVT)
     - the smallest buffer in use, to restore a slew or split a load on a new connection. It is a poor hold fix,
       since an LVT buffer adds the least delay at FF: a change that needs hold delay takes the wire's detour or
       the delay cell
   * - delay cell
     - ``HB2xp67`` (RVT)
     - the kit's hold cell, as hold repair used it: 22 to 25 ps at FF with a short load, where the LVT buffer
       gives about half that
   * - flop
     - ``SDFHx1`` (RVT)
     - the design's own flop, so a new state bit has the clock-to-output, setup and hold of its neighbours. It is
       a scan flop, so a change that uses it can join it to the nearest chain in metal (``SI`` from the chain,
       ``SE`` to ``scan_en``) and the design keeps full scan; a non-scan spare would leave every new state bit
       untested. It has only ``QN``, and no reset: a bit with a load enable takes the cluster's multiplexer with
       ``QN`` back through the inverter, and a synchronous clear one more gate, so such a bit uses most of a
       cluster
   * - ties
     - ``TIELOx1``, ``TIEHIx1`` (RVT)
     - the low tie holds every spare input of the cluster; the high tie stands open, so that a change that uses a
       gate with fewer inputs than it has can tie the rest either way

The gates are LVT because a fix lands on a path that already meets its target and may have little slack left:
an LVT gate is about a quarter faster than RVT at SS, and the cluster's leakage is negligible either way. No spare
is SLVT, which keeps the SLVT share as it is.

A cluster holds 12 cells (the multiplexer's two counted apart) in 1.239 um2 and 4.59 um of row. The reach target
is 20 um: every placed cell with a function lies within 20 um of a spare of every kind, measured as wire runs
(Manhattan distance between cell centres). A checkerboard lattice of pitch P puts every point within P/2 of a
lattice point in that measure. A cluster's cells stand up to about 2.5 um from its first cell, and the first cell
moves up to about 1.5 um to a free site, so 4 um is allowed for both and P = 2 (20 - 4) = 32 um.

Clusters are placed in three passes. The first puts one cluster at the densest spot of each control unit, the
10 um bin that holds most of the unit's named cells, which after flat synthesis are mostly its registers (at the slice the tracker's compare (``u_trk``), the collapse
unit (``u_clp``) and the egress choice (``u_egr``), at the top the register block (``u_csr``), the router
(``u_router``) and the merge (``u_merge``)). The second takes the lattice points of the core that have a cell
with a function within P/2 and no unit cluster within P/4. The third adds a cluster at each cell still beyond the
reach, farthest first, which covers the cells beside the memories and at the core's edges. Every spare goes on
sites that only fill or decap covered, so none lies in a memory's halo, in the top's north-south channel or in
the rowless channel above the slice's chain table, which have no rows. The bank channel between the slice's owner
banks holds rows and the bank multiplexers, and its cells could not be reached from outside it (the banks on both
sides are 42 um tall), so its rows take spares like any other.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - placed cells with a function (release 1.3)
     - 27,896
     - 26,789
   * - clusters (unit, lattice, reach)
     - 32 (3, 23, 6)
     - 41 (3, 34, 4)
   * - cells added (spares and ties)
     - 384 (1.38%)
     - 492 (1.84%)
   * - target for cells added
     - 140 to 557 (0.5% to 2%)
     - 134 to 535 (0.5% to 2%)
   * - area added
     - 39.7 um2
     - 50.8 um2

Ties and isolation
~~~~~~~~~~~~~~~~~~

Every input of a cluster's spares is on the cluster's low tie (net ``spare_NN_low``): 21 pins, the multiplexer's
``A2`` aside, which its select inverter drives. Every output is open. The flop's clock, data, scan enable and scan
input are tied low, so it never toggles. It has no reset pin (no ASAP7 scan flop has one) and holds whatever state
it powers up in. No spare is on the clock tree, on a scan chain or behind a clock gate, and every spare is set
don't-touch, so that no later repair or sizing moves or resizes it. A metal-only change clears that setting on the
cells it uses.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change that uses the spares may alter only signal wires and their vias: M2 to M6 and V1 to V5 at the slice, and
M2 to M7 and V1 to V6 at the top, the layers on which the router lays signals (M1 carries only the cells' own
pins, and the tie nets reach the spares' pins by V1). It may not alter a cell, its place or orientation, the fill
and decap, the supply nets on any layer, the M8 and M9 straps or the bumps. Sign-off's ``[frozen]`` ``base_layers``
against release 1.5's layouts finds any change of cell, place or fill. The supply nets and straps are judged by the
grid and drop checks, and the change's configuration lists the signal layers above as the only ones that may
change.

A change frees a spare input by disconnecting it from the cluster's low tie and connecting it to the new net,
uses the output by connecting it to the load, and leaves the tie on the inputs it does not use. In the database
this is a change of connections only. The changed nets lose their wires and are routed again with the incremental
global route and the detailed router on the signal layers above. No placement, fill, repair or sizing command runs,
since each of them moves or adds cells. The router may still move wires of neighbouring nets, clock trunks
included, so the change is timed again at SS and FF with and without coupling before its views are written.

A spare flop that becomes a state bit takes its clock from a leaf net of the clock tree within reach of its cluster
that drives fewer than 45 sinks, as ECO 1's added flops did, or from a gated leaf if its function is gated. It is
then on the clock tree, so that change lists it under ``[frozen]`` ``except`` with its reason, and its scan link and
data path get the same hold check as any other.

Cost
~~~~

The figures come from the kit's Liberty tables (``scripts/spare_figures.py``), with every tied input low and the
multiplexer's ``A2`` high.

.. list-table::
   :header-rows: 1

   * - figure
     - cluster
     - slice
     - top
   * - area
     - 1.239 um2
     - 39.7 um2, 0.90% of the standard cells
     - 50.8 um2, 0.94% of the standard cells
   * - leakage at SS
     - 60.0 nW
     - 1.92 uW
     - 2.46 uW
   * - leakage at TT (the storm's corner)
     - 7.21 nW
     - 0.23 uW
     - 0.30 uW

The spares switch nothing, so their power at the storm is their leakage: the block gains 1.22 uW with four
slices, far below what the power goals leave (slice 32.05 mW against release 1.3's 31.729 mW, block 156.0 mW
against 154.475 mW).

A repair through a spare at the reach limit adds 20 um of wire from the net to the spare and 20 um back. At SS,
with the platform's wire estimate (32.3 ohm and 0.173 fF a um), an RVT ``INVx1`` driving the net (the design's
commonest cell) and another as the load, the driver's extra load costs 28 to 33 ps and slows the spare's input to
70 to 80 ps, the wires add 3 ps, and the spare 31 ps (inverter) to 65 ps (multiplexer select): 67 to 100 ps in all,
78 to 86 ps for the NAND, NOR, AOI, OAI and buffer. A repair fits on a path whose setup slack at SS exceeds that
delay plus the goal's margin (40 ps at the slice, 100 ps at the top) and whose slack under coupling exceeds the
delay. The slice keeps +71 ps at SS in the router's timer (+78.6 ps in sign-off) and +5.4 ps under coupling on its
worst path, so a repair on a path near the worst one must take a spare closer than the reach limit, or restore
the drive with the spare buffer first. How many paths of each unit have the slack for a repair at the limit is
not counted here.

Targets
~~~~~~~

For the ECO 3 configurations (``hn_slice_eco3`` and ``erciyes_hn_eco3``), with the levels' own limits: no start
cell resized (``cells_resized`` 0), spares and ties between 0.5% and 2% of the level's placed cells with a function,
setup at SS at least +40 ps at the slice and +100 ps at the top, hold at FF at least +5 ps, and power at the storm at
most 32.05 mW at the slice and 156.0 mW for the block. The ``[frozen]`` check starts from the ECO 2 layout of each
level and keeps the ports, pins, pin order, outline, placement, logic and clock tree; the spare flops are left out of
the logic and clock tree checks, since they are new registers on no clock. Sign-off's ``cells_added`` leaves out
what ``except`` names, so it counts the spares and ties without the flops. Every cell with a function lies within 20 um of a spare
of each kind. Under coupling setup at SS and hold at FF and SS are at least 0 ps in ``func`` and
``shift``, flat timing across the levels meets setup and hold at SS and FF in both modes, and every own check of
release 1.3 passes on the ECO 3 netlists and layouts, the longest ``clk`` chain staying at 1,713 flops.

ECO 4
-----

Release 1.6 mends four faults of function that release 1.5 shows at its ports, and changes nothing else:

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - requests for one line retried for as long as they come at most three cycles apart
     - a request for the same line as one ahead did no lookup of its own and took that request's retry, and the
       set compare counted a retried request's way as held and its victim as under eviction
     - every request makes its own lookup; a request ahead counts only once it is served (section Hazards in the
       pipeline)
   * - a slice that stops taking requests after an owner write has waited 16 cycles
     - the wait count stayed at 16 after the write was done, and ``req_ready`` stayed low until another write for
       that bank started
     - the wait is counted, and stalls the port, only while the bank's engine holds a write
   * - ``drsp`` sending in the second cycle after ``drsp_peer_up`` falls
     - the egress buffer was read whatever the link state, and a read reaches ``drsp_valid`` two cycles later
     - the read waits for the link
   * - a register write repeated by a core reset just after it
     - after a core reset the core half of the register bridge served the finished access's request level again
     - the core half remembers across a core reset that it served the request level, so a served access is not
       served twice and an unserved one still completes

The mends and their tests are patches in ``eco/eco4``, applied after ECO 1's to the copies under ``build/eco4``;
``rtl/`` and ``tb/`` stay release 1.1's. Each new test fails without its mend: the slice's sign-off fault entries show it for
the slice's two mends on every whole run, and the run record ECO 4 for the top's.

Layout
~~~~~~

The mends touch the pipeline control of all four stages of the slice, the owner-write engines, the die-to-die
egress and the register bridge. Release 1.6 is therefore a new layout of both levels from the patched copy, not an
ECO on release 1.5's databases: it uses the flow that closed the 850 MHz grade (section 850 MHz grade, Flow) at
``clk`` 1.25 ns, with the coupling-aware timer from placement on, release 1.3's outlines, pins, pin order, grid and
bumps. The spare cells of section ECO 3 are then placed into each level's final layout by the same stage and plan.
The abstracts of both levels stay the same as the 850 MHz grade's, so the die takes either. ECO 1's layout stage,
ECO 2 and ECO 3 on release 1.3's layouts are not needed by this layout and are no longer built; their scripts and
patches stay in the tree, and release 1.5 builds them. The 850 MHz grade takes the same patches and is laid out
again, but has had no whole sign-off of that layout, so it is withdrawn from release 1.6.

Targets
~~~~~~~

For the release 1.6 configurations (``hn_slice_eco4`` and ``erciyes_hn_eco4``), with the levels' own limits: setup at
SS at least +40 ps at both levels, hold at FF at least +5 ps, and power at the storm at most 32.05 mW at the slice and
156.0 mW for the block, as for release 1.5. The top's setup goal is release 1.5's slice goal rather than its +100 ps:
in the new layout the top's worst paths are mesh inputs whose zero hold budget takes hold cells at the top's first
flop, as in the 850 MHz grade. Spares and ties lie between 0.5% and 2% of
each level's placed cells with a function, and every cell with a function lies within 20 um of a spare of each kind.
Under coupling setup at SS and hold at FF and SS are at least 0 ps in ``func`` and ``shift``, flat timing across the
levels meets setup and hold at SS and FF in both modes, and every own check of release 1.5 passes on the new
netlists and layouts.

Verification
------------

The RTL is frozen at commit 70aeb7f, once both testbenches covered more than 90% of the lines and branches (slice
100% and 100%, top 99.5% and 98.9%). A later change to the RTL needs a reason from a report, a review finding or a
failing test, recorded in a run record. Since the freeze only simulation-only assertions have changed: the egress
unit's and the merge's are armed once their unit's reset has been asserted and released, and index assertions guard
the two array reads that the equivalence job takes as don't-care beyond their depth. Both netlists stayed
byte-identical (run record RTL assertions armed after reset).

The ownership protocol and the slice pipeline are model-checked at the smallest sizes at which requests collide
(Erciyes-HN protocol models). The models settled four rules that this plan and the interface now state: a miss into
an empty set must not take the way of the request in C3, a request that joins a chain needs only a forward ID,
``req_ready`` must count the request accepted in the same cycle, and an agent answered with a snoop naming itself
reads the line from memory at once. The slice and top testbenches check the design against a reference model written
from this specification and the interface document.

.. list-table::
   :header-rows: 1

   * - figure
     - printed by
     - run
     - definition
     - limit
   * - ``req_per_kcycle``
     - slice testbench
     - storm
     - ``ACQ``\ s accepted per 1,000 cycles over at least 2,000 steady cycles
     - at least 980
   * - ``fwd_per_kcycle``
     - slice testbench
     - storm
     - forwards sent per 1,000 cycles over the same window
     - at least 980
   * - ``fwd_latency_cycles``
     - slice testbench
     - latency
     - worst cycles from ``ACQ`` handshake to ``fwd_valid``, without contention
     - at most 7
   * - ``mreq_per_kcycle``
     - top testbench
     - storm
     - handshakes on the mesh request port per 1,000 cycles
     - at least 980
   * - ``dreq_per_kcycle``
     - top testbench
     - storm
     - messages accepted on the die-to-die request port per 1,000 cycles
     - at least 980

In the storm runs every line is distinct, no eviction occurs and each ``ACK`` returns 16 cycles after its forward. The
top's storm run is the peak workload for power and IR drop.
