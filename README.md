# hibiscus-prc

hibiscus-prc is one copy of the 8-beam nonlinear precoder of the gateway modulator. Every 24 cycles it maps eight beam symbols onto eight feed samples with a precoding matrix, projects and clips each feed, and refines the result with two passes of clipping-noise feedback. It is hardened as one ASAP7 macro of 228.96 x 114.48 um with 15 SRAMs at 1.47 GHz (680 ps), and eight copies abut in a column on the chip.

<img src="doc/images/layout.png" width="480" alt="routed hibiscus_prc">

**Release 1.0 (commit d574f13, sign-off run 13): signed off.** `make signoff` from a clean checkout of commit d574f13 with an empty `build/` (run 13) rebuilt the block to GDS, ran the sign-off command with the release bars, `signoff run signoff/hibiscus_prc.toml --release`, which ended in SIGNOFF PASS, and passed every own check of the project. `signoff/pending` lists nothing. The sign-off command is `signoff`, which the project needs installed.

The RTL is frozen at commit 3ac56a0 (Specification, RTL freeze).

## Targets and results

Every figure comes from run 13 on the routed layout of commit d574f13 (the layout of runs 11 and 12, rebuilt unchanged), unless the row names another source.

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock period, SS 0.63 V 100 C, 5% OCV | 680 ps | setup slack +6.3 ps | sign-off |
| Hold, FF (and SS, TT) | 0 | +6.5 ps | sign-off |
| Insertion delay, skew over every register and SRAM clock pin | 380 ps, 60 ps | 277.3 ps and 35.6 ps at SS, 167.3 ps and 22.5 ps at FF | `check-clock` |
| Vector interval | at most 24 cycles | 24 | bench `workload` |
| Latency, constant | at most 88 cycles | 88 on every vector | bench, every run |
| Cells | planned 68,000 (limit 160,000) | 67,834 synthesized, 77,326 placed | sign-off |
| Outline | 2:1, wider east-west, die at most 26,250 um2 | 228.96 x 114.48 um, 26,211 um2 | sign-off |
| Starting utilisation | 64% | 63.3% planned, 65.3% placed, 67.8% routed | `check-floorplan`, sign-off |
| Routing layers | M1 to M7 | M2 to M7, M8 and M9 free | sign-off |
| SLVT share | at most 28% of cells | 26.0% | `check-vt` |
| Static IR drop, 3 mW per SRAM | 2% per rail | 0.85% VDD, 1.07% VSS | sign-off |
| Power, workload at TT | | 105.8 mW, SRAMs 64.3 mW | sign-off |
| DRC, LVS, router violations | none | pass, pass, 0 | sign-off |
| Mutants, coverage (main bench alone) | 26 of 30 and 14 of 20, 90% | 28 and 18, 100% of lines, 99.7% of branches | sign-off |
| Equivalence of the routed netlist | proved | proved in two steps | `equiv` |
| Liberty views against the block | within 10 ps | 0.8 ps SS, 0.3 ps TT, 0.4 ps FF | `check-views` |
| Abutted pair, SS setup and FF hold, views and flat | at least 0 | +303.2 and +303.8 ps, +76.0 and +75.9 ps | `pair` |
| Reset at the minimum of 2 cycles, from a random start | every run | 72 runs pass, 16 runs at 1 cycle fail as they must | `reset-check` |

The SRAM timing and power rest on the kit's typical-only SRAM views and are estimates. DRC treats the SRAMs, which the kit ships without a layout, as black boxes.

Closed in this release: the outline at 64% of the frozen netlist (run 11), the static IR drop with a chip grid that repeats with the column (from 3.11% and 3.68% in run 09), the flow's timing within 0.1 ps of sign-off's, the scan chains stitched by clock branch (3,706 hold buffers against 5,737), and the equivalence proof of the routed netlist. Open: nothing in `signoff/pending`. The weaknesses that remain are listed in the Own sign-off checks and Verification pages (Known gaps).

## Using the repository

You need the installed ASAP7 platform, the open tools (OpenROAD, Verilator, KLayout, Yosys), the sign-off command `signoff`, and the four tools named in `tools/README.rst`, which also says which tool runs each step. From the repository root:

| Command | Does |
|---|---|
| `make ci` | the test command: model self-test, case check, reset runs, the function checks of sign-off (lock, design, bench, mutants, coverage), the flow through routing and GDS, the floorplan and routing rules, the early sign-off, the feed points, the SLVT share, the four-state reset check, the scan shift simulation and the equivalence proof; it prints each step's result |
| `make signoff` | the block rebuilt to GDS, the whole sign-off command and every own check; add `SIGNOFF_ARGS=--release` for the release bars |
| `make synth`, `floorplan`, `place`, `stitch`, `cts`, `route`, `timing`, `gds` | the flow stages, each redone when its inputs change |
| `make check-clock check-vt fourstate reset-check scan-shift views check-views pair pair-reset equiv feeds` | the project's own checks (Own sign-off checks) |
| `make handoff` | GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC and pin order in `build/handoff`, each checked against the layout |
| `make check-floorplan`, `make check-route` | floorplan rules on the placed layout, and the routed layout's nets, supplies, macros, router violations and slack |

## Documents

- `doc/specification.rst`: function, arithmetic, schedule, memories, reset and test
- `doc/interface.rst`: ports, configuration words, registers and the rules at the pins
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/verification.rst`: model, testbench and its runs
- `doc/physical.rst`: floorplan, bands, pins, power grid, scan, clock tree and routing
- `doc/signoff.rst`: the project's own sign-off checks and their figures
- `doc/integration.rst`: how to place, connect, clock, power and test the copies, and the chip grid that the block requires
- `doc/handoff.rst`: the files of the hand-off folder
- `runs/`: the table of layout runs and a record of each run that decided something
