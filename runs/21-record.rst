Run 21: release 1.2's figures recorded
======================================

The first attempt at the release run, ``make signoff SIGNOFF_ARGS="--release --record"`` on a clean clone of commit 7183665 with an empty ``build/`` and an empty home folder, rebuilt the layout to GDS in 10 minutes and passed every own check, 16 steps in all. The sign-off command refused the configuration at once:

.. code-block:: text

   signoff run signoff/hibiscus_prc.toml --release --record
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The power breakdown, which reads that run's power setup, failed after it for want of the folder. A release run compares its figures with ``runs/signoff.csv``, so the figures must be recorded first, in a run of their own. ``signoff run signoff/hibiscus_prc.toml --record`` then ran in the same clone on the layout just built, and took 24 minutes. It ended in SIGNOFF PASS, and its record check wrote 17 figures in place of the rows recorded for release 1.0, which release 1.1 had matched.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 66 s
   PASS  size         2 of 2 items passed, 82 s
   PASS  structure    6 of 6 items passed, 88 s
   PASS  bench        15 of 15 items passed, 95 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 117 s
   PASS  macros       15 of 15 items passed, 190 s
   PASS  crossings    2 of 2 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 350 s
   PASS  mutants      2 of 2 items passed, 378 s
   PASS  electrical   13 of 13 items passed, 445 s
   PASS  parasitics   3 of 3 items passed, 452 s
   PASS  slack        36 of 36 items passed, 465 s
   PASS  corners      11 of 11 items passed, 468 s
   PASS  lvs          7 of 7 items passed, 599 s
   PASS  routing      6 of 6 items passed, 799 s
   PASS  gatesim      24 of 24 items passed, 884 s
   PASS  drc          3 of 3 items passed, 998 s
   PASS  power        3 of 3 items passed, 1065 s
   PASS  ir           2 of 2 items passed, 1251 s
   PASS  rtl          7 of 7 items passed, 1329 s
   PASS  exceptions   3 of 3 items passed, 1402 s
   PASS  constrained  19 of 19 items passed, 1402 s
   PASS  clocks       10 of 10 items passed, 1403 s
   PASS  sdc          20 of 20 items passed, 1403 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hibiscus_prc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Recorded figure
     - Before (release 1.0, recorded in run 12)
     - Release 1.2 (run 21)
   * - ``power_mw``
     - 105.843
     - 102.701
   * - ``cell_area_um2``
     - 11,363.6
     - 11,164
   * - ``setup_slack_ns``
     - 0.006316
     - 0.00818
   * - ``hold_slack_ns``
     - 0.006523
     - 0.005157
   * - ``synth_cells``
     - 67,834
     - 67,982
   * - ``timed_endpoints``
     - 47,098
     - 47,106
   * - ``wire_length_um``
     - 511,419
     - 498,152

Static IR drop was 0.70% on VDD and 1.04% on VSS. The clean release run at the commit that carries these rows is run 22.
