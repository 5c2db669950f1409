Run 19: whole sign-off of the release 1.2 layout
================================================

``signoff run signoff/hibiscus_prc.toml`` ran on the layout of run 18 (commit 051dd1c), without ``--record`` and without the release bars. Every check passed but record, whose power and wire length moved beyond 2% of the figures recorded for release 1.0 (105.84 mW, 511,420 um). The release run with ``--record`` renews those rows. The goals of release 1.2 passed, 6 of 6.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 75 s
   PASS  size         2 of 2 items passed, 85 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  structure    6 of 6 items passed, 95 s
   PASS  bench        15 of 15 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  macros       15 of 15 items passed, 176 s
   PASS  crossings    2 of 2 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 275 s
   PASS  mutants      2 of 2 items passed, 355 s
   PASS  parasitics   3 of 3 items passed, 390 s
   PASS  electrical   13 of 13 items passed, 390 s
   PASS  slack        36 of 36 items passed, 404 s
   PASS  corners      11 of 11 items passed, 412 s
   PASS  lvs          7 of 7 items passed, 527 s
   PASS  routing      6 of 6 items passed, 701 s
   PASS  gatesim      24 of 24 items passed, 873 s
   PASS  drc          3 of 3 items passed, 950 s
   PASS  power        3 of 3 items passed, 1074 s
   PASS  rtl          7 of 7 items passed, 1201 s
   PASS  ir           2 of 2 items passed, 1263 s
   PASS  exceptions   3 of 3 items passed, 1325 s
   PASS  constrained  19 of 19 items passed, 1325 s
   PASS  clocks       10 of 10 items passed, 1325 s
   PASS  sdc          20 of 20 items passed, 1326 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       17 of 19 items passed, 0 s
   figures: cell_area_um2=11164 wire_length_um=4.9815e+05 power_mw=102.7 setup_slack_ns=0.00818 hold_slack_ns=0.005157
   SIGNOFF FAIL hibiscus_prc (not signed off): 28 passed; failed: record

The own checks on the same layout:

.. code-block:: text

   clock_tree: PASS SS insertion 270.0 ps (limit 380), skew 33.0 ps (limit 60)
   clock_tree: PASS FF insertion 165.4 ps (limit 380), skew 21.7 ps (limit 60)
   check_views: PASS SS largest gap 1.0 ps (limit 10)
   check_views: PASS TT largest gap 0.4 ps (limit 10)
   check_views: PASS FF largest gap 0.6 ps (limit 10)
   pair: PASS SS views abutted setup 343.6 ps, hold 121.2 ps
   pair: PASS SS flat abutted setup 344.5 ps, hold 121.6 ps
   pair: PASS FF views abutted setup 490.7 ps, hold 57.3 ps
   pair: PASS FF flat abutted setup 491.6 ps, hold 57.6 ps
   equiv: PASS, /var/cache/hibiscus-prc/build/equiv/in/routed.v equals the RTL (14 s)
   scan_shift: PASS, 8 chains, every bit through
   hold_cells: 990 cells on 743 pins (make hold-cells, goal at most 2,400)
   check_vt: 10,738 SLVT cells, 14.4% (goal at most 20,117 and 26.0%)

Not run on this layout: the feed points, the reset runs, the four-state check and the pair reset (the last three on the RTL, which CI ran at 7140c63), the floorplan rules (CI) and the hand-off comparison with release 1.1 on the final layout.
