# Erciyes-HN

Erciyes-HN is the home-node serializer for one half of a chiplet server processor's mesh. Four slices, one hardened
partition placed four times, own a quarter of the line addresses each by hash. A slice forwards each ownership
request to the line's owner and makes the requester the next owner at once, so requests to a line form a chain. The
top level routes requests from the mesh and the other die to the slices, merges their messages onto the snoop,
response and die-to-die channels, and holds the register port, the remap table and memory BIST behind a TAP. It is
built in ASAP7 for 800 MHz with 24 SRAM macros, and in an 850 MHz grade with the same abstract. The 800 MHz
product holds spare cells at both levels, so that a later change of function can be made in metal alone.

![routed top level of the 850 MHz grade](runs/grade850_erciyes_hn.png)

## Releases

Release 1.5 is the 800 MHz product, release 1.3 with spare cells placed into its fill (specification, section
ECO 3), and release 1.4 the 850 MHz grade (specification, section 850 MHz grade). Every level's abstract equals
release 1.3's byte for byte, so the die takes either (integration notes, sections Speed grades and Spare cells). Each release's figures are in the release notes (see [doc/releases.rst](doc/releases.rst)).

| release | commit | what changed | run record |
|---|---|---|---|
| 1.5 | 24825d2 (build inputs of 4f97654) | ECO 3 at both levels, spare cells for metal-only changes | [Release 1.5](runs/release15.rst), [ECO 3](runs/eco3.rst) |
| 1.4 | 235e6c1 (build inputs of 73f3716) | the 850 MHz grade, a new layout with `clk` at 1.176 ns | [Release 1.4](runs/release14.rst), [850 MHz grade](runs/grade850.rst) |
| 1.3 | d8c3863 (build inputs of e433114) | ECO 2 at both levels, a timing ECO for setup and hold under coupling | [Release 1.3](runs/release13.rst), [ECO 2](runs/eco2.rst) |
| 1.2 | 8ed7f02 | ECO 1 at the top, a `PARITY_COUNT` register and version 2 in `ID` | [Release 1.2](runs/release12.rst), [ECO 1](runs/eco1.rst) |
| 1.1 | b54643e | shorter scan chains, fewer hold buffers and cells | [Release 1.1](runs/release11.rst) |
| 1.0 | 8ebf3bd | the first release | [Release 1.0](runs/release.rst) |

On clean builds, release 1.5 gave SIGNOFF PASS at `hn_slice_eco3` (30 passed) and `erciyes_hn_eco3` (31
passed), release 1.4 at `hn_slice_850` (29 passed) and `erciyes_hn_850` (30 passed), and release 1.3 at
`hn_slice_eco2` and `erciyes_hn_eco2`, each with every check of the project's own passed. Both
grades meet setup and hold under coupling, which `make signoff` checks on every build.

## Targets and measured results

Release 1.5's figures come from its clean build (run record Release 1.5), and the 850 MHz grade's from release
1.4's runs (run record Release 1.4). A figure is from the level's whole sign-off (its release run, with every
check) unless the target names another run. The grade's targets are in the release notes.

| target (specification) | limit | release 1.5, slice | release 1.5, top | 850 MHz grade |
|---|---|---|---|---|
| core clock `clk` | 800 MHz (1.25 ns), setup at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | +78.5 ps | +145.2 ps | 1.176 ns, slice +57.5 ps, top +97.4 ps |
| hold | no negative slack at SS and FF, 8 ps uncertainty | +45.1 ps SS, +11.0 ps FF | +29.9 ps SS, +10.0 ps FF | slice +5.5 ps FF, top +6.1 ps FF |
| register port `reg_clk`, asynchronous | 50 MHz, crossings by synchronizer | - | met, 9 crossings pass | - |
| scan shift | 100 MHz in mode `shift` | +6.54 ns setup | +0.94 ns setup | - |
| port budgets | mesh 500 ps, die-to-die 625 ps, register port 10 ns outside | slice budget met, port skew 8.4 ps | port skew 14.8 ps, `clk` insertion 337 ps at SS | - |
| flat timing across the levels (`make flat-timing`) | setup and hold met at SS and FF, both modes | - | setup +83.0 ps SS, hold +29.9 ps SS and +10.0 ps FF in `func`, shift met | setup +113.1 ps SS, hold +21.6 ps SS and +5.5 ps FF, `shift` setup +877.1 ps |
| modes, full scan, clock gating (`make netlist-checks`) | `func` and `shift`, 20 chains, gated registers | 4 chains, 68 clock gates | 20 chains (16 through the slices and the top), longest 1,713 flops (chain 12, with ECO 1's 35), 181 clock gates | 20 chains, longest 1,680 |
| SLVT share (`make targets`) | at most 25% of cells | 0.4% of 28,280 | 0.4% of 140,401 (block) | block 2.7% (slice 3.2%, the top's own cells 0.3%) |
| utilization (`make targets`, run record Outline at 53%) | 53% of the slice's rows | 52.6% at the floorplan (55.2% placed, 58.4% routed) | - | 52.9% at the floorplan |
| outline | goals: slice 11,450 to 11,950 um2, top 60,300 to 63,400 um2 | 107.568 x 108.000 um, 11,617 um2 | 271.296 x 226.800 um, 61,530 um2 (1.20 to 1) | abstracts equal (`make check-grade-850-abstracts`) |
| channel between slices (`make targets`) | at most 12 um | - | 10.8 um | 10.80 um |
| static drop, each level (whole sign-off, grid plan) | slice 0.6%, top 1.8% at peak | 0.365% VDD, 0.361% VSS | 1.03% VDD, 1.00% VSS (both storms) | slice 0.381%, top 1.081% |
| static drop, levels added (`make signoff`, both storms) | 2.4% at peak, 3% at 1.25 x peak | - | worst 1.03% at peak, 1.29% at 1.25 x peak (top cells), at slice pins 0.94% and 1.17% (`u_slice0`, VDD) | 1.081% at peak, 1.351% at 1.25 x peak |
| request to forward latency (slice bench, `latency`) | at most 7 cycles | 5 cycles | - | 5 cycles |
| rates (benches, `storm`) | one request and one forward a cycle a slice, one request a cycle on each request port | 1,000 and 1,000 per 1,000 cycles | `mreq` and `dreq` 1,000 per 1,000 cycles | 1,000 |
| power at peak | - (grid plan estimate 221 mW) | 31.7 mW | 154.5 mW, each slice at its own 31.7 mW | slice 33.010 mW, block 160.927 mW |
| cells | about 25,000 a slice and 17,000 at the top, 117,000 placed | 24,545 synthesized, 28,280 placed | 21,871 synthesized, 27,281 placed, 140,401 in all | placed: slice 28,385, top 27,748 |
| macros | 24 SRAMs | 4 owner banks, 1 chain table | 4 die-to-die buffers, 24 in all | - |
| spare cells (`make spare-check`) | 0.5% to 2% of the cells, each kind within 20 um of every cell | 384 (1.38%), worst 19.74 um | 492 (1.84%), worst 19.06 um | none |
| memory test (`make netlist-checks`) | all 24 macros through the TAP on the final netlist | - | 28 of 28 runs, 2,567 `clk` cycles | 28 of 28 |
| DRC, LVS | no class of error beyond a stock block's | pass | pass | pass |

## Building and testing

```
make                    # release 1.5 (ECO 3 on release 1.3)
make signoff            # whole sign-off, one-slice storm and own checks
make handoff            # views in build/handoff
make GRADE=850          # the 850 MHz grade
make signoff GRADE=850
make handoff GRADE=850  # views in build/handoff-850
make test               # the checks that CI runs
```

`build/` holds every result, made afresh from the committed files, and a stage reruns when its inputs' content
changes. The tools that each step needs and their versions are given in the tools README (see
[tools/README.rst](tools/README.rst)). The project also needs the installed `signoff` command, which is its sign-off.

`make test` is the test command, and `.ci/run`, the CI entry point, installs what it uses and calls it. It runs the
testbenches and ECO 1's patched bench through sign-off's checks, checks the lock of the ECO 2, ECO 3 and 850 MHz
configurations and the spare check on its bad inputs, places the slice and proves it equal to the RTL, runs the early sign-off on both levels of both
grades, and holds the slice's floorplan and placement to the floorplan and scan targets. The checks run side by side
(run record CI run time), and the run ends with one line of checks passed and failed.

## Open items

Sign-off's pending list (`signoff/pending`) holds one row of the project's own: release 1.1's slice power at the
storm, 31.727 mW (31.729 mW in releases 1.3 and 1.5) against release 1.0's 31.697 mW, a miss of release 1.1's target (run
record Slice power at the storm). What remains weak is listed in the integration notes, section Known limits.
