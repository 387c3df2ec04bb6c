Surviving mutants of the top testbench
======================================

The mutants check of the top (``signoff run signoff/erciyes_hn.toml --only mutants -j 4``) passed with its scores
exactly at the bars, and the slice's check (``signoff/hn_slice.toml``) passed with one survivor:

::

   erciyes_hn  PASS  mutants  2 of 2 items passed, 1433 s   (26 of 30 over all modules, 14 of 20 in control logic)
   hn_slice    PASS  mutants  2 of 2 items passed, 226 s    (29 of 30 over all modules, 20 of 20 in control logic)

Each survivor was read at its line in the RTL and in the mutated netlist that the check simulates, and judged against
the specification (Erciyes-HN specification, Erciyes-HN interface). Five of them change what the ports can see. Three
of those are now caught by new stimulus in the top testbench; two are not. The other six cannot change any output.
The RTL was not changed.

Survivors that change behaviour
-------------------------------

Mutant 6 inverts slot 0 in the count of used egress slots of ``u_slice3``. With slot 0 occupied the count is one low,
so ``req_ready`` stays high one cycle too long and the egress buffer can take 17 messages, which the specification's
rule (slots in use plus two for each request in flight, at most 16) forbids. No run filled a slice's egress buffer. The
``drsp_hold`` run now does so in each slice: with the ``msnp`` and ``mrsp`` links brought back up without credits,
three snoops and three grants fill the merge, a fourth grant waits in the slice, and eight requests that each evict a
line follow one a cycle. The mutant overwrites a queued grant, and the run fails with an ACQ that is never answered.

Mutants 101 and 108 change the collapse unit's oldest-first select for one pair of tracker entries (10 and 24 in
``u_slice2``, 12 and 24 in ``u_slice3``), so that both entries block each other, or neither, when their heads are done
together. No run had a full tracker with many lines retiring at once. The ``retry`` run now ends with three bursts in
each slice: 26 lines, each with a ``GRANT`` and one ``SNP_FWD`` outstanding, whose ``SNP_FWD`` ACKs come first and whose
``GRANT`` ACKs then come one a cycle, youngest line first. In the second burst the 21 oldest lines finish and new lines
take their place first, so that the order of allocation differs from the order of the entries. No request of a burst
may be retried, and every line must retire. Both mutants stall two lines for good and release forward ID 0 in every
cycle, so the next burst is never answered in full and the model reports a reused forward tag.

Mutant 95 (``u_slice1``) and the slice's mutant 19 also change the oldest-first order, but only between one fixed pair
of entries and only after an event that the ports cannot place on those entries: an eviction that does not use entry 5
(95, entries 5 and 7), or a tracker that an eviction has just filled with its victim in entry 23 (19). The ports then
see the older line's entry come free a few cycles late, so a request in that window could be retried. The new
``oldest_first`` step of the ``retry`` run checks this rule in each slice: ten lines with one forward each are older
than a line with a chain of 27, an eviction follows, and with the tracker full ten new requests must all find an
entry. A copy of the RTL with the comparison inverted for every pair fails this step in all four slices, but mutant 95
passes it, because the step's lines do not put an older single-forward line in entry 5 and the long chain in entry 7.
A test for every pair would need the bench to know which entry holds which line, which the specification does not
state. Both mutants remain survivors and are listed below as misses.

Survivors that cannot change behaviour
--------------------------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason
   * - 16
     - ``hn_tap``: the constant of ``dr_length - 1`` inverted
     - In the mutated netlist this subtraction feeds only the compare for shift position 4. ``dr_length`` is 32, 10 or
       1, so neither 5 (before) nor 4 (after) can occur.
   * - 24
     - ``u_slice2``: chain table write data bit 24 stuck at 1
     - Bits 24 to 13 of the chain table word hold the successor's transaction, and only the forward ID (bits 5 to 0) is
       read back (specification, Collapse). The memory test writes every word before it reads.
   * - 28
     - ``u_slice1``: bit 4 of the tail forward ID written for an eviction in entry 1 stuck at 1
     - An eviction entry holds its ``SNP_INV`` alone. Requests for a line under eviction are retried, so nothing is
       appended to it, and a chain of one forward has no refill. The tail of such an entry is never read.
   * - 90
     - ``u_slice3``: entry 20's tail takes the requester's forward ID when an eviction uses entry 20
     - The same entry kind as mutant 28: an eviction entry's tail is never read.
   * - 97
     - ``u_slice0``: entry 5's second copy keeps its old value when the line retires
     - After a retirement the second copy is either refilled from the chain table in the next cycle, which overrides
       it, or marked invalid. An invalid copy is only compared with arriving ACKs, and the done bit so set is cleared
       when the copy is next filled. The original RTL also leaves an arbitrary value there.
   * - 109
     - ``u_slice2``: owner bank 0 enabled in idle cycles
     - The bank is read at the current request address while no request, write or sweep uses it. Every consumer of the
       bank's read data samples it in the cycle after its own read, so only power changes.

These verdicts come from reading the RTL and the mutated netlist. The check's own proof did not show any of them to
be equivalent, so they stay in its count as survivors.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - top, all modules
     - 26 of 30
     - 27 of 30 (16, 24, 28 survive)
   * - top, control logic
     - 14 of 20
     - 16 of 20 (90, 95, 97, 109 survive)
   * - slice, all modules
     - 29 of 30
     - 29 of 30 (slice testbench unchanged)
   * - slice, control logic
     - 20 of 20
     - 20 of 20
   * - top testbench, twelve runs
     - PASS (the mutants check's runs with no mutant)
     - PASS, 17 of 17 items
   * - top coverage, lines and branches
     - not rerun
     - 99.5 % and 98.9 % (at least 90)

The after run drew the same 50 mutants (1358 s). The RTL then gained assertions on the main line (run record RTL
assertions armed after reset); the mutants check repeated on that RTL with this testbench gave the same 27 of 30 and
16 of 20 with the same survivors (1389 s), and the twelve runs passed on it with their assertions on (17 of 17
items, the same figures). The bench and coverage figures come from
``signoff run signoff/erciyes_hn.toml --only bench,coverage -j 4`` on the new testbench; the storm run's figures did
not move (``bench_mreq_per_kcycle`` and ``bench_dreq_per_kcycle`` 1000, ``bench_cycles`` 7400). With no mutant on,
the twelve runs take about 35 s of CPU together in the mutated netlist, up from about 30 s, inside the 40 s that the
check allows.

Misses and checks not run
--------------------------

- Mutant 95 of the top and mutant 19 of the slice survive. Each reorders the retirement of one pair of tracker
  entries in a narrow state; no run of either testbench sees the few cycles by which an entry comes free late.
- The six verdicts of no behavioural change are reasoned, not proved.
- The slice's mutants check was not repeated on the RTL with the new assertions; its testbench did not change.
- Coverage after the rebase onto the RTL with the new assertions was not rerun.
