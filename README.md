# hibiscus-prc

hibiscus-prc is one copy of the 8-beam nonlinear precoder of the gateway modulator. Every 24 cycles it maps eight beam symbols onto eight feed samples with a precoding matrix, projects and clips each feed, and refines the result with two passes of clipping-noise feedback. It is hardened as one ASAP7 macro with 15 SRAMs at 1.47 GHz (680 ps), and eight copies abut in a column on the chip.

<img src="doc/images/placement.png" width="480" alt="placed hibiscus_prc">

**Status: not signed off.** The design is placed at 680 ps. Clock tree, routing and the whole sign-off run are the next steps, and the open items stand in `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Clock period, SS 0.63 V 100 C | 680 ps | placed, setup WNS -0.5 ps (ideal clock) | runs/04, 5a95b37 |
| Vector interval | at most 24 cycles | 24 | bench `workload` |
| Latency, constant | at most 88 cycles | 88 on every vector | bench, all runs |
| Cells | planned 68,000 (limit 160,000) | 67,834 | synthesis, 3ac56a0 |
| Starting utilisation | 64% | 64.3% planned, 62.9% placed | runs/04 |
| Outline | 2:1, wider east-west | 233.28 x 116.64 um | runs/04 |
| SLVT share | at most 28% of cells | 26.7% placed | runs/04 |
| Insertion delay, skew | 380 ps, 60 ps | not built yet | |
| Static IR drop | 2% per rail | not run yet | |
| Liberty views, pair timing | within 10 ps, pair meets SS and FF | not built yet | |

## Using the repository

You need the installed ASAP7 flow and the open tools of the machine, and the four tools named in `tools/README.rst`, which also says which tool runs each step. From the repository root:

| Command | Does |
|---|---|
| `make ci` | the test command: model self-test, case check, the function checks of sign-off (lock, design, bench, mutants), synthesis, placement, the floorplan rules and the early sign-off |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone when its inputs change |
| `make check-floorplan` | outline, utilisation, macros, pins and scan flops against the floorplan |
| `signoff run signoff/hibiscus_prc.toml` | the sign-off command, which the project needs installed |

## Documents

- `doc/specification.rst`: function, arithmetic, schedule, memories, reset and test
- `doc/interface.rst`: ports, configuration words, registers and the rules at the pins
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/verification.rst`: model, testbench and its runs
- `doc/physical.rst`: floorplan, bands, pins, power grid and placement
- `runs/`: the table of layout runs and a record of each run that decided something
