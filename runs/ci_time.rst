CI run time
===========

CI ran its eight checks one after another and took 32 min 8 s on commit 8d131cc (``CI=true make test`` from an
empty build folder). The top's function check alone took 1,288 s of the 1,928 s. Its mutants check reads the RTL
(about 80 s), then builds the netlists that its proofs use in two single-threaded processes (7.4 to 9.7 minutes in these
runs), and only then proves and simulates the mutants in parallel. The proofs of the last surviving mutants run on
their own for the final two minutes. The bench and coverage checks run beside it within the same run and end first.
About ten minutes of this check run on one or two cores at any thread count, and CI can't end sooner than it does.

The checks now run side by side under ``make -j 2``. The top's function check starts first on 11 cores, and the
other seven take 4 cores each, one after another beside it: sign-off's ``-j``, the threads of synthesis, layout and
the equivalence proof. The slice is synthesized and placed once by ``ci-place-hn_slice``. The four checks that read
the placed slice wait for it and are not started if it fails, in which case they are reported as not run and fail.
Each check still runs in a make of its own and writes ``build/ci/logs/NAME.log``. A line is printed as each check
ends, and the summary gives the last 40 lines of every failure and 10 of every listed miss, then the totals.
Synthesis at 4 threads writes the same netlist as at 8 (the same SHA-256), and both function checks keep the same
surviving mutants as before.

.. list-table::
   :header-rows: 1

   * - check
     - cores before
     - before (s)
     - cores now
     - trial 1 (s)
     - trial 2 (s)
   * - ci-function-erciyes_hn
     - 8
     - 1,288
     - 11
     - 1,118
     - 1,209
   * - ci-function-hn_slice
     - 8
     - 266
     - 4
     - 394
     - 422
   * - ci-place-hn_slice
     - 8 synthesis, 4 layout
     - 42
     - 4
     - 42
     - 37
   * - ci-equivalence-hn_slice
     - 8
     - 41
     - 4
     - 76
     - 30
   * - ci-early-hn_slice
     - sign-off's own (six sessions)
     - 161
     - 4
     - 279
     - 332
   * - ci-early-erciyes_hn
     - sign-off's own (six sessions)
     - 123
     - 4
     - 124
     - 124
   * - ci-floorplan-hn_slice, ci-floorplan-rejects
     - 1
     - 6
     - 1
     - 5
     - 8
   * - whole run (wall)
     -
     - 1,928
     -
     - 1,124
     - 1,216

Both trials ran ``.ci/run`` in a clean clone with an empty home folder and ``CI=true``. Trial 1 was this change on
8d131cc, and trial 2 was this change on 8ff872d (with the larger outlines). Trial 1 ended with::

   checks ended after 1118 s
   ci: 8 passed, 0 failed

Trial 2 printed ``checks ended after 1210 s`` and the same totals. The seven other checks took 920 s in trial 1 and
953 s in trial 2, so the top's function check sets the time.

The machine was shared with other runs throughout (placement, routing, sign-off and mutants runs of 4 to 8 threads
each). The one-minute load on its 15 cores had a median of 15.5 (at most 22.7) in the run before, 18.6 (22.7) in
trial 1 and 20.9 (27.4) in trial 2. In trial 2 the run's own processes used 4.3 cores on average and 8 at most,
although 12 to 15 of them were ready to run while the mutants were proved. The time on a machine of CI's own is
therefore expected to be shorter, but it has not been measured.

Sign-off compiles each testbench with four compile jobs whatever its ``-j`` is, and its early runs export the layout
with all threads for a few seconds. Neither is bounded by the cores given above. In samples every 10 s, at most 10
of the run's processes were ready at once in the first minutes of trial 2. The runner was seen to reject its bad
inputs in a copy of the repository with six extra targets: one that passes, a failure, a listed failure, a listed
target that passes, and a failing check with a check that waits on it. It reported::

   ci-after-place: not run
   listed misses (signoff/pending): ci-fail-listed
   passed but still listed in signoff/pending, remove the row: ci-pass-listed
   failed: ci-fail-b ci-place-bad ci-after-place ci-pass-listed
   ci: 2 passed, 4 failed

and ``make test`` exited with 2.

Release 1.2
-----------

CI gained one check, ``ci-function-erciyes_hn_eco1``: it applies ECO 1's patches to copies of the RTL, testbench and
memory model, and runs the ECO's lock, design and bench checks on four cores. ``.ci/run`` also installs ``patch``.
On a clean clone of 75a739e, with ``CI=true``, an empty ``HOME`` and the run at a lower priority (``nice -n 10``)
beside a ``make signoff`` of eight threads, it passed 9 of 9 checks in 1,665 s::

   ci-function-hn_slice             pass    489s
   ci-function-erciyes_hn           pass   1413s
   ci-function-erciyes_hn_eco1      pass    976s
   ci-place-hn_slice                pass     66s
   ci-equivalence-hn_slice          pass     34s
   ci-early-erciyes_hn              pass    130s
   ci-floorplan-hn_slice            pass      3s
   ci-floorplan-rejects             pass      2s
   ci-early-hn_slice                pass    145s
   checks ended after 1659 s
   ci: 9 passed, 0 failed

Release 1.3
-----------

CI gained one check, ``ci-lock-eco2``: the lock of both ECO 2 configurations. ECO 2's bench is ECO 1's, so no bench
run was added. On a clean clone of d8c3863, with ``CI=true``, an empty ``HOME`` and nothing else running on the
machine's 15 cores, ``.ci/run`` passed 10 of 10 checks in 1,576 s (1,590 s with the package install)::

   ci-function-hn_slice             pass    464s
   ci-function-erciyes_hn           pass   1250s
   ci-lock-eco2                     pass      4s
   ci-place-hn_slice                pass     45s
   ci-function-erciyes_hn_eco1      pass    855s
   ci-floorplan-hn_slice            pass      5s
   ci-floorplan-rejects             pass      3s
   ci-equivalence-hn_slice          pass     40s
   ci-early-erciyes_hn              pass    168s
   ci-early-hn_slice                pass    207s
   checks ended after 1576 s
   ci: 10 passed, 0 failed

That is 26 minutes against the aim of 20, which the run misses by about 6 minutes on an idle machine as well. The
one-minute load, sampled every 10 s, had a median of 7.3 and a maximum of 11.8, so about half of the cores stood
idle. The top's function check takes 1,250 s, and the other nine checks add up to 1,791 s, the ECO 1 function check
(855 s) most of it. With ``make -j 2`` the two lanes share 3,041 s of checks, so the run cannot end much before half
of that (1,520 s), and it ended at 1,576 s. Three lanes, with the ECO 1 function check started beside the top's at
the run's start, would leave the top's function check to set the time, some 21 minutes; that has not been tried, and
the CI runner is as it was in release 1.2.

Release 1.4
-----------

CI gained three checks for the 850 MHz grade: ``ci-lock-850``, the lock of both grade configurations, and
``ci-early-hn_slice_850`` and ``ci-early-erciyes_hn_850``, sign-off's early run on the grade's placed slice and
synthesized top. ECO 1's patches are applied once, before the lanes start. The runner now has three lanes
(``make -j 3``): the top's function check on 7 cores, and two lanes of 4 cores each, one of which starts the ECO 1
function check at the run's start beside the top's, as the record of release 1.3 above proposed. The checks that
read the placed slice still wait for ``ci-place-hn_slice``. 7 + 4 + 4 threads make the machine's 15 cores.

On a clean clone of 235e6c1, with ``CI=true``, an empty ``HOME`` and nothing else running on the machine's 15 cores,
``.ci/run`` passed 13 of 13 checks in 986 s (991 s with the package install)::

   ci-function-hn_slice             pass    183s
   ci-lock-eco2                     pass      2s
   ci-lock-850                      pass      2s
   ci-place-hn_slice                pass     14s
   ci-early-erciyes_hn              pass     57s
   ci-floorplan-hn_slice            pass      2s
   ci-floorplan-rejects             pass      2s
   ci-early-erciyes_hn_850          pass     59s
   ci-function-erciyes_hn_eco1      pass    406s
   ci-early-hn_slice_850            pass     93s
   ci-equivalence-hn_slice          pass     16s
   ci-early-hn_slice                pass     81s
   ci-function-erciyes_hn           pass    985s
   checks ended after 986 s
   ci: 13 passed, 0 failed

That is 16.4 minutes, within the aim of 20. The top's function check sets the time: it ended a second before the
run, and the twelve other checks (867 s together) ended in the other two lanes while it ran. The one-minute load,
sampled every 10 s, had a median of 6.9 and a maximum of 7.8. This run was on a different machine of the same kind
from release 1.3's measurement above, and its checks ran faster one by one (the top's function check 985 s against
1,250 s, the slice's 183 s against 464 s), so the two totals measure the machines as well as the lanes: the lanes'
own gain is that the ECO 1 function check no longer queues behind the slice's checks, and the run now ends with the
top's function check, which is as soon as it can end with that check on 7 cores.

Release 1.5
-----------

CI gained two checks for ECO 3: ``ci-lock-eco3``, the lock of both ECO 3 configurations, and ``ci-spare-rejects``,
the spare check on its good case and on each of its bad inputs. Both take seconds and run in the second and third
lanes. ``.ci/run`` also installs NumPy where it is missing, for the spare check.

On a clean clone of 42c5ea6, with ``CI=true``, an empty ``HOME`` and nothing else running on the machine's 15 cores,
``.ci/run`` passed 15 of 15 checks in 1,098 s with the package install::

   ci-function-hn_slice             pass    217s
   ci-lock-eco2                     pass      3s
   ci-lock-850                      pass      2s
   ci-lock-eco3                     pass      3s
   ci-spare-rejects                 pass      4s
   ci-place-hn_slice                pass     20s
   ci-early-erciyes_hn              pass     68s
   ci-floorplan-hn_slice            pass      3s
   ci-floorplan-rejects             pass      2s
   ci-early-erciyes_hn_850          pass     69s
   ci-function-erciyes_hn_eco1      pass    466s
   ci-equivalence-hn_slice          pass     22s
   ci-early-hn_slice_850            pass    107s
   ci-early-hn_slice                pass     89s
   ci-function-erciyes_hn           pass   1091s
   checks ended after 1092 s
   ci: 15 passed, 0 failed

That is 18.3 minutes, within the aim of 20. The top's function check still sets the time, and the two new checks
add 7 s to the other lanes, which ended long before it. The one-minute load, sampled every 10 s, had a median of 6.8
and a maximum of 8.1. The top's function check took 1,091 s against release 1.4's 985 s on this machine kind, with
the same checks; the difference lies in that check alone, whose bench and mutants did not change, and was not
traced further.

Release 1.6
-----------

CI now runs twelve checks on release 1.6's patched copies: both levels' function checks with mutants and coverage
(``ci-function-erciyes_hn_eco4``, ``ci-function-hn_slice_eco4``), one ``ci-lock`` over every configuration, the spare
check's bad inputs, the release 1.6 slice placed and proved equal to its RTL, the early sign-off of both levels of
both grades, and the slice's floorplan checks.

On a clean clone of a5abbb3, with ``CI=true`` and an empty ``HOME``, ``.ci/run`` ran beside the whole sign-off of
release 1.6's slice and top on the same machine (run record Release 1.6), so the machine was loaded throughout::

   ci-lock                          pass     18s
   ci-spare-rejects                 pass      8s
   ci-place-hn_slice_eco4           pass     81s
   ci-early-erciyes_hn_eco4         pass    153s
   ci-floorplan-hn_slice_eco4       pass      6s
   ci-floorplan-rejects             pass      6s
   ci-early-erciyes_hn_850          FAIL     16s
   ci-function-hn_slice_eco4        pass    448s
   ci-equivalence-hn_slice_eco4     pass     40s
   ci-early-hn_slice_850            pass    259s
   ci-early-hn_slice_eco4           pass    196s
   ci-function-erciyes_hn_eco4      pass   3994s
   checks ended after 3998 s
   ci: 11 passed, 1 failed

The early check of the 850 top failed because its configuration still named ECO 1's copy of the buffer model, which
the build no longer makes. With the configuration corrected (commit c25342f), the same check passed on a clean
clone of c7e320a in its own run. The whole run was not repeated.

The top's function check took 3,994 s, against 1,091 s for release 1.5's, and sets CI's time at about 67 minutes,
far over the aim of 20, within the limit of 180. Its bench took 1,771 s and its mutants 3,988 s. Most of that is the
simulator's build of the top testbench: the patched testbench becomes one coroutine of 245,000 lines of C++, built
at -O1 in about 26 minutes in a run of its own, against 211,000 lines for release 1.5's testbench. The build is
needed once for the bench, once for coverage and once for the mutants. How much of the time came from the load of
the sign-off beside it was not measured.

The whole run was repeated on a clean checkout of 42dfc6d, the release commit, with ``CI=true`` and an empty
``HOME``. For its first 19 minutes it ran beside the top's release run of sign-off::

   ci-lock                          pass     12s
   ci-spare-rejects                 pass      6s
   ci-place-hn_slice_eco4           pass     63s
   ci-early-erciyes_hn_eco4         pass    115s
   ci-floorplan-hn_slice_eco4       pass      4s
   ci-floorplan-rejects             pass      3s
   ci-early-erciyes_hn_850          pass    116s
   ci-function-hn_slice_eco4        pass    339s
   ci-equivalence-hn_slice_eco4     pass     32s
   ci-early-hn_slice_850            pass    170s
   ci-early-hn_slice_eco4           pass    146s
   ci-function-erciyes_hn_eco4      pass   3923s
   checks ended after 3925 s
   ci: 12 passed, 0 failed

The top's function check still sets the time, at 65 minutes.
