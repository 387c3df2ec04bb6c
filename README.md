# Erciyes-HN

Erciyes-HN is the home-node serializer for one half of a chiplet server processor's mesh. Four slices, each a
hardened partition placed four times, own a quarter of the line addresses by hash. A slice finds the owner of a line,
forwards each ownership request to it and records the requester as the next owner at once, so requests to one line form
a chain of forwards. The top level routes requests from the mesh and the other die to the slices, merges their messages
onto the snoop, response and die-to-die channels, and holds the register port, the remap table and memory BIST. It is
built in ASAP7 for 800 MHz with 24 SRAM macros.

![routed top level](runs/erciyes_hn_final.png)

The design is **not signed off**. The slice partition passed its whole sign-off (SIGNOFF PASS, `runs/signoff_hn_slice.rst`).
The top level is routed, and its whole sign-off passed timing, crossings, equivalence, LVS, power and IR drop but
failed gate simulation, where an assertion in the slice's RTL fired before reset (`runs/signoff_erciyes_hn.rst`).
The RTL's assertions are now armed only after their unit's own reset, without changing either netlist, and the top's
gate simulation passes all 24 runs with them in; both whole runs are still to be repeated on the new RTL. Every open
item is listed in `signoff/pending`. The RTL is frozen at commit 70aeb7f, with the changes after it recorded in
`runs/gatesim_egress_assertion.rst` and `runs/rtl_assertions_armed.rst`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock, slice | 1.25 ns at SS, 0.63 V, 100 C, 5% OCV, 40 ps setup uncertainty | +45.9 ps setup at SS, routed and extracted | `runs/signoff_hn_slice.rst` |
| hold, slice | no negative slack at SS and FF, 8 ps uncertainty | +12.2 ps at FF, +23.2 ps at SS | `runs/signoff_hn_slice.rst` |
| static IR drop, slice | 0.6% of supply at peak | 0.36% (estimate: typical-only macro views) | `runs/signoff_hn_slice.rst` |
| slice throughput | 980 requests and 980 forwards per 1,000 cycles | 1,000 and 1,000 | slice testbench, `+test=storm` |
| block throughput | 980 messages per 1,000 cycles on `mreq` and on `dreq` | 1,000 and 1,000 | top testbench, `+test=storm` |
| request to forward latency | at most 7 cycles | 5 | slice testbench, `+test=latency` |
| slice size | 25,000 cells planned, ceiling 50,000 | 24,785 at `TRK_DEPTH` 26 | `runs/synth_trk_depth.rst` |
| top size | 17,000 cells planned, ceiling 34,000 | 21,644 (the merge's registered ready and queues) | `runs/place_trial.rst` |
| slice utilization | 53% | 52.9% synthesized, 59.0% after scan swap, 61.8% placed | `runs/place_trial.rst` |
| channel between slices | at most 12 um | 10.8 um | `runs/place_trial.rst` |
| SLVT share | at most 25% of cells | 4.9% slice, 0.1% top (synthesis) | `runs/place_trial.rst` |
| core clock, top | as for the slice | setup and hold met at SS and FF in both modes (sign-off slack check) | `runs/signoff_erciyes_hn.rst` |
| static IR drop, top | 1.8% of supply at peak (2.4% with the slice's share) | 1.06% VDD, 1.13% VSS (estimate: typical-only macro views) | `runs/signoff_erciyes_hn.rst` |

## Building

```
make              # both levels from synthesis to routed GDS, the slice's views between them
make signoff      # the whole sign-off of each level, then the project's own netlist, timing and drop checks
make handoff      # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff
make model        # protocol and pipeline models (outside CI)
make test         # the checks that CI runs
```

`build/` holds every result and is made afresh from the committed files; each stage reruns when the content of its
inputs changes. The tools that each step needs, their versions and the make include that calls them are described in
`tools/README.rst`. The project also needs the installed `signoff` command, which is its sign-off.

## Tests

`make test` is the test command, and `.ci/run` installs what it uses and calls it. It runs the slice and top
testbenches through sign-off's lock, design and bench checks, places the slice, proves the placed netlist equal to the
RTL, runs the early sign-off on both levels, and holds the placed slice to the floorplan and scan targets. It ends with
one line giving the number of checks passed and failed.

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | the specification: units, pipeline, clocks, resets, floorplan, grid, derivation of sizes |
| `doc/interface.rst` | ports, messages, protocol, ordering, credit links, resets, registers, TAP and scan |
| `doc/design_review.rst` | review findings with their fixes and covering runs |
| `doc/model.rst` | the protocol and pipeline models and their results |
| `runs/` | the table of runs and a record of each run that decided something |
