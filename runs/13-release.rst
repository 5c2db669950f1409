Run 13: release 1.0, make signoff from a clean checkout
=======================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit d574f13 with an empty ``build/`` and an empty home folder. It synthesized the RTL, rebuilt the layout to GDS, ran the sign-off command with the release bars and every own check, and exited 0. The layout came out as in runs 11 and 12: the feed points, the pin order and every figure below equal theirs. The record check compared the main figures with those of run 12 in ``runs/signoff.csv`` and passed. The lock check was not applicable, because the clone has no locked limits beside it; the limits file in ``signoff/`` equals the locked one.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 80 s
   PASS  size         2 of 2 items passed, 98 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  bench        15 of 15 items passed, 108 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  structure    6 of 6 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  crossings    2 of 2 items passed, 253 s
   PASS  macros       15 of 15 items passed, 267 s
   PASS  equiv        6 of 6 items passed, 383 s
   PASS  mutants      2 of 2 items passed, 423 s
   PASS  parasitics   3 of 3 items passed, 526 s
   PASS  electrical   13 of 13 items passed, 526 s
   PASS  slack        36 of 36 items passed, 548 s
   PASS  corners      11 of 11 items passed, 559 s
   PASS  lvs          7 of 7 items passed, 683 s
   PASS  routing      6 of 6 items passed, 832 s
   PASS  gatesim      24 of 24 items passed, 1002 s
   PASS  power        3 of 3 items passed, 1019 s
   PASS  drc          3 of 3 items passed, 1063 s
   PASS  ir           2 of 2 items passed, 1182 s
   PASS  rtl          7 of 7 items passed, 1432 s
   PASS  exceptions   3 of 3 items passed, 1440 s
   PASS  constrained  19 of 19 items passed, 1441 s
   PASS  clocks       10 of 10 items passed, 1441 s
   PASS  sdc          20 of 20 items passed, 1442 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hibiscus_prc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff: passed: gds feeds signoff-run check-floorplan check-route check-clock check-vt fourstate reset-check scan-shift views check-views pair pair-reset handoff equiv
   signoff: failed: none

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run 13
   * - Setup slack at SS, hold slack at FF (sign-off)
     - +6.3 ps, +6.5 ps
   * - Setup and hold at FF (flow, open timer's SPEF)
     - +6.4 ps, +6.4 ps
   * - Static IR drop, VDD and VSS
     - 0.85%, 1.07%
   * - Workload power at TT
     - 105.8 mW, SRAMs 64.3 mW
   * - Insertion and skew, SS and FF
     - 277.3 and 35.6 ps, 167.3 and 22.5 ps
   * - SLVT share
     - 26.0%
   * - Views against the block, SS, TT, FF
     - 0.8, 0.3, 0.4 ps
   * - Abutted pair, SS setup and FF hold, views and flat
     - 303.2 and 303.8 ps, 76.0 and 75.9 ps
   * - Reset runs
     - 72 pass, 16 one-cycle runs fail as required
   * - Scan shift
     - 8 chains, every bit through
   * - Equivalence of the routed netlist
     - proved in 16 s
   * - Mutants and coverage at the release bars (main bench alone)
     - 28 of 30, 18 of 20, 100% of lines, 99.7% of branches

Nothing failed, and ``signoff/pending`` lists nothing. DRC ran on the windows that the command draws, and treats the SRAMs, which the kit ships without a layout, as black boxes. SRAM timing and power rest on the kit's typical-only views and are estimates.
