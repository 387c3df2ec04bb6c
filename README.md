# Erciyes-HN

Erciyes-HN is the home-node serializer for one half of a chiplet server processor's mesh. Four slices, one hardened
partition placed four times, own a quarter of the line addresses each by hash. A slice finds the owner of a line,
forwards each ownership request to it and records the requester as the next owner at once, so requests to one line
form a chain of forwards. The top level routes requests from the mesh and the other die to the slices, merges their
messages onto the snoop, response and die-to-die channels, and holds the register port, the remap table and memory
BIST behind a TAP. It is built in ASAP7 for 800 MHz with 24 SRAM macros, and in an 850 MHz grade of the same block
with the same abstract.

![routed top level of the 850 MHz grade: four slices at the corners, the spine between them](runs/grade850_erciyes_hn.png)

Both levels are **signed off** in two grades, and **release 1.4 is cut**: it is commit 235e6c1, whose build inputs
are those of commit 73f3716, and it is the **850 MHz grade** (specification, section 850 MHz grade), a new layout of
both levels with `clk` at 1.176 ns, release 1.3's function and release 1.3's outlines, pins and pin order. Both
levels' abstracts equal release 1.3's byte for byte, so the die takes either grade (integration notes, section Speed
grades). On a clean clone, `make GRADE=850` and `make signoff GRADE=850` passed every step, and `signoff run
--release` then gave SIGNOFF PASS at `hn_slice_850` (29 passed) and `erciyes_hn_850` (30 passed), with the
grade's goals met (run record Release 1.4, `runs/release14.rst`). `make GRADE=850` builds the grade from synthesis
with the router's coupling-aware timer on from placement (run record 850 MHz grade, `runs/grade850.rst`). The
commits after 73f3716 change only the specification's text, the design review, `README.md`, the integration notes
and `runs/`, none of which changes a built file.

**Release 1.3** stays the **800 MHz grade**, and `make`, `make signoff` and `make handoff` without a grade still
build, sign it off and hand it off: it is commit d8c3863, whose build inputs are those of
commit e433114. Release 1.3 is release 1.2 with ECO 2 at both levels, a timing ECO that repairs what the router's
coupling-aware timer found missing on the released layouts: setup at SS by up to 93.3 ps at the slice and 30.6 ps at
the top, and hold by up to 11.9 ps. ECO 2 was made on the routed databases, the slice's from release 1.1 and the
top's from ECO 1, with 13 and 23 delay cells added, 141 and 7 cells resized, and no cell moved or removed (run record
ECO 2, `runs/eco2.rst`). Both final layouts meet setup and hold under coupling in both modes, and `make signoff`
checks that on every build. On a clean build, `make signoff` and then `signoff run --release` gave SIGNOFF PASS at
`hn_slice_eco2` and `erciyes_hn_eco2`, with the lock of the specification's limits, the RTL and the testbenches
passing, and every check of the project's own passed on the same build (run record Release 1.3,
`runs/release13.rst`). The commits after e433114 change only `README.md`, `runs/`, the documents and the arguments of
one `make signoff` step, none of which changes a built file.

Release 1.2 is commit 8ed7f02 (`runs/release12.rst`): release 1.1 with ECO 1 at the top, a `PARITY_COUNT` register at
0x0040 and version 2 in `ID`, made on release 1.1's routed top (`runs/eco1.rst`). Its RTL, testbench and memory model
changes are patches in `eco/` that the build applies to copies under `build/`, so `rtl/` and `tb/` stay release
1.1's. Release 1.1 is commit b54643e (`runs/release11.rst`) and release 1.0 is commit 8ebf3bd (`runs/release.rst`);
all still build, and `make` rebuilds release 1.1's slice and release 1.2's top unchanged as the starts of ECO 2. The
RTL was frozen at commit 70aeb7f. `signoff/pending` holds one row of the project's own: release 1.1's slice power at
the storm, 31.727 mW (31.729 mW after ECO 2) against release 1.0's 31.697 mW, a miss of release 1.1's target (below).
What remains weak is listed in the integration notes, section Known limits.

Every figure in this README names its grade: the next table gives the 850 MHz grade (release 1.4) against release
1.3, and every figure below it is release 1.3's at 800 MHz unless it names the 850 MHz grade.

### 850 MHz grade against release 1.3

The grade's sign-off figures are from release 1.4's runs (run record Release 1.4); with coupling, from the
`xtalk-850` step of its `make signoff GRADE=850` on the final layouts. Release 1.3's are from its release build,
and its coupled figures at 1.176 ns from the same estimate on its layouts with the grade's constraints (run record
850 MHz grade).

| figure | release 1.3 (800 MHz) | target of the grade | release 1.4 (850 MHz grade) |
|---|---|---|---|
| core clock `clk` | 1.25 ns | 1.176 ns | 1.176 ns |
| setup at SS, sign-off | slice +75.8 ps, top +146.4 ps (at 1.25 ns) | at least +25 ps | slice +57.5 ps, top +97.4 ps |
| hold at FF, sign-off | slice +10.8 ps, top +10.0 ps | at least +5 ps | slice +5.5 ps, top +6.1 ps |
| setup at SS with coupling, `func` | slice -75.6 ps on 838 ends, top -67.2 ps on 28 (timed at 1.176 ns) | at least 0 ps | slice +26.8 ps, top +57.5 ps |
| setup at SS with coupling, `shift` | - | at least 0 ps | slice +6,417.9 ps, top +750.8 ps |
| hold at FF and SS with coupling, both modes | slice +2.3 and +19.2 ps, top +2.3 and +7.2 ps | at least 0 ps | slice +2.1 and +8.9 ps, top +2.3 and +14.5 ps |
| power at peak, storm | slice 31.729 mW, block 154.475 mW | slice at most 35.0 mW, block 172 mW | slice 33.010 mW, block 160.927 mW |
| SLVT share of the block's cells | 0.4% | at most 25% | 2.7% (slice 3.2%, the top's own cells 0.3%) |
| placed cells with a function | slice 27,896, top 26,789 | at most 30,000 a level | slice 28,385, top 27,748 |
| hold buffers | slice 494, top 678 | at most 800 and 2,000 | slice 405, top 857 |
| slice utilization at the floorplan | 52.6% | 53% | 52.9% |
| abstracts against release 1.3's | - | equal at both levels | equal (`make check-grade-850-abstracts`) |
| flat timing across the levels, `func` | setup +83.0 ps SS, hold +29.9 ps SS and +10.0 ps FF (at 1.25 ns) | met at SS and FF, both modes | setup +113.1 ps SS, hold +21.6 ps SS and +5.5 ps FF; `shift` setup +877.1 ps |
| static drop, slice and top; sum at peak (1.25 x peak), worst point | 0.365%, 1.035%; 1.035% (1.293%) | 0.6%, 1.8%; 2.4% (3%), both storms | 0.381%, 1.081%; 1.081% (1.351%), both storms |
| channel between the slices | 10.80 um | at most 12 um | 10.80 um |
| rates; latency | 1,000 per 1,000 cycles; 5 cycles | at least 980; at most 7 cycles | 1,000; 5 cycles |
| scan shift, longest `clk` chain | 20 chains; 1,713 | 20 chains; at most 1,750 | 20 chains; 1,680 |
| memory test through the TAP, final netlists | 28 of 28 | 28 of 28 | 28 of 28 |
| mutants | bars met (survivors: slice 19; top 16, 24, 28, 90, 95, 97) | bars met | bars met, the same survivors |
| DRC and LVS (sign-off) | pass | pass | pass |

### ECO 2 (release 1.3) against release 1.2

With coupling, figures are the router's coupling-aware timer on each final layout (`make xtalk-eco2`); without
coupling, they are sign-off's (whole sign-off of the release 1.3 build).

| figure | release 1.2 | target | release 1.3 |
|---|---|---|---|
| setup at SS with coupling, `func` (`shift`) | slice -93.3 ps on 614 ends, top -30.6 ps on 6 | at least 0 ps | slice +6.0 ps (+6,308 ps), top +13.3 ps (+924 ps) |
| hold at FF with coupling, both modes | slice -7.0 ps on 9 ends, top -11.5 ps on 18 | at least 0 ps | slice +2.3 ps, top +2.3 ps |
| hold at SS with coupling, both modes | slice -11.9 ps on 2 ends, top -7.2 ps on 1 | at least 0 ps | slice +19.2 ps, top +7.2 ps |
| cells added | - | at most 600 a level | slice 13, top 23 (delay cells) |
| cells resized | - | listed by kind | slice 141 (112 to a faster threshold), top 7 (to a faster threshold) |
| start cells moved or removed; ports, pins, pin order, outline, logic, clock tree | - | none, unchanged | none, unchanged (`frozen`) |
| setup at SS, sign-off | slice +74.6 ps, top +146.7 ps | slice at least +40 ps, top +100 ps | slice +75.8 ps, top +146.4 ps |
| hold at FF, sign-off | slice +8.6 ps, top +7.5 ps | at least +5 ps | slice +10.8 ps, top +10.0 ps |
| power at peak, storm | slice 31.727 mW, block 154.469 mW | slice at most 32.05 mW, block 156.0 mW | slice 31.729 mW, block 154.475 mW |
| longest `clk` scan chain | 1,713 | 1,713, scan shift through all 20 chains | 1,713; scan shift passes |
| ECO stage wall time | - | recorded | slice 48 s, top 47 s at 8 threads (three rounds each; 79 s and 68 s in the release build, beside another build) |

### ECO 1 (release 1.2) against release 1.1

| figure | release 1.1 | target | release 1.2 |
|---|---|---|---|
| function | - | patched bench passes on RTL, synthesized and final netlists; `equiv` and `rtl` pass against the patched RTL | bench (12 runs), gate-level runs (24 of 24), `equiv` and `rtl` pass |
| start cells moved or removed | - | 0 | 0 (`frozen`) |
| ports, pins, pin order, outline | - | unchanged | unchanged (`frozen`) |
| cells added | - | at most 600, listed by kind | 286 (`runs/eco1.rst`) |
| setup slack at SS, `func`, top | +145.3 ps | at least +100 ps | +146.7 ps |
| hold slack at FF, top | +7.5 ps | at least +5 ps | +7.5 ps |
| longest `clk` scan chain | 1,678 | at most 1,750, the new flops in a chain, scan shift passes | 1,713 (chain 12, with the 35 new flops); scan shift passes through all 20 chains |
| power at peak, storm, block | 154.418 mW | at most 154.72 mW | 154.469 mW |
| mutants, top | 27 of 30, 16 of 20 | bars met | 27 of 30, 17 of 20; none survives in the new logic |
| ECO stage wall time | - | recorded | 30 s at 8 threads |

Counter saturation, which no simulation reaches, is proved by k-induction on the patched register block
(`make eco1-proof`, `runs/eco1_saturation_proof.rst`).

### Release 1.1 against release 1.0

| figure | release 1.0 | target | release 1.1 |
|---|---|---|---|
| longest `clk` scan chain (shift cycles to load) | 3,252 | at most 1,750 | 1,678 |
| hold buffers, top | 7,930 | at most 2,000 | 655 |
| hold buffers, slice | 2,515 | at most 800 | 481 |
| placed cells, top (own cells, as sign-off counts them) | 38,648 | at most 30,000 | 26,480 |
| placed cells, slice | 29,777 | at most 28,500 | 27,883 |
| power at peak, storm (whole sign-off) | block 154.517 mW, slice 31.697 mW | lower at both levels | block 154.418 mW; slice 31.727 mW, **missed** by 0.031 mW (`runs/slice_power.rst`) |
| setup slack at SS, `func` | slice +43.7 ps, top +123.3 ps | at least +40 ps slice, +100 ps top | slice +74.6 ps, top +145.3 ps |
| hold slack at FF | slice +12.9 ps, top +5.8 ps | at least +5 ps at both | slice +8.6 ps, top +7.5 ps |

## Targets and measured results

Figures come from the clean build of release 1.3: its release runs and the own checks of its `make signoff` (run
record Release 1.3). Both levels are after ECO 2: the slice is release 1.1's with ECO 2, and the top is release
1.1's with ECO 1 and ECO 2. In the run column, "whole sign-off" is the level's release run, which runs every check.

| target (specification) | limit | slice | top | run |
|---|---|---|---|---|
| core clock `clk` | 800 MHz (1.25 ns), setup at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | +75.8 ps | +146.4 ps | whole sign-off, slack |
| hold | no negative slack at SS and FF, 8 ps uncertainty | +45.1 ps SS, +10.8 ps FF | +29.9 ps SS, +10.0 ps FF | whole sign-off, slack |
| register port `reg_clk`, asynchronous | 50 MHz, crossings by synchronizer | - | met; 9 crossings pass | whole sign-off, slack and crossings |
| scan shift | 100 MHz in mode `shift` | +6.53 ns setup | +0.94 ns setup | whole sign-off, slack |
| port budgets | mesh 500 ps, die-to-die 625 ps, register port 10 ns outside | slice budget met, port skew 8.4 ps | port skew 14.8 ps, `clk` insertion 337 ps at SS | whole sign-off, slack and clocks |
| flat timing across the levels | setup and hold met at SS and FF, both modes | - | met: setup +83.0 ps SS, hold +29.9 ps SS and +10.0 ps FF in `func`; shift met | `make flat-timing` on the ECO 2 layouts |
| modes, full scan, clock gating | `func` and `shift`; 20 chains; gated registers | 4 chains, 68 clock gates | 20 chains (16 through the slices and the top), longest 1,713 flops (chain 12, with ECO 1's 35); 181 clock gates | `make netlist-checks` on the ECO 2 netlists (scan shift through all 20 chains) |
| SLVT share | at most 25% of cells | 0.4% of 27,896 | 0.4% of 138,373 (block with four slices) | `make targets` |
| utilization | 53% of the slice's rows | 52.6% at the floorplan (55.2% placed, 57.9% routed) | - | `make targets`, run record Outline at 53% |
| outline | goals: slice 11,450 to 11,950 um2, top 60,300 to 63,400 um2 | 107.568 x 108.000 um, 11,617 um2 | 271.296 x 226.800 um, 61,530 um2 (1.20 to 1) | whole sign-off, goals |
| channel between slices | at most 12 um | - | 10.8 um | `make targets` |
| static drop, each level | slice 0.6%, top 1.8% at peak | 0.36% VDD, 0.36% VSS | 1.03% VDD, 1.00% VSS (both storms) | whole sign-off, ir; grid plan |
| static drop, levels added | 2.4% at peak, 3% at 1.25 x peak | - | worst 1.03% at peak, 1.29% at 1.25 x peak (top cells); at slice pins 0.94% and 1.17% (`u_slice0`, VDD) | `make signoff`'s drop budget steps, both storms |
| request to forward latency | at most 7 cycles | 5 cycles | - | slice bench, `latency` |
| rates | one request and one forward a cycle a slice; one request a cycle on each request port | 1,000 and 1,000 per 1,000 cycles | `mreq` and `dreq` 1,000 per 1,000 cycles | benches, `storm` |
| power at peak | - (grid plan estimate 221 mW) | 31.7 mW | 154.5 mW, each slice at its own 31.7 mW | whole sign-off, power |
| cells | about 25,000 a slice and 17,000 at the top, 117,000 placed | 24,545 synthesized, 27,896 placed | 21,871 synthesized, 26,789 placed; 138,373 placed in all | whole sign-off, size and placement |
| macros | 24 SRAMs | 4 owner banks, 1 chain table | 4 die-to-die buffers; 24 in all | whole sign-off, macros |
| memory test | all 24 macros through the TAP on the final netlist | - | 28 of 28 runs, 2,567 `clk` cycles | `make netlist-checks` on the ECO 2 final netlists |
| DRC, LVS | no class of error beyond a stock block's | pass | pass | whole sign-off, drc and lvs |

## Building

```
make              # both levels from synthesis to routed GDS, the slice's views between them, ECO 1 on the top,
                  # then ECO 2 on the slice and on the top
make signoff      # whole sign-off of both levels after ECO 2, the one-slice storm, then the own checks, with the
                  # coupling-aware estimate of both final layouts
make handoff      # hand-off views of both levels after ECO 2 in build/handoff, with a manifest
make xtalk-eco2   # the coupling-aware estimate of both ECO 2 layouts in func and shift (and xtalk-rejects)
make eco1-proof   # the counter saturation proof on the patched register block (and eco1-proof-rejects)
make cell-kinds   # the final layouts' cells by kind, and where the hold buffers sit
make model        # protocol and pipeline models (outside CI)
make test         # the checks that CI runs

make GRADE=850            # both levels of the 850 MHz grade from synthesis to GDS and views
make signoff GRADE=850    # whole sign-off of both grade levels, the one-slice storm, the own checks and the
                          # coupling-aware estimate (xtalk-850), and the abstract compare with release 1.3
make handoff GRADE=850    # the grade's hand-off views in build/handoff-850, with a manifest that names the grade
```

`build/` holds every result and is made afresh from the committed files; each stage reruns when the content of its
inputs changes. The tools that each step needs, their versions and the make include that calls them are described in
`tools/README.rst`. The project also needs the installed `signoff` command, which is its sign-off.

`make handoff` writes, for `erciyes_hn` (the block that the die integrates) and for `hn_slice`, both from their ECO 2
layouts: the GDS, the LEF
abstract, Liberty at the slow, fast and typical corners (each written in a session of its own), the final netlist,
SPEF at each corner, the SDC of the `func` and `shift` modes, and `MANIFEST.txt` with corners, conditions, checksums
and the commit. None of them is committed.

## Tests

`make test` is the test command, and `.ci/run` installs what it uses and calls it. It runs the slice and top
testbenches through sign-off's lock, design, bench, mutants and coverage checks, applies ECO 1's patches and runs the
patched bench through the ECO's lock, design and bench checks, checks the lock of both ECO 2 configurations (whose
bench is ECO 1's) and of both 850 MHz configurations, places the slice, proves the placed netlist equal to the RTL,
runs the early sign-off on both levels of release 1.3 and of the 850 MHz grade (the placed slice and the
synthesized top), and holds the slice's floorplan and placement to the floorplan and scan targets. The checks run side by side (`runs/ci_time.rst`), and the run ends with one line
giving the number of checks passed and failed.

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | the specification: units, pipeline, clocks, resets, floorplan, grid, derivation of sizes |
| `doc/interface.rst` | ports, messages, protocol, ordering, credit links, resets, registers, TAP, memory test and scan |
| `doc/grid.rst` | the power grid plan: straps, bumps and the drop of each level under both storms |
| `doc/integration.rst` | notes for placing the block on the die: outline, pins, supply, clocks, resets, test, views |
| `doc/design_review.rst` | review findings with their fixes and covering runs |
| `doc/model.rst` | the protocol and pipeline models and their results |
| `runs/` | the table of runs and a record of each run that decided something |
