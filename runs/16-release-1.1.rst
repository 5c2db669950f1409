Run 16: release 1.1, make signoff from a clean checkout
=======================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit b65eed4 with an empty ``build/``, an empty home folder and the locked limits beside the clone. It rebuilt release 1.0 from its RTL to GDS and signed it off with every own check, applied ECO 1 to the routed database, and signed off the result with the same own checks and the ECO's own. It exited 0 after 65 minutes, with all 37 steps passed. Both configurations ended in SIGNOFF PASS with the release bars, and the record check of each compared its main figures with ``runs/signoff.csv`` (runs 12 and 15) and passed. The layouts, figures and feed points came out as in runs 13 and 15.

An earlier clean run at commit 27b2c1d passed 35 of its 36 steps. Its ECO sign-off found no synthesized netlist of the patched RTL, because nothing made it ahead of that step, so the size, equiv and gatesim checks could not run and the record check missed the cell count. Commit b65eed4 synthesizes the patched RTL ahead of the ECO's sign-off run.

Release 1.0, ``signoff/hibiscus_prc.toml``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 80 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  size         2 of 2 items passed, 105 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  bench        15 of 15 items passed, 117 s
   PASS  structure    6 of 6 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  macros       15 of 15 items passed, 199 s
   PASS  crossings    2 of 2 items passed, 292 s
   PASS  equiv        6 of 6 items passed, 384 s
   PASS  mutants      2 of 2 items passed, 471 s
   PASS  parasitics   3 of 3 items passed, 586 s
   PASS  electrical   13 of 13 items passed, 588 s
   PASS  slack        36 of 36 items passed, 607 s
   PASS  corners      11 of 11 items passed, 610 s
   PASS  lvs          7 of 7 items passed, 734 s
   PASS  gatesim      24 of 24 items passed, 792 s
   PASS  routing      6 of 6 items passed, 998 s
   PASS  drc          3 of 3 items passed, 1227 s
   PASS  power        3 of 3 items passed, 1283 s
   PASS  ir           2 of 2 items passed, 1488 s
   PASS  rtl          7 of 7 items passed, 1500 s
   PASS  exceptions   3 of 3 items passed, 1663 s
   PASS  constrained  19 of 19 items passed, 1663 s
   PASS  clocks       10 of 10 items passed, 1663 s
   PASS  sdc          20 of 20 items passed, 1664 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hibiscus_prc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1, ``signoff/hibiscus_prc_eco1.toml``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 86 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  size         2 of 2 items passed, 112 s
   PASS  bench        15 of 15 items passed, 121 s
   PASS  structure    6 of 6 items passed, 130 s
   PASS  design       14 of 14 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 235 s
   PASS  macros       15 of 15 items passed, 236 s
   PASS  crossings    2 of 2 items passed, 253 s
   PASS  mutants      2 of 2 items passed, 344 s
   PASS  parasitics   3 of 3 items passed, 386 s
   PASS  electrical   13 of 13 items passed, 388 s
   PASS  slack        36 of 36 items passed, 397 s
   PASS  corners      11 of 11 items passed, 403 s
   PASS  equiv        6 of 6 items passed, 416 s
   PASS  frozen       6 of 6 items passed, 456 s
   PASS  lvs          7 of 7 items passed, 633 s
   PASS  routing      6 of 6 items passed, 858 s
   PASS  gatesim      24 of 24 items passed, 927 s
   PASS  drc          3 of 3 items passed, 1034 s
   PASS  power        3 of 3 items passed, 1068 s
   PASS  rtl          7 of 7 items passed, 1183 s
   PASS  ir           2 of 2 items passed, 1247 s
   PASS  exceptions   3 of 3 items passed, 1314 s
   PASS  clocks       10 of 10 items passed, 1315 s
   PASS  constrained  19 of 19 items passed, 1315 s
   PASS  sdc          20 of 20 items passed, 1316 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hibiscus_prc-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: 37 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, run 16)
     - Release 1.0
     - Release 1.1
   * - Setup slack at SS, FF
     - +6.3 ps, +241.6 ps
     - +6.3 ps, +241.1 ps
   * - Hold slack at SS, FF
     - +17.1 ps, +6.5 ps
     - +17.1 ps, +6.5 ps
   * - Static IR drop, VDD and VSS
     - 0.85%, 1.07%
     - 0.85%, 1.07%
   * - Workload power at TT
     - 105.8 mW
     - 105.8 mW
   * - Cells added, removed, resized, moved, nets rerouted
     -
     - 64, 0, 0, 0, 276
   * - Clock insertion and skew at SS, FF (``check-clock``)
     - 277.3 and 35.6 ps, 167.3 and 22.5 ps
     - 277.3 and 35.7 ps, 167.3 and 22.6 ps
   * - Views against the block, SS, TT, FF
     - 0.8, 0.3, 0.4 ps
     - 0.8, 0.3, 0.4 ps
   * - Abutted pair, SS setup and FF hold, views and flat
     - +303.2 and +303.8 ps, +76.0 and +75.9 ps
     - +303.2 and +303.8 ps, +76.0 and +75.9 ps
   * - Reset runs at 2 to 4 cycles, and at 1 cycle
     - 72 pass, 16 fail as they must
     - 72 pass, 16 fail as they must
   * - Equivalence
     - proved
     - proved; fails at ``out_data`` against release 1.0's RTL, as it must
   * - Hand-off
     - checked
     - checked; abstract and pin order equal to 1.0's, Liberty of 319 of 524 pins within 5.3 ps, each pin traced

Nothing failed. The checks listed as not applicable above were not run, for the reasons given.
