# hibiscus-prc

hibiscus-prc is one copy of the 8-beam nonlinear precoder of the gateway modulator. Every 24 cycles it maps eight beam symbols onto eight feed samples with a precoding matrix, projects and clips each feed, and refines the result with two passes of clipping-noise feedback. It is hardened as one ASAP7 macro with 15 SRAMs at 1.47 GHz (680 ps), and eight copies abut in a column on the chip.

<img src="doc/images/layout.png" width="480" alt="routed hibiscus_prc">

**Status: not signed off.** The full design is routed at 680 ps and has had a whole sign-off run in both modes. The last one (run 09) ends SIGNOFF OPEN: 27 checks pass, and the only open check is the static IR drop, which stands in `signoff/pending` with its figure and cause. Two own items stand there too: the equivalence proof of the routed netlist, which gives no answer within its budget while the sign-off command's own equivalence and RTL checks pass, and the flow's own estimate of the setup slack. The sign-off command is `signoff`, which the project needs installed.

The RTL is frozen at commit 3ac56a0 (Specification, RTL freeze).

## Targets and results

Figures come from the sign-off runs 08 and 09 on the routed layout of commit d61495e, unless the row names another source.

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock period, SS 0.63 V 100 C, 5% OCV | 680 ps | setup slack +1.9 ps | run 08 |
| Hold, FF (and SS, TT) | 0 | +6.3 ps | run 08 |
| Insertion delay, skew | 380 ps, 60 ps | 268 ps, 38.7 ps at SS (own check) | Own sign-off checks |
| Vector interval | at most 24 cycles | 24 | bench `workload` |
| Latency, constant | at most 88 cycles | 88 on every vector | bench, every run |
| Cells | planned 68,000 (limit 160,000) | 67,834 synthesized | run 08 |
| Starting utilisation | 64% | 64.3% planned, 66.1% routed | run 08 |
| Outline | 2:1, wider east-west | 233.28 x 116.64 um | run 08 |
| Routing layers | M1 to M7 | M2 to M7, M8 and M9 free | run 08 |
| SLVT share | at most 28% of cells | 24.6% | Own sign-off checks |
| Static IR drop, 3 mW per SRAM | 2% per rail | **3.11% VDD, 3.68% VSS (pending)** | run 08 |
| Power, workload | | 105.5 mW, SRAMs 64.3 mW | run 08 |
| DRC, LVS, router violations | none | pass, pass, 0 | run 08 |
| Mutants, coverage | 26 of 30 and 14 of 20, 90% | 28 and 18, 100% of lines | run 08 |
| Liberty views against the block | within 10 ps | 0.8 ps | Own sign-off checks |
| Abutted pair, SS setup and FF hold | at least 0 | +257 ps and +56 ps | Own sign-off checks |

## Using the repository

You need the installed ASAP7 platform, the open tools (OpenROAD, Verilator, KLayout, Yosys), the sign-off command `signoff`, and the four tools named in `tools/README.rst`, which also says which tool runs each step. From the repository root:

| Command | Does |
|---|---|
| `make ci` | the test command: model self-test, case check, the function checks of sign-off (lock, design, bench, mutants, coverage), the flow through routing and GDS, the floorplan and routing rules, the early sign-off, the SLVT share, the four-state reset check and the scan shift simulation |
| `make synth`, `floorplan`, `place`, `stitch`, `cts`, `route`, `gds` | the flow stages, each redone when its inputs change |
| `make check-clock check-vt fourstate scan-shift views check-views pair pair-reset equiv` | the project's own checks (Own sign-off checks) |
| `make handoff` | GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC and pin order in `build/handoff` |
| `make check-floorplan`, `make check-route` | floorplan rules on the placed layout, and the routed layout's nets, supplies, macros, router violations and slack |
| `signoff run signoff/hibiscus_prc.toml` | the sign-off command, which the project needs installed |

## Documents

- `doc/specification.rst`: function, arithmetic, schedule, memories, reset and test
- `doc/interface.rst`: ports, configuration words, registers and the rules at the pins
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/verification.rst`: model, testbench and its runs
- `doc/physical.rst`: floorplan, bands, pins, power grid, scan, clock tree and routing
- `doc/signoff.rst`: the project's own sign-off checks and their figures
- `doc/integration.rst`: how to place, connect, time and power the copies
- `runs/`: the table of layout runs and a record of each run that decided something
