# hibiscus-prc

hibiscus-prc is one copy of the 8-beam nonlinear precoder of the gateway modulator. Every 24 cycles it maps eight beam symbols onto eight feed samples with a precoding matrix, projects and clips each feed, and refines the result with two passes of clipping-noise feedback. It is hardened as one ASAP7 macro of 228.96 x 114.48 um with 15 SRAMs, and eight copies abut in a column on the chip.

Release 1.6.1 is the current release. It ships release 1.6's layout unchanged, and adds to the hand-off the test protocol `hibiscus_prc.stil`, whose scan chains are traced in the routed netlist and checked by a scan test simulation (Integration notes, Test). It also proves release 1.3's lane and PRU changes against release 1.2's RTL (Verification, Release 1.3). Release 1.6 takes ECO 2's hold band in the backoff update into the RTL, where release 1.5 made it in metal: a beam whose home feed clipped from 1 to `clip_budget` times in a frame keeps its backoff gain (Interface, Statistics and backoff). The layout is built again with the spare array, and every port register now stands in a window of its edge beside its own pin (Physical design notes, Port windows). Both speed grades, 1.6 GHz (625 ps) and 1.47 GHz (680 ps), are signed off on the one layout, with the outline, pins, pin order, port budgets and every locked limit of release 1.5. The sign-off command is `signoff`, which the project needs installed, and `tools/README.rst` names the tools of the flow and which one runs each step.

<img src="doc/images/layout.png" width="480" alt="release 1.6 floorplan: SRAMs, placement blockages, M7 straps, the port bands with their registers, the 108 spare clusters as bars, and the cell density">

## Release 1.6 and 1.6.1: targets and results

Every release 1.6 figure comes from run 38 (the record at both grades), which the release run 40 repeated from a clean checkout of commit 1896a23 with SIGNOFF PASS for both grades at the release bars and every own check passing. Release 1.6.1's release run 46 repeated them from commit 1d8d356. Every release 1.5 figure comes from run 34, unless the row names another run.

| Target | Limit or goal | Release 1.5 | Release 1.6 at 625 ps | Release 1.6 at 680 ps | Source |
|---|---|---|---|---|---|
| Setup slack at SS 0.63 V 100 C, 5% OCV | at least 0 | +2.9 ps, +57.9 ps at 680 ps | +7.0 ps | +62.0 ps | sign-off `setup_slack_ns` |
| Hold slack at FF (and SS, TT), every mode | at least 0 | +3.6 ps | +5.4 ps | +5.4 ps | sign-off `hold_slack_ns` |
| Workload power at TT | goal at most 110.0 mW at 625 ps | 106.7 mW | 106.7 mW | 101.9 mW | sign-off `power_mw` |
| Cell area, spares included | goal at most 11,700 um2 | 11,391.5 um2 | 11,418 um2 | the same layout | sign-off `cell_area_um2` |
| SLVT cells, hold cells | at most 28%, at most 2,400 | 14.9%, 888 | 12.3%, 823 | the same layout | `check-vt`, `hold-cells` |
| Spare array | about 1% and at most 2% of the cell area, every site within 15 um of a cluster | 108 clusters, 1.31%, 14.80 um | 108 clusters, 1.31%, 14.80 um | the same layout | `check-floorplan` |
| Port register to its pin along the edge | 8.64 um west and east, 10.8 um north and south | 51.94 um (east) | 3.99 um at most (south) | the same layout | `check-floorplan` |
| East clock to output at SS, 625 ps | within the 300 ps budget | +60.6 ps | +98.6 ps | +153.6 ps | `endpoint-slack` |
| Hand-off against release 1.5 | abstract and pin order equal | | equal; 523 of 524 Liberty pins differ | | `handoff-compare` |
| Beam rate | goal at least 66.6 Msymbols/s at 625 ps | 66.67 Msymbols/s | 66.67 Msymbols/s | 61.27 Msymbols/s | sign-off |
| Insertion delay, skew over every register and SRAM clock pin | 380 ps, 60 ps | 273.1 and 25.7 ps at SS | 274.8 and 41.1 ps at SS | the same tree | `check-clock` |
| Static IR drop, 3 mW per SRAM | 2% | 1.12% | 1.14% | 1.06% | sign-off |
| Mutants, coverage (main bench alone) | 26 of 30 and 14 of 20, 90% | 30 and 18, 100% of lines | 30 and 18, 100% of lines, 99.7% of branches | the same | sign-off |
| Hold band for every 16-bit count | proved, and seen to fail with group 3's flag stuck at 1 | by the bench for bits 0 to 11 | proved | | `stats-proof`, `stats-proof-fault` |
| Equivalence of the routed netlist with the RTL | proved | proved | proved, free spares taken out | | sign-off, `equiv` |
| Liberty views against the block, abutted pair | within 10 ps, at least 0 | 0.7 ps; +294.5 and +52.2 ps | 0.3 ps; +300.7 and +56.7 ps | +355.7 and +56.7 ps | `check-views`, `pair` |
| Rehearsal of a metal-only change | frozen, routing, DRC, equivalence, setup and hold at both grades | pass (run 29) | pass (run 39) | pass | `rehearsal-signoff` |
| DRC on the sign-off command's sample of the die's windows (56 of 276, not the whole die), LVS, router violations | none | pass, pass, 0 | pass, pass, 0 | pass, pass, 0 | sign-off |

Run 36 built the folded RTL with release 1.4's flow. Run 37 split each port band into windows along its edge and gave the statistics unit's copy of `out_data` a driver of its own, since that copy had pulled the east registers up to 52 um from their pins. The placed trial gave +5.6 ps against +4.3 ps, and the east outputs gained 38 ps. The SRAM timing and power rest on the kit's typical-only SRAM views and are estimates, and DRC treats the SRAMs, which the kit ships without a layout, as black boxes.

Closed in release 1.6: the hold band in the RTL with its proof over every count, the port windows within their limit, both grades at every locked limit and goal on one layout, every own check at both periods, the hand-off against release 1.5's and the rehearsal on the new base. Closed in release 1.6.1: the test views (the test protocol traced from the routed netlist, the scan test on all 8 chains and each of its four faults failing), the lane change proved from reset with its product lemma checked and the PRU change proved stage by stage against release 1.2's RTL (runs 43 to 45), the hand-off equal to release 1.6's apart from the test protocol and its README, and the causes of release 1.6's clock skew and of the flat pair's asymmetry (runs 41 and 42). Open: nothing in `signoff/pending`. The own checks and the Verification page list their known gaps. Among them, sign-off's hold figure at the input ports depends on which register the port budgets count from, within about 2 ps (run 33), and one step of each RTL proof is read or argued rather than proved by a tool.

## Releases

| Release | Commit (tag) | Sign-off run | What it is |
|---|---|---|---|
| 1.0 | 9fbdb53 (v1.0) | run 13 | the block as first signed off, 1.47 GHz |
| 1.1 | f172dc4 (v1.1) | run 16 | ECO 1 on release 1.0's layout: every feed sample limited to -2047 to +2047 |
| 1.2 | d1823a9 (v1.2) | run 22 | release 1.1's function built again from the RTL for less power and fewer cells, 1.47 GHz |
| 1.3 | fc29239 (v1.3) | run 26 | a new layout closed at 625 ps, both grades |
| 1.4 | d7dee24 (v1.4) | run 30 | release 1.3's RTL with 108 clusters of spare cells, both grades |
| 1.5 | 9408083 (v1.5) | run 34 | ECO 2 on release 1.4's layout in metal and via layers only: the hold band in the backoff update, both grades |
| 1.6 | 1896a23 (v1.6) | run 40 | ECO 2 in the RTL on a new layout with port windows, both grades |
| 1.6.1 | 1d8d356 (v1.6.1) | run 46 | release 1.6's layout with the test protocol in the hand-off, and the RTL proofs of release 1.3 decided |

Each release was signed off with SIGNOFF PASS, and the tables of releases 1.1 to 1.5 are in the Releases page (`doc/releases.rst`).

Which release to take:

| Part | Backoff rule | Take |
|---|---|---|
| 1.6 GHz (625 ps) or 1.47 GHz (680 ps), new masks | hold band (a gain holds for a count from 1 to `clip_budget`) | release 1.6.1, whose layout is release 1.6's, with `hibiscus_prc.func_625.sdc` or `hibiscus_prc.func_680.sdc` of its hand-off |
| either grade, a copy of release 1.4 already made | hold band | release 1.5, which needs only the masks of M2 to M7 and V1 to V6 |
| either grade | every count within the budget steps the gain up | release 1.4, or release 1.6.1, 1.6 or 1.5 with `clip_budget` written as 0 |

Write `clip_budget` above 0 for the hold band (Integration notes, Release 1.5). Every release shares the outline and the pins, and the grades of one release share its layout and views.

To rebuild a release, check out its commit and run `make signoff` (add `SIGNOFF_ARGS=--release` for the release bars), with the locked limits beside the checkout as the sign-off command expects. The locked cases are now release 1.5's, so a rebuild at an earlier commit fails the lock comparison, and every other check is as its run record gives it.

A metal-only change to a copy of release 1.6 starts from its layout, which `make gds` rebuilds and `make digest` checks (Physical design notes, Metal-only changes). For a metal-only change to a copy of release 1.5, branch from 9408083, copy the locked cases into `tests/cases`, replace `eco/eco2/cases.patch` by its hunk of `tests/gen_cases.py`, and sign off only the ECO configurations (`signoff/hibiscus_prc_fast_eco2.toml` and `signoff/hibiscus_prc_eco2.toml`) with `make eco2` and its rules there. Run 35 tried that route with lock, design and bench of the 625 ps configuration, which passed.

## Using the repository

You need the installed ASAP7 platform, the open tools (OpenROAD, Verilator, KLayout, Yosys, SymbiYosys), the sign-off command `signoff`, and the four tools named in `tools/README.rst`. From the repository root:

| Command | Does |
|---|---|
| `make ci` | the test command: model self-test, case check, reset runs, the function checks of sign-off (lock, design, bench, mutants and coverage for the 1.47 GHz grade, lock, design and bench for the 1.6 GHz grade), the flow through routing and GDS, the floorplan and routing rules, the early sign-off of both grades, the feed points, the floorplan check's faults, the placement against the committed digest, the SLVT share, the hold cells, the four-state reset check, the scan shift simulation, the test protocol and the scan test with their faults, the equivalence proof, the hold band proof with its fault and the lane proof with its lemma and cover fault; it prints each step's result and ends with the counts of passed and failed steps |
| `make signoff` | the block rebuilt to GDS, the whole sign-off command for the 1.6 GHz grade (`signoff/hibiscus_prc_fast.toml`) and the 1.47 GHz grade (`signoff/hibiscus_prc.toml`), every own check, the views check and the pair at both periods, the headroom by unit, the placement digest, the hand-off against release 1.6's and the proofs with their faults; add `SIGNOFF_ARGS=--release` for the release bars |
| `make synth`, `floorplan`, `place`, `stitch`, `cts`, `route`, `recover`, `timing`, `gds` | the flow stages, each redone when the content of its inputs changes |
| `make check-floorplan`, `check-route`, `check-floorplan-faults` | floorplan rules, port bands and windows and the spare array on the placed layout, the routed layout's nets, supplies, macros, router violations and slack, and the floorplan check on four faulty copies |
| `make check-clock check-vt hold-cells fourstate reset-check scan-shift views check-views pair pair-reset equiv feeds` | the project's own checks (Own sign-off checks) |
| `make stil`, `stil-faults`, `scan-test`, `scan-test-faults` | the test protocol `hibiscus_prc.stil` traced from the routed netlist, the scan test simulation that reads it, and their faults (Integration notes, Test) |
| `make stats-proof`, `stats-proof-fault` | the hold band proof and its failing case |
| `make handoff`, `handoff-compare` | the hand-off folder `build/handoff`, and its comparison with release 1.6's, built once from its commit into `build/handoff-1.6` |
| `make digest`, `digest-update` | the final DEF's placement against `runs/hibiscus_prc.placement.digest`, and the digest written again, with every commit that changes the layout |
| `make headroom`, `endpoint-slack`, `vt-units`, `power-breakdown`, `clock-groups` | setup headroom by unit, setup slack by register group with the clock to output of each edge, SLVT by unit and stage, the workload power by class and unit, and the clock insertion by sink group |
| `make rehearsal`, `rehearsal-timing`, `rehearsal-signoff` | a metal-only change on a scratch copy of the routed layout with `eco/rehearsal/edits.tcl`, which names registers, its timing through the spares in use, and its sign-off at both grades |
| `make lane-constants`, `lane-lemma`, `lane-proof`, `pru-proof` and their faults targets, `equiv-lane`, `equiv-pru` | the proofs of release 1.3's RTL changes against release 1.2's RTL (Verification, Release 1.3) |

## Documents

- `doc/specification.rst`: function, arithmetic, schedule, memories, reset and test, and the RTL changes after the freeze
- `doc/interface.rst`: ports, configuration words, registers and the rules at the pins, with the backoff rule of each release
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/verification.rst`: model, testbench, its runs and the proofs
- `doc/physical.rst`: floorplan, bands and windows, spare cells, pins, power grid, scan, clock tree, routing and metal-only changes
- `doc/signoff.rst`: the project's own sign-off checks and their figures
- `doc/integration.rst`: how to place, connect, clock, power and test the copies
- `doc/handoff.rst`: the files of the hand-off folder and each release against the one before
- `doc/releases.rst`: the targets and results of releases 1.1 to 1.5
- `runs/`: the table of layout runs and a record of each run that decided something
