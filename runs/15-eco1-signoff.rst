Run 15: whole sign-off of ECO 1, recorded
=========================================

``signoff run signoff/hibiscus_prc_eco1.toml --record`` ran on the ECO layout of run 14, with the patched RTL, testbench and cases of ``build/eco1/src`` made from the patches at commit 021575f. It ended in SIGNOFF PASS and wrote the 17 main figures of ``hibiscus_prc-eco1`` to ``runs/signoff.csv``, which later runs compare with. The GDS was streamed again from the same DEF during the run, with the same contents, when the picture was added to its rule.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 85 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  size         2 of 2 items passed, 112 s
   PASS  bench        15 of 15 items passed, 126 s
   PASS  structure    6 of 6 items passed, 130 s
   PASS  design       14 of 14 items passed, 157 s
   PASS  macros       15 of 15 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 249 s
   PASS  crossings    2 of 2 items passed, 282 s
   PASS  mutants      2 of 2 items passed, 471 s
   PASS  parasitics   3 of 3 items passed, 518 s
   PASS  electrical   13 of 13 items passed, 519 s
   PASS  equiv        6 of 6 items passed, 526 s
   PASS  slack        36 of 36 items passed, 531 s
   PASS  corners      11 of 11 items passed, 537 s
   PASS  frozen       6 of 6 items passed, 596 s
   PASS  lvs          7 of 7 items passed, 840 s
   PASS  routing      6 of 6 items passed, 905 s
   PASS  gatesim      24 of 24 items passed, 980 s
   PASS  power        3 of 3 items passed, 1325 s
   PASS  drc          3 of 3 items passed, 1330 s
   PASS  ir           2 of 2 items passed, 1558 s
   PASS  rtl          7 of 7 items passed, 1653 s
   PASS  exceptions   3 of 3 items passed, 1747 s
   PASS  constrained  19 of 19 items passed, 1748 s
   PASS  clocks       10 of 10 items passed, 1748 s
   PASS  sdc          20 of 20 items passed, 1749 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hibiscus_prc-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Release 1.0 (run 13)
     - ECO 1 (run 15)
   * - Setup slack at SS, FF
     - +6.3 ps, +241.6 ps
     - +6.3 ps, +241.1 ps
   * - Hold slack at SS, FF
     - +17.1 ps, +6.5 ps
     - +17.1 ps, +6.5 ps
   * - Static IR drop, VDD and VSS
     - 0.85%, 1.07%
     - 0.85%, 1.07%
   * - Workload power at TT (SRAMs, clock, leakage)
     - 105.8 mW (64.3, 6.9, 2.2)
     - 105.8 mW (64.3, 6.9, 2.2)
   * - Clock latency, skew and slew at SS
     - 262 ps, 28.5 ps, 26.9 ps
     - 262 ps, 28.5 ps, 26.9 ps
   * - Cells added, removed, resized, moved, nets rerouted
     -
     - 64, 0, 0, 0, 276
   * - Synthesized cells
     - 67,834
     - 67,261 (the patched RTL)
   * - Mutants, main bench alone
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Coverage, main bench alone
     - 100% of lines, 99.7% of branches
     - 100% of lines, 99.7% of branches

The rtl check proved 10,225 of 11,047 register next states against the patched RTL, as for release 1.0, and rests the rest on 64 random runs of 20,000 cycles with no difference. The equiv check proved every register, output and macro input of the routed netlist against the synthesis of the patched RTL, although the two differ in structure throughout. The record check was not applicable in this run, because it wrote the figures. Nothing failed, and nothing was left unchecked beyond the not-applicable checks above.
