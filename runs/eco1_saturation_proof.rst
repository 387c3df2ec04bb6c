Counter saturation proof
========================

The register block of release 1.2 (``hn_csr`` with the ECO 1 patch) holds thirteen event counters.
``RETRY_COUNT`` s, ``DROP_COUNT`` s and ``PARITY_COUNT`` saturate at 2^32 - 1, and ``FWD_COUNT`` s wraps (Erciyes-HN
interface, Register port). No simulation reaches 2^32 events, so these counters rest on an unbounded proof.
``make eco1-proof`` runs it on the patched RTL that ``make eco1-sources`` makes, and fails unless every assertion is
proven and every cover is reached.

What is proved
--------------

A checker is bound into ``hn_csr`` (``eco/formal/hn_csr_counters.sv``). After each ``clk`` edge it compares every
counter with the counter's value and inputs at that edge. A clear is a write that the register bridge executes
(``write``) to the address it captured for the access (``addr_c``). The checker decodes that address itself and
does not take the block's own decode.

.. list-table::
   :header-rows: 1

   * - assertion
     - at the edge
     - after the edge
     - counters
   * - ``cleared``
     - ``rst_n`` low or a clear, with or without an event
     - 0
     - 13
   * - ``held``
     - no reset, no clear, no event
     - unchanged
     - 13
   * - ``counted``
     - no reset, no clear, an event below 2^32 - 1
     - one more
     - 13
   * - ``saturates``
     - no reset, no clear, an event at 2^32 - 1
     - 2^32 - 1
     - 9 (retry, drop, parity)
   * - ``wraps``
     - no reset, no clear, an event at 2^32 - 1
     - 0
     - 4 (forward)
   * - ``low_full_tracks``
     - every edge
     - ``low_full`` is set exactly when the low half is all ones
     - 13
   * - ``saturated_tracks``
     - every edge
     - ``saturated`` is set exactly at 2^32 - 1
     - 9
   * - ``decode_tracks``
     - every edge
     - the block's registered decode (``counter_hit``, ``sel_parity_count``) agrees with the checker's
     - 13

With one assertion on the checker's own start flags this makes 88 assertions. The last three rows are helper
invariants, without which the induction does not close. Beside each of the first five assertions stands a cover, 52 in
all, that a bounded run must reach: a clear that meets an event on a non-zero count, a hold of a non-zero count, an
increment that carries into the high half, and an event at 2^32 - 1. None of the assertions is therefore proven for
want of a trace.

Assumptions
-----------

- The block is taken alone and every input is free at every step. Both ``clk`` and ``reg_clk`` are free
  (multiclock mode), so their edges come in any order and ratio, and ``rst_n``, ``reg_rst_n``, ``scan_en``, the
  register port and the event inputs can change at any step. This is wider than the design's own timing.
- The two clock gates use the project's model of the kit's clock gate cell, the one that the netlist simulations
  use, which latches the enable while the clock is low.
- The proof starts from any state in which each counter's lookahead flops agree with its count, and every other flop
  is free. Every state after a core reset is such a state, so the proof holds from the first core reset on. The
  power-up state before that reset is not covered.
- Steps are checked from the second ``clk`` edge on, because the checker's copy of the captured address is known only
  after the first.
- A write is the block's own strobe ``write``. That it follows the register port's handshake is left to the
  testbench, and so are the read path (the read multiplexer and the read data's transfer into ``reg_clk``) and the
  sources of the event inputs in the slices.

Engine and results
------------------

Yosys 0.69 read the RTL with its built-in SystemVerilog frontend, and SBY 0.68 ran two tasks with at most three
processes at once. The task ``kind`` is k-induction with Yices 2.7.0 at depth 4, with the base case checked over
four steps. The induction closes well within that depth, and a trial at depth 1 also passed. The task ``cover`` is a
bounded cover run at depth 8, also with Yices.

::

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   task kind: 88 of 88 assertions proven
   task cover: 52 of 52 covers reached
   eco1-proof: every counter property proven in kind, every cover reached

.. list-table::
   :header-rows: 1

   * - task
     - engine
     - result
     - wall time
   * - ``kind``
     - k-induction, Yices
     - 88 of 88 proven
     - 3 s
   * - ``cover``
     - bounded cover, Yices
     - 52 of 52 reached
     - 17 s
   * - ``pdr``
     - PDR, ABC
     - 88 of 88 proven
     - 1,429 s
   * - ``make eco1-proof``
     - ``kind`` and ``cover`` side by side
     - pass
     - 19 s

The task ``pdr`` proves the same assertions with ABC's PDR engine on the same model, as a second method beside the
induction. It took 24 minutes, so ``make eco1-proof`` runs it only with ``ECO1_PROOF_TASKS="kind pdr"``. It was run so
once and passed:

::

   task kind: 88 of 88 assertions proven
   task pdr: 88 of 88 assertions proven
   task cover: 52 of 52 covers reached
   eco1-proof: every counter property proven in kind pdr, every cover reached

Bad input
---------

``make eco1-proof-rejects`` copies the patched RTL, deletes ``&& !parity_saturated`` from the parity counter's
increment, and runs the same tasks on the copy. It passes only if that run ends as a failure, not as an error or an
undecided proof, and if ``u_parity.saturates`` is the one failed assertion of each proof task. Its run took 19 s:

::

   summary: engine_0 (smtbmc yices) returned FAIL for basecase
   summary:   failed assertion hn_csr.\u_counters.u_parity.saturates at hn_csr_counters.sv:59.9-59.41 step 3
   task kind: 0 of 88 assertions proven
   task cover: 52 of 52 covers reached
   eco1-proof-rejects: the proof fails on u_parity.saturates in kind, as it must

The counterexample starts at 2^32 - 1, which the proof's start allows, and wraps to 0 on the next parity error. With
``ECO1_PROOF_TASKS="kind pdr"`` the PDR engine failed the same assertion in 24 s, and the target passed. The cover
task still reaches its covers on the copy, because a cover run does not judge the assertions. The proof target itself
was also run once on the broken copy and failed, and both targets failed with the formal tool taken off the path
(exit status 127 and no status table).
