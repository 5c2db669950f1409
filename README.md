# hibiscus-prc

hibiscus-prc is one copy of the 8-beam nonlinear precoder of the gateway modulator. Every 24 cycles it maps eight beam symbols onto eight feed samples with a precoding matrix, projects and clips each feed, and refines the result with two passes of clipping-noise feedback. It is hardened as one ASAP7 macro of 228.96 x 114.48 um with 15 SRAMs, and eight copies abut in a column on the chip.

Release 1.7 is the current release: a new layout of release 1.6.1's function with the telemetry send path mended, so that a column of eight copies sends every record when the frames last at least 192 cycles (Interface, Telemetry). Both grades, 1.6 GHz (625 ps) and 1.47 GHz (680 ps), are signed off on one layout. The sign-off command is `signoff`, which the project needs; `tools/README.rst` names the tools of the flow and which one runs each step.

<img src="doc/images/layout.png" width="480" alt="release 1.7 floorplan: SRAMs, blockages, M7 straps, port bands with their registers, the 108 spare clusters as bars, cell density">

## Targets and results

Release 1.7's figures come from its release run 50 on a clean checkout of commit 96de2c3, with SIGNOFF PASS for both grades at the release bars and every own check passing, and equal those of run 49 unless the row names another run. The commits after 96de2c3 change documents and run records only.

| Target | Limit or goal | 625 ps | 680 ps | Source |
|---|---|---|---|---|
| Setup slack at SS 0.63 V 100 C, 5% OCV | at least 0 | +7.1 ps | +62.1 ps | sign-off `setup_slack_ns` |
| Hold slack at FF (and SS, TT), every mode | at least 0 | +5.9 ps | +5.9 ps | sign-off `hold_slack_ns` |
| Workload power at TT | goal at most 110.0 mW at 625 ps | 107.1 mW | 102.4 mW | sign-off `power_mw` |
| Cell area, spares included | goal at most 11,700 um2 | 11,518 um2 | the same layout | sign-off `cell_area_um2` |
| SLVT cells, hold cells | at most 28%, at most 2,400 | 12.1%, 724 | the same layout | `check-vt`, `hold-cells` |
| Spare array | about 1% and at most 2% of the cell area, every site within 15 um of a cluster | 108 clusters, 1.30%, 14.80 um | the same layout | `check-floorplan` |
| Port register to its pin along the edge | 8.64 um west and east, 10.8 um north and south | 4.90 um at most (north) | the same layout | `check-floorplan` |
| East clock to output at SS | within the 300 ps budget | +109.3 ps | +164.3 ps | `endpoint-slack` |
| Beam rate | goal at least 66.6 Msymbols/s at 625 ps | 66.67 Msymbols/s | 61.27 Msymbols/s | sign-off |
| Insertion delay, skew over every register and SRAM clock pin | 380 ps, 60 ps | 273.6 and 37.2 ps at SS | the same tree | `check-clock` |
| Static IR drop, 3 mW per SRAM | 2% | 1.42% | 1.32% | sign-off |
| Mutants, coverage (main bench alone) | 26 of 30 and 14 of 20, 90% | 30 and 18, 99.7% of lines, 99.3% of branches | the same | sign-off |
| Telemetry of a column of eight at frames of 192 cycles, and slot use | every record, no unused slot | pass, each fault fails | | `column`, `column-faults` |
| Hold band for every 16-bit count | proved, and seen to fail with group 3's flag stuck at 1 | proved | | `stats-proof`, `stats-proof-fault` |
| Equivalence of the routed netlist with the RTL | proved | proved, free spares taken out | | sign-off, `equiv` |
| Lane and PRU changes against release 1.2's RTL | decided | proved, each fault fails | | `lane-proof`, `pru-proof` |
| Liberty views against the block, abutted pair | within 10 ps, at least 0 | 0.3 ps; +273.0 and +63.8 ps | +328.0 and +63.8 ps | `check-views`, `pair` |
| Test protocol, scan test on all 8 chains | traced, no wrong bit, each fault fails | pass | | `stil`, `scan-test` |
| Hand-off against release 1.6.1 | abstract and pins equal | equal, Liberty changes listed (Hand-off views) | | `handoff-compare` |
| Rehearsal of a metal-only change | frozen, routing, DRC, equivalence, setup and hold at both grades | pass (run 49) | pass | `rehearsal-signoff` |
| DRC on the sign-off command's sample of 56 of the die's 276 windows (not the whole die), LVS, router violations | none | pass, pass, 0 | pass, pass, 0 | sign-off |

The SRAM timing and power rest on the kit's typical-only SRAM views and are estimates; DRC treats the SRAMs, which the kit ships without a layout, as black boxes.

Closed in release 1.7: the telemetry send path, which lost words at the bottom of a column at frames of exactly 192 cycles, with the column runs that show it fixed. Open: nothing in `signoff/pending`. The Own sign-off checks and Verification pages list the known gaps, among them that sign-off's hold figure at the input ports depends on which register the port budgets count from, within about 2 ps (run 33), one step of each RTL proof is read or argued, not proved by a tool, and the column runs cover one fixed set of offsets between the copies.

## Releases

| Release | Commit | Sign-off run | What it is |
|---|---|---|---|
| 1.0 | 9fbdb53 | run 13 | the block as first signed off, 1.47 GHz |
| 1.1 | f172dc4 | run 16 | ECO 1 on release 1.0's layout: every feed sample limited to -2047 to +2047 |
| 1.2 | d1823a9 | run 22 | release 1.1 built again for less power and fewer cells, 1.47 GHz |
| 1.3 | fc29239 | run 26 | a new layout closed at 625 ps, both grades |
| 1.4 | d7dee24 | run 30 | release 1.3's RTL with 108 clusters of spare cells, both grades |
| 1.5 | 9408083 | run 34 | ECO 2, the hold band, in metal and vias on release 1.4's layout, both grades |
| 1.6 | 1896a23 | run 40 | ECO 2 in the RTL on a new layout with port windows, both grades |
| 1.6.1 | 1d8d356 | run 46 | release 1.6's layout, the test protocol, the proofs of release 1.3's RTL |
| 1.7 | 96de2c3 | run 50 | the telemetry send path mended, on a new layout, both grades |

Each release was signed off with SIGNOFF PASS.

Which release to take:

| Part | Backoff rule | Take |
|---|---|---|
| 1.6 GHz (625 ps) or 1.47 GHz (680 ps), new masks | hold band (a gain holds for a count from 1 to `clip_budget`) | release 1.7, with the hand-off's `hibiscus_prc.func_625.sdc` or `hibiscus_prc.func_680.sdc` |
| either grade, a copy of release 1.4 already made | hold band | release 1.5, which needs only the masks of M2 to M7 and V1 to V6 |
| either grade | every count within the budget steps the gain up | release 1.4, or release 1.7, 1.6.1, 1.6 or 1.5 with `clip_budget` written as 0 |

Write `clip_budget` above 0 for the hold band (Integration notes, Release 1.5). Releases before 1.7 lose telemetry words at the bottom of a column of eight when every frame lasts exactly 192 cycles (Integration notes, Release 1.7). Every release shares the outline and the pins, and the grades of one release share its layout and views.

To rebuild a release, check out its commit and run `make signoff` (`SIGNOFF_ARGS=--release` for the release bars) with the locked limits beside the checkout. The locked stimulus and results are release 1.5's, so a rebuild before release 1.5 fails the lock comparison; every other check is as its run record gives it. A metal-only change starts from the release's layout, which `make gds` rebuilds and `make digest` checks (Physical design notes, Metal-only changes). The steps for a copy of release 1.5, and ECO 2's scripts, stand at release 1.5's commit 9408083.

## Using the repository

You need the installed ASAP7 platform, the open tools (OpenROAD, Verilator, KLayout, Yosys, SymbiYosys), the sign-off command `signoff`, and the four tools named in `tools/README.rst`. From the repository root:

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off's function checks, the flow through GDS, the early sign-off, the digest, and the own checks and proofs with their faults; it ends with the passed and failed counts |
| `make signoff` | the block rebuilt to GDS, the whole sign-off command at 625 ps (`signoff/hibiscus_prc_fast.toml`) and 680 ps (`signoff/hibiscus_prc.toml`), and every own check, proof and comparison; `SIGNOFF_ARGS=--release` for the release bars |
| `make synth floorplan place stitch cts route recover timing gds` | the flow stages, each redone when the content of its inputs changes |
| `make check-floorplan check-floorplan-faults check-route check-clock check-vt hold-cells fourstate reset-check scan-shift views check-views pair pair-reset column column-faults equiv feeds` | the project's own checks (Own sign-off checks) |
| `make stil stil-faults scan-test scan-test-faults` | the test protocol traced from the routed netlist, the scan test that reads it, and their faults (Integration notes, Test) |
| `make stats-proof stats-proof-fault lane-constants lane-lemma lane-lemma-faults lane-proof lane-proof-fault pru-proof pru-proof-faults equiv-lane equiv-pru` | the hold band proof, the proofs of release 1.3's changes, and their faults (Verification) |
| `make handoff handoff-compare` | the hand-off folder `build/handoff`, and its comparison with release 1.6.1's |
| `make digest digest-update` | the final placement against `runs/hibiscus_prc.placement.digest`, and the digest written again |
| `make headroom endpoint-slack vt-units power-breakdown clock-groups` | setup headroom by unit, slack by register group, SLVT by unit, power by class and unit, clock insertion by sink group |
| `make rehearsal rehearsal-timing rehearsal-signoff` | a metal-only change on a copy of the routed layout, its timing and its sign-off at both grades |

## Documents

- `doc/specification.rst`: function, arithmetic, schedule, memories, reset and test, and the RTL changes after the freeze
- `doc/interface.rst`: ports, configuration words, registers and the rules at the pins, with the backoff rule of each release
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/verification.rst`: model, testbench, its runs and the proofs
- `doc/physical.rst`: floorplan, bands and windows, spare cells, pins, power grid, scan, clock tree, routing and metal-only changes
- `doc/signoff.rst`: the project's own sign-off checks and their figures
- `doc/integration.rst`: how to place, connect, clock, power and test the copies
- `doc/handoff.rst`: the files of the hand-off folder and each release against the one before
- `doc/releases.rst`: releases 1.1 to 1.7, each against the one before
- `runs/`: the table of layout runs and a record of each run that decided something
