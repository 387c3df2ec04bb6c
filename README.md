# Erciyes-HN

Erciyes-HN is the home-node serializer for one half of a chiplet server processor's mesh. Four slices, one hardened
partition placed four times, own a quarter of the line addresses each by hash. A slice forwards each ownership
request to the line's owner and makes the requester the next owner at once, so requests to a line form a chain. The
top level routes requests from the mesh and the other die to the slices, merges their messages onto the snoop,
response and die-to-die channels, and holds the register port, the remap table and memory BIST behind a TAP. It is
built in ASAP7 for 800 MHz with 24 SRAM macros, and holds spare cells at both levels, so that a later change of
function can be made in metal alone.

![routed top level of release 1.6, working build](runs/release16_erciyes_hn.png)

## Releases

Release 1.6 is the 800 MHz product: the RTL with four faults of function mended (specification, section ECO 4),
laid out afresh at both levels with release 1.3's outlines, pins and grid, and with spare cells placed into both
levels as in release 1.5. Each release's figures are in the release notes (see [doc/releases.rst](doc/releases.rst)).

| release | commit | what changed | run record |
|---|---|---|---|
| 1.6 | 42dfc6d (build inputs of a5abbb3) | ECO 4: four faults of function mended, a new layout of both levels with spares | [Release 1.6](runs/release16.rst), [ECO 4](runs/eco4.rst) |
| 1.5 | 24825d2 (build inputs of 4f97654) | ECO 3 at both levels, spare cells for metal-only changes | [Release 1.5](runs/release15.rst), [ECO 3](runs/eco3.rst) |
| 1.4 | 235e6c1 (build inputs of 73f3716) | the 850 MHz grade, a new layout with `clk` at 1.176 ns; withdrawn | [Release 1.4](runs/release14.rst), [850 MHz grade](runs/grade850.rst) |
| 1.3 | d8c3863 (build inputs of e433114) | ECO 2 at both levels, a timing ECO for setup and hold under coupling | [Release 1.3](runs/release13.rst), [ECO 2](runs/eco2.rst) |
| 1.2 | 8ed7f02 | ECO 1 at the top, a `PARITY_COUNT` register and version 2 in `ID` | [Release 1.2](runs/release12.rst), [ECO 1](runs/eco1.rst) |
| 1.1 | b54643e | shorter scan chains, fewer hold buffers and cells | [Release 1.1](runs/release11.rst) |
| 1.0 | 8ebf3bd | the first release | [Release 1.0](runs/release.rst) |

Release 1.6 is signed off. On a clean clone of a5abbb3, `make` built both grades, and the steps of `make signoff`
gave SIGNOFF PASS at `hn_slice_eco4` (29 passed) and at `erciyes_hn_eco4` (29 passed), and every check of the
project's own passed (run record Release 1.6). The release runs (`signoff run --release`) then gave SIGNOFF
PASS at both levels (30 passed each) on the same build at 42dfc6d, with the committed record rows compared.

The 850 MHz grade is withdrawn. Release 1.4 has the four faults, and the grade's layout of the mended RTL
(`make GRADE=850`, with the same patches) has passed its early checks and sign-off's slack check (setup +59.6 ps,
hold +8.6 ps at the top) but no whole sign-off.

`make` builds release 1.6. The scripts and patches of ECO 1's layout stage, ECO 2 and ECO 3 on release 1.3's
layouts stay in `eco/`, `flow/` and `tools/`, but release 1.6 does not need them and neither `make` nor CI runs
them: they build release 1.5 at commit 24825d2. ECO 1's RTL and bench patches are still applied, ahead of ECO 4's.

## Targets and measured results

Release 1.6's figures come from its clean build: both levels' whole sign-off runs and the own checks of `make
signoff` (run record Release 1.6).

| target (specification) | limit | release 1.6, slice | release 1.6, top |
|---|---|---|---|
| core clock `clk` | 800 MHz (1.25 ns), setup at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | +108.0 ps | +89.6 ps |
| hold | no negative slack at SS and FF, 8 ps uncertainty | +33.8 ps SS, +9.6 ps FF | +34.3 ps SS, +5.9 ps FF |
| scan shift | 100 MHz in mode `shift` | +6.59 ns setup | +0.97 ns setup |
| power at peak | - (grid plan estimate 221 mW) | 31.794 mW | 154.907 mW, the block with four slices |
| static drop | 0.6% at the slice and 1.8% at the top, at peak | 0.365% | 1.034%, 1.035% under the one-slice storm |
| cells | about 25,000 a slice and 17,000 at the top, 117,000 placed | 24,449 synthesized, 28,403 placed | 21,849 synthesized, 27,638 placed; 141,250 in the block |
| spare cells | 0.5% to 2% of the cells, each kind within 20 um of every cell | 384 (1.37%), worst 19.36 um | 492 (1.81%), worst 19.74 um |
| latency and rates (benches) | at most 7 cycles; one request and one forward a cycle | 5 cycles; 1,000 and 1,000 per 1,000 cycles | 1,000 `mreq` and 1,000 `dreq` per 1,000 cycles |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 28 of 30 and 20 of 20 | 99.6% and 98.9%; 27 of 30 and 16 of 20 |
| timing under coupling | no negative slack (the project's estimate) | +41.9 ps setup, +5.6 ps hold at FF | +41.4 ps setup, +5.3 ps hold at FF |
| DRC, LVS | no class of error beyond a stock block's | pass | pass |

## Building and testing

```
make                    # release 1.6, the 800 MHz product
make signoff            # whole sign-off, one-slice storm and own checks
make handoff            # views in build/handoff
make GRADE=850          # the 850 MHz grade's layout (withdrawn, not signed off)
make test               # the checks that CI runs
```

`build/` holds every result, made afresh from the committed files, and a stage reruns when its inputs' content
changes. The tools that each step needs and their versions are given in the tools README (see
[tools/README.rst](tools/README.rst)). The project also needs the installed `signoff` command, which is its sign-off.

`make test` is the test command, and `.ci/run`, the CI entry point, installs what it uses and calls it. It runs both
levels' testbenches on the patched copies through sign-off's checks, with mutants and coverage, checks the lock of
every configuration and the spare check on its bad inputs, places the release 1.6 slice and proves it equal to the
RTL, runs the early sign-off on both levels of both grades, and holds the slice's floorplan and placement to the
floorplan and scan targets. The checks run side by side
(run record CI run time), and the run ends with one line of checks passed and failed.

## Open items

- The 850 MHz grade is withdrawn until its layout of the mended RTL passes a whole sign-off.
- Sign-off's pending list (`signoff/pending`) holds one row of the project's own: the slice's power at the storm,
  31.794 mW in release 1.6 against release 1.0's 31.697 mW, a miss of release 1.1's target (run record Slice power
  at the storm).
- CI takes about 67 minutes, against the aim of 20 minutes in the requirements (CI section): the top's function
  check sets the time, and its testbench's simulator build alone takes about 26 minutes (run record CI run time).
- What remains weak is listed in the integration notes, section Known limits, and in the run record ECO 4.
