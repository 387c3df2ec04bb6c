Erciyes-HN interface
====================

Erciyes-HN is seen from outside as five message channels to the mesh and the other die, a register port, a test
access port and the scan pins. This document specifies every port, message, register and ordering rule that an
agent, the mesh stop or the die-to-die link can observe. Figures are in cycles of ``clk`` unless a clock is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.25 ns
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``mreq_valid``, ``mreq_data``
     - 1, 96
     - in
     - ``clk``
     - mesh request channel (``ACQ`` and ``ACK``)
   * - ``mreq_ready``
     - 1
     - out
     - ``clk``
     - driven from a flop; a transfer takes place in a cycle with valid and ready high
   * - ``msnp_valid``, ``msnp_data``
     - 1, 104
     - out
     - ``clk``
     - mesh snoop channel (``SNP_FWD`` and ``SNP_INV`` to agents 0 to 63)
   * - ``msnp_crd``
     - 1
     - in
     - ``clk``
     - one credit for each cycle in which it is high
   * - ``msnp_up``, ``msnp_peer_up``
     - 1, 1
     - out, in
     - ``clk``
     - link state of the snoop channel
   * - ``mrsp_valid``, ``mrsp_data``
     - 1, 104
     - out
     - ``clk``
     - mesh response channel (``GRANT`` and ``RETRY`` to agents 0 to 63)
   * - ``mrsp_crd``
     - 1
     - in
     - ``clk``
     - one credit a cycle
   * - ``mrsp_up``, ``mrsp_peer_up``
     - 1, 1
     - out, in
     - ``clk``
     - link state of the response channel
   * - ``dreq_valid``, ``dreq_data``
     - 1, 96
     - in
     - ``clk``
     - die-to-die request channel (``ACQ`` and ``ACK`` from remote agents)
   * - ``dreq_crd``
     - 1
     - out
     - ``clk``
     - one credit a cycle, granted by this block
   * - ``dreq_up``, ``dreq_peer_up``
     - 1, 1
     - out, in
     - ``clk``
     - link state of the die-to-die request channel
   * - ``drsp_valid``, ``drsp_data``
     - 1, 104
     - out
     - ``clk``
     - die-to-die response channel (every message to agents 64 to 127)
   * - ``drsp_crd``
     - 1
     - in
     - ``clk``
     - one credit a cycle
   * - ``drsp_up``, ``drsp_peer_up``
     - 1, 1
     - out, in
     - ``clk``
     - link state of the die-to-die response channel
   * - ``reg_clk``
     - 1
     - in
     -
     - register port clock, 20 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - register port reset, active low
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 1, 1, 16, 32
     - in
     - ``reg_clk``
     - register request, four-phase
   * - ``reg_ack``, ``reg_rdata``
     - 1, 32
     - out
     - ``reg_clk``
     - register acknowledge and read data
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``
     - 1
     - in
     - ``jtag_tck``
     - IEEE 1149.1 test access port, 20 ns
   * - ``jtag_trst_n``
     - 1
     - in
     - async
     - TAP reset, active low, also with ``jtag_tck`` stopped
   * - ``jtag_tdo``
     - 1
     - out
     - ``jtag_tck``
     - changes on the falling edge of ``jtag_tck``
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - in
     - static
     - low in functional mode, high for scan shift
   * - ``scan_in``, ``scan_out``
     - 20, 20
     - in, out
     - ``clk``
     - scan chains: 0 to 15 through a slice (four each) and then the top, 16 to 19 through the top

The ``*_up`` outputs and ``mreq_ready`` are driven from flops. Every output of the five channels leaves a flop.

Messages
--------

A request (``mreq_data``, ``dreq_data``) is 96 bits and a message (``msnp_data``, ``mrsp_data``, ``drsp_data``)
is 104 bits. A message is a request body with a destination agent and a parity bit in front.

.. list-table::
   :header-rows: 1

   * - field
     - request bits
     - message bits
     - content
   * - ``parity``
     -
     - 103
     - even parity: the XOR of bits 103 to 0 is zero
   * - ``dst``
     -
     - 102:96
     - destination agent
   * - ``opcode``
     - 95:92
     - 95:92
     - message type
   * - ``src``
     - 91:85
     - 91:85
     - requesting agent (see the opcode table)
   * - ``txn``
     - 84:73
     - 84:73
     - transaction ID of the requester
   * - ``line``
     - 72:39
     - 72:39
     - line address, physical address bits 39 to 6
   * - ``tag_slice``
     - 38:37
     - 38:37
     - forward tag, slice
   * - ``tag_fid``
     - 36:31
     - 36:31
     - forward tag, forward ID within the slice
   * - ``user``
     - 30:0
     - 30:0
     - carried from the ``ACQ`` into every message that answers it

.. list-table::
   :header-rows: 1

   * - opcode
     - value
     - channel in
     - channel out
     - meaning
   * - ``ACQ``
     - 1
     - ``mreq``, ``dreq``
     -
     - ``src`` asks for ownership of ``line``; ``txn`` and ``user`` are its own; the tag is ignored
   * - ``ACK``
     - 2
     - ``mreq``, ``dreq``
     -
     - the forward named by the tag is complete; every other field is ignored
   * - ``SNP_FWD``
     - 8
     -
     - ``msnp`` or ``drsp``
     - ``dst``, the current owner, must send the line to ``src`` quoting ``txn`` and the tag
   * - ``SNP_INV``
     - 9
     -
     - ``msnp`` or ``drsp``
     - ``dst`` must write ``line`` back to memory and give it up, then ``ACK`` the tag
   * - ``GRANT``
     - 10
     -
     - ``mrsp`` or ``drsp``
     - ``dst`` (the requester) owns ``line`` and reads it from memory; ``src`` is the memory agent
   * - ``RETRY``
     - 11
     -
     - ``mrsp`` or ``drsp``
     - ``dst`` must send its ``ACQ`` again; no ``ACK`` follows

In a ``SNP_FWD`` and a ``GRANT`` the fields ``txn`` and ``user`` are those of the ``ACQ`` that it answers; in a
``SNP_FWD`` ``src`` is that ``ACQ``'s requester. In a ``SNP_INV`` ``src`` is the memory agent, and ``txn`` and
``user`` are those of the ``ACQ`` that caused the eviction. A ``RETRY`` repeats the ``ACQ``'s ``src``, ``txn``,
``line`` and ``user``, with ``dst`` equal to ``src``, and carries the slice's tag with forward ID 0. Agents 0 to 63 are on this mesh half and 64 to 127 are remote
agents, whose own IDs on the other die the remap table gives.

Ownership protocol
------------------

Each slice records one owner for each line that it tracks, or none, in which case memory owns the line. An
``ACQ`` for line X from agent R is answered with exactly one forward:

- ``GRANT`` to R when memory owns X;
- ``SNP_FWD`` to the owner O when X has one and no forward for X is outstanding;
- ``SNP_FWD`` to the requester of the most recent forward for X when forwards for X are outstanding;
- ``RETRY`` to R when the slice lacks a resource (see below).

R is recorded as the owner at once. Every ``GRANT`` and ``SNP_FWD`` carries a forward tag and is closed by
exactly one ``ACK`` of that tag, sent by R once it holds the data. A ``SNP_INV`` is closed by the ``ACK`` of the
evicted owner. An ``ACK`` whose tag is not outstanding is dropped and counted.

An agent that is the recorded owner of X must answer a ``SNP_FWD`` for X with the data even if it has written X back
and dropped it since: it completes the write-back, reads X from memory and forwards it. This also holds when the
forward's ``src`` is the agent itself. No message tells the block that an agent dropped a line.

An agent that dropped X and asks for it again may therefore receive, as the answer to its own ``ACQ``, a ``SNP_FWD``
whose ``src`` is itself. It must answer that snoop at once by reading X from memory, and must not wait for data from
an earlier owner, or it deadlocks. To tell the two cases apart, an agent relies on the rule that the snoops that a
slice sends to one agent for one line arrive in the order in which they were sent: the mesh and the die-to-die link
must keep that order.

A requester must be able to receive a ``SNP_FWD`` for a line that it has asked for but not yet received, and must
forward the line only after it has received it and its own use is complete. The order of the ``ACK``\ s for
different forwards is free.

The owner table holds two ways for each of 1,024 sets in each slice. A line that misses in a full set evicts a way
chosen round robin among those that no tracker entry and no served request ahead in stages C1 to C3 holds; a request
that would evict advances the round robin even when it is retried. The victim's owner receives ``SNP_INV`` and the
requester its ``GRANT``, in either order, since they concern different lines. When both ways are held, the ``ACQ`` is
answered with ``RETRY``. A request for a line that is being evicted is answered with ``RETRY`` until the owner's
``ACK`` for the ``SNP_INV`` has arrived.

A ``RETRY`` is sent when, at the time the request reaches stage C3, the slice lacks the resources that the request
needs, both ways of the set are held, or the line is under eviction. A request that joins a line's chain needs a free
forward ID; one that starts a line needs a free tracker entry and a forward ID; one that also evicts needs two of
each. A forward's ID comes free once it and every older forward of its line have been acknowledged. A request that
follows a served request for the same line within three cycles is chained behind it. A retried request, apart from
that, changes nothing for the requests behind it: they are judged as if it had not been sent, so every ``RETRY`` has
one of the causes above. There is no bound on the number of retries of one request while other lines keep the set
held; the top testbench reports the worst count that it saw.

Ordering
--------

A request message whose opcode is neither ``ACQ`` nor ``ACK`` is accepted and dropped. A ``dreq`` message that
arrives without a credit while the ingress buffer is full is dropped without a flag.

Requests to one line are served in the order in which the slice accepts them. Each slice accepts one request a
cycle. A line belongs to the slice given by the XOR of its seventeen two-bit fields (line bits 1:0, 3:2 and so on to
33:32). The router keeps a queue for each source and slice, so requests from ``mreq`` and ``dreq`` to the same line
that the router takes in the same cycle are ordered ``mreq`` first. Requests to different lines are not ordered with each other, and
their messages may leave in any order. Messages on one channel leave in the order in which a slice issued them for
that channel. From the router on, ``ACK``\ s have queues of their own and never wait behind ``ACQ``\ s. In the die-to-die ingress
buffer both keep their arrival order, so an ``ACK`` can wait behind an ``ACQ`` at the buffer's head. That ``ACQ`` waits
only for its slice's queue, which drains because a slice answers every ``ACQ`` (with ``RETRY`` when it lacks
resources) as long as the receivers drain, as the rule below requires.

Credit links
------------

The four channels ``msnp``, ``mrsp``, ``drsp`` (this block sends) and ``dreq`` (this block receives) are credit
links. Each has two link-state signals: ``L_up``, driven by this block, and ``L_peer_up``, driven by the other end.
The link is up while both are high.

- The sender sends a message only with a credit, and holds no credits while the link is down.
- The receiver ignores ``valid`` while its own side is down.
- When the link comes up, the receiver grants its free buffer space, one credit a cycle, and afterwards one credit
  for each entry that it frees.
- A message sent in a cycle in which the sender sees the link down is lost; so is every message in the receiver's
  buffer when the receiver is reset.

This block's sender side (``msnp_up``, ``mrsp_up``, ``drsp_up``) is up from the second cycle after the core reset
has ended and the slices have cleared their owner tables. Its receiver side, ``dreq_up``, is up under the same
condition. All four ``*_up`` outputs are low while a memory test runs. ``PORT_EN`` does not take ``dreq`` down: while it
is clear, ``dreq`` messages fill the ingress buffer and no credit is returned until it is set. The block may still
grant or send in the cycle after the peer's signal falls, and it counts a credit granted in the first cycle in which
both signals are high. The ingress buffer holds 128 requests, so ``dreq_crd`` grants 128
credits after a reset of either end.

Receivers of ``msnp``, ``mrsp`` and ``drsp`` must take messages and return credits without waiting for anything that
this block is to accept on ``mreq`` or ``dreq``. A receiver that waits for an agent's ``ACK`` before it frees a
snoop buffer can deadlock the block: the ``ACK`` may queue behind an ``ACQ`` that waits for a full slice queue.

The mesh request channel ``mreq`` is valid/ready: ``mreq_ready`` is low while the core is in reset, while the
owner tables are cleared, while a memory test runs and while the port-enable register is clear.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - effect on the rest
   * - ``rst_n``
     - every flop of the ``clk`` domain (slices, router, merge, buffers, remap table, registers, MBIST controller)
       but the register bridge's acknowledge level, which only ``reg_rst_n`` clears
     - every request, forward and buffered message in flight is lost; all four links go down and come up again
       after the owner tables are cleared (256 cycles); a register access waits and completes after the reset; the
       TAP keeps its state but reads the MBIST status as cleared. A core reset in about the first three
       ``jtag_tck`` cycles after the Update-DR that starts a memory test may let the test run after the reset, and
       the links then come up after it (2,828 cycles after the reset)
   * - ``reg_rst_n``
     - the register port bridge, on both sides of the crossing (the ``clk`` side through a synchronizer)
     - an access in progress is abandoned: ``reg_ack`` falls, and a write may or may not have taken place; the core
       carries on
   * - ``jtag_trst_n``
     - the TAP controller and its registers, asynchronously
     - the TAP goes to Test-Logic-Reset; a memory test in progress runs to its end

Each reset is held for at least two cycles of its own clock. ``rst_n`` and ``reg_rst_n`` act within five cycles of
their own clock after they fall, and that clock must run; a transfer taken in those cycles is lost with the rest.
The first transfer after a reset is accepted once the port's ready, credit or ``*_up`` signal says so; a transfer
offered earlier is refused.

Register port
-------------

An access starts when ``reg_req`` rises, with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable until ``reg_ack``
rises. ``reg_rdata`` is valid while ``reg_ack`` is high. ``reg_req`` then falls and ``reg_ack`` follows. Addresses
are byte addresses of 32-bit registers; an access to an unmapped or unaligned address reads zero, writes nothing
and sets no flag. Write data bits above a register's width are ignored, and a write to a counter clears it whatever the data. A clear
takes precedence over an increment in the same cycle. Where several remap entries hold the same remote ID, the lowest
entry wins.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - read
     - 0x484E0002
     - block identity and version
   * - 0x0004
     - ``CTRL``
     - read, write
     - 0
     - bit 0 ``PORT_EN``: the request ports are open
   * - 0x0008
     - ``MEM_AGENT``
     - read, write
     - 0
     - bits 6:0, the memory agent named in ``GRANT`` and ``SNP_INV``
   * - 0x000C
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - bit 0 ``CFG_REFUSED``: a configuration write arrived while ``PORT_EN`` was set; bit 1 ``REMAP_MISS``: a
       ``dreq`` message came from a remote agent with no remap entry; bit 2 ``PARITY_ERR``: a ``dreq`` request failed its
       parity check in the ingress buffer and was dropped; bit 8 ``READY``: the owner tables are clear (read only; it reads 0 from the start of a memory test until the
       owner tables are cleared after it)
   * - 0x0010 + 4 s
     - ``RETRY_COUNT`` s
     - read, write to clear
     - 0
     - ``RETRY`` messages sent by slice s (0 to 3), saturating at 2^32 - 1
   * - 0x0020 + 4 s
     - ``DROP_COUNT`` s
     - read, write to clear
     - 0
     - ``ACK``\ s dropped by slice s, saturating
   * - 0x0030 + 4 s
     - ``FWD_COUNT`` s
     - read, write to clear
     - 0
     - forwards (``GRANT``, ``SNP_FWD``) sent by slice s, wrapping
   * - 0x0040
     - ``PARITY_COUNT``
     - read, write to clear
     - 0
     - ``dreq`` requests that failed their parity check in the ingress buffer and were dropped (the events that set
       ``PARITY_ERR``), saturating at 2^32 - 1
   * - 0x0100 + 4 i
     - ``REMAP`` i
     - read, write
     - 0
     - bit 7 valid, bits 6:0 the remote agent's own ID; local agent 64 + i stands for it

``MEM_AGENT`` and the ``REMAP`` entries are configuration: a write to them while ``PORT_EN`` is set is refused and
sets ``CFG_REFUSED``. A ``dreq`` message's ``src`` is replaced by 64 + i of the valid entry i that holds it; a
message without a matching entry is dropped and sets ``REMAP_MISS`` (an ``ACQ`` so dropped is never answered, and an
``ACK`` so dropped does not count in ``DROP_COUNT``). A
``drsp`` message's ``dst`` (64 + i) is replaced by entry i's remote ID, and its parity is computed afresh. A message
still in the block when ``MEM_AGENT`` or a ``REMAP`` entry is written may carry the old or the new value.

Release 1.2 adds ``PARITY_COUNT`` and reads version 2 in ``ID``. Release 1.1 reads 0x484E0001 in ``ID`` and zero
at 0x0040, where a write does nothing. Like the other counters, ``PARITY_COUNT`` is cleared by the core reset and kept
through a reset of the register port alone.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``jtag_tck`` runs at up to 50 MHz (20 ns).
``jtag_tms`` and ``jtag_tdi`` are sampled on the rising edge of ``jtag_tck`` and ``jtag_tdo`` changes on the falling
edge, so a tester changes TMS and TDI after a falling edge and strobes TDO at the next rising edge. ``jtag_tdo`` is
driven low outside the Shift-IR and Shift-DR states, since the block has no three-state output. ``jtag_trst_n`` low
puts the controller in Test-Logic-Reset at once, also with ``jtag_tck`` stopped, and after its release the controller
stays there for two rising edges of ``jtag_tck``. Five cycles with TMS high reach Test-Logic-Reset from any state as
well.
Test-Logic-Reset selects ``IDCODE``.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - length
     - captured
     - effect of Update-DR
   * - ``IDCODE``
     - 0b0001
     - identification
     - 32
     - 0x0484E001 (version 0, part 0x484E, manufacturer field 0x000 for the integrator to set)
     - none
   * - ``MBIST_CTRL``
     - 0b1000
     - memory test start
     - 1
     - 0
     - 1 starts a memory test of all 24 macros; 0 does nothing
   * - ``MBIST_STATUS``
     - 0b1001
     - memory test status
     - 10
     - the status below
     - none
   * - ``BYPASS``
     - 0b1111 and every other code
     - bypass
     - 1
     - 0
     - none

The instruction register captures 0b0001. Every register shifts least significant bit first: the bit captured in
position 0 appears on ``jtag_tdo`` during the first shift cycle, and the value on ``jtag_tdi`` in the last shift
cycle lands in the highest position. Instruction codes are therefore shifted in with bit 0 first.

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1

   * - bit
     - name
     - content
   * - 0
     - ``done``
     - the last test has finished
   * - 1
     - ``fail``
     - OR of bits 9 to 2
   * - 2 + e
     - ``fail_e``
     - engine e found a mismatch in one of its macros

.. list-table:: Memory test engines
   :header-rows: 1

   * - engine
     - status bit
     - macros (instances below ``erciyes_hn``)
   * - 0 to 3
     - 2 to 5
     - slice ``u_slice<e>``: owner banks ``u_own.g_engine[0]`` to ``[3].u_bank.u_ram`` (``fakeram_256x64``) and the
       chain table ``u_fct.u_rf.u_rf`` (``fakeregfile_64x64``)
   * - 4
     - 6
     - die-to-die ingress buffer, low word, ``u_d2d_in.u_rf_lo.u_rf`` (``fakeregfile_128x64``)
   * - 5
     - 7
     - die-to-die ingress buffer, high word, ``u_d2d_in.u_rf_hi.u_rf``
   * - 6
     - 8
     - die-to-die egress buffer, low word, ``u_d2d_out.u_rf_lo.u_rf``
   * - 7
     - 9
     - die-to-die egress buffer, high word, ``u_d2d_out.u_rf_hi.u_rf``

The status reads all zeros from a reset until the synchronized ``done`` of a test has risen, and then holds until the
next start. A core reset clears the controller's result, so the status reads zeros again after ``rst_n``.
``jtag_trst_n`` does not clear it: the TAP takes the controller's held result again three TCK cycles after it leaves
reset.

Memory test
~~~~~~~~~~~

A test runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) at speed on ``clk`` on all 24 macros at
once. Each slice engine drives its four owner banks in lockstep and its chain table with the banks' first 64
addresses, with a read and a write in separate cycles; the controller drives the four die-to-die buffers, with a
read and a write in the same cycle. Each engine compares every word read with the value expected and keeps one fail
bit. At the start the block closes its request ports and takes every link down, and after ``done`` the slices
clear their owner tables again (256 cycles), after which the ports and links come up. A start while a test runs is
ignored. A request already queued in the router when a test starts is delivered after it, and a ``drsp`` message
issued during a test is lost, so a test is run only with the block idle.

Before the first instruction, ``clk`` runs at 1.25 ns, ``rst_n`` has been released and the owner tables are clear
(``STATUS.READY``, or the links up). The sequence below is the tester pattern, each step from Run-Test/Idle back to
Run-Test/Idle. TMS and TDI are listed in the order of the TCK cycles.

.. list-table::
   :header-rows: 1

   * - step
     - TCK
     - TMS
     - TDI
     - TDO, in the shift cycles
   * - TAP reset
     - 6
     - 1 1 1 1 1 0
     - 0
     -
   * - instruction ``MBIST_CTRL``
     - 10
     - 1 1 0 0, 0 0 0 1, 1 0
     - 0 0 0 0, 0 0 0 1, 0 0
     - 1 0 0 0
   * - start
     - 6
     - 1 0 0, 1, 1 0
     - 0 0 0, 1, 0 0
     - 0
   * - instruction ``MBIST_STATUS``
     - 10
     - 1 1 0 0, 0 0 0 1, 1 0
     - 0 0 0 0, 1 0 0 1, 0 0
     - 1 0 0 0
   * - wait in Run-Test/Idle
     - 200
     - 0
     - 0
     -
   * - read the status
     - 15
     - 1 0 0, 0 0 0 0 0 0 0 0 0 1, 1 0
     - 0
     - bits 0 to 9 of ``MBIST_STATUS``

The test starts at the Update-DR of the start step. A pass reads 1 followed by nine zeros (0x001). A fault in engine
e reads 1, 1, and a 1 in shift cycle 3 + e, for example 0x023 for a fault in ``u_slice3`` and 0x043 for one in
``u_d2d_in.u_rf_lo.u_rf``. Instead of the wait, the read step can be repeated until bit 0 is 1; each read takes 15
TCK and returns all zeros before ``done``.

The slice engines set the test time: 256 writes, four elements of 256 reads and 256 writes, and 256 reads, 2,560
cycles, and seven cycles of handshake make 2,567 ``clk`` cycles from the controller's start to ``done``. The
die-to-die buffers take 768 cycles within them. ``done`` reaches the TAP three TCK cycles after it rises. The
Capture-DR of the status read must therefore come at least 2,570 ``clk`` cycles and four TCK cycles after the
Update-DR of the start, which is 165 TCK at the 1.25 ns and 20 ns clocks. Between the two stand 13 TCK of the steps
themselves, so a wait of 152 TCK is the least that sees ``done``; ``make mbist-netlist`` reads the status after waits
of 152 and 150 TCK and holds the first to ``done`` and the second to all zeros. The pattern waits 200, which leaves
48 TCK (0.96 us) for the phase of the clocks and lets ``clk`` run at up to 1.62 ns. The whole pattern takes 247 TCK
(4.94 us), and 241 from the first instruction to the end of the read.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are high and every clock runs at 10 ns. Chains 0 to 15 run through a
slice (slice s holds chains 4 s to 4 s + 3) and then through a segment of the top's ``clk`` flops to ``scan_out``.
Chains 16, 17 and 19 hold the rest of the top's ``clk`` flops, and chain 18 holds the ``reg_clk`` flops. In
release 1.1 the nineteen ``clk`` chains hold the same number of flops to within one. Release 1.2 adds the 35 flops
of ``PARITY_COUNT`` and its decode to chain 12, which then holds 1,713. No chain holds more than 1,750. The TAP is not
scanned. Each scan flop's output is inverted from its scan input, so the value at ``scan_out`` is the value shifted
in, inverted once for each flop of the chain.
