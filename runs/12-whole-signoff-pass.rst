Run 12: whole sign-off on the 64% outline, SIGNOFF PASS
=======================================================

The whole sign-off ran in both modes on the routed layout of run 11 (flow of commit 9f578d8, benches of commit 551bf5e), with ``signoff run signoff/hibiscus_prc.toml --record``. It ended in SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt, levels, faults and record not applicable. The run wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 81 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  structure    6 of 6 items passed, 109 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  bench        15 of 15 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 181 s
   PASS  macros       15 of 15 items passed, 233 s
   PASS  crossings    2 of 2 items passed, 302 s
   PASS  equiv        6 of 6 items passed, 346 s
   PASS  electrical   13 of 13 items passed, 684 s
   PASS  parasitics   3 of 3 items passed, 693 s
   PASS  slack        36 of 36 items passed, 698 s
   PASS  corners      11 of 11 items passed, 699 s
   PASS  lvs          7 of 7 items passed, 732 s
   PASS  routing      6 of 6 items passed, 1106 s
   PASS  mutants      2 of 2 items passed, 1146 s
   PASS  gatesim      24 of 24 items passed, 1163 s
   PASS  drc          3 of 3 items passed, 1379 s
   PASS  power        3 of 3 items passed, 1552 s
   PASS  ir           2 of 2 items passed, 1767 s
   PASS  rtl          7 of 7 items passed, 1792 s
   PASS  exceptions   3 of 3 items passed, 2023 s
   PASS  constrained  19 of 19 items passed, 2023 s
   PASS  clocks       10 of 10 items passed, 2023 s
   PASS  sdc          20 of 20 items passed, 2024 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hibiscus_prc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 09
     - Run 12
   * - Verdict
     - SIGNOFF OPEN (ir)
     - SIGNOFF PASS
   * - Die
     - 233.28 x 116.64 um
     - 228.96 x 114.48 um (26,211 um2)
   * - Setup slack, SS
     - +1.9 ps
     - +6.3 ps
   * - Hold slack, FF
     - +6.3 ps
     - +6.5 ps
   * - Static IR drop, VDD and VSS
     - 3.11%, 3.68%
     - 0.85%, 1.07%
   * - Workload power
     - 105.5 mW
     - 105.8 mW (SRAMs 64.3 mW, clock 6.9 mW)
   * - Cell area, utilisation after routing
     - 11,581 um2, 66%
     - 11,364 um2, 67.8%
   * - Placed cells
     - 79,493
     - 77,326
   * - Clock latency and skew (sign-off)
     - 259 ps, 26.6 ps
     - 261.6 ps, 28.5 ps
   * - Mutants, coverage
     - 28 of 30 and 18 of 20, 100% of lines
     - 28 of 30 and 18 of 20 (main bench alone), 100% of lines, 99.7% of branches
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0

Power rose by 0.3 mW: clock power rose from 6.2 to 6.9 mW, more than the shorter wires saved elsewhere. The equivalence check notes that 825 of 34,894 compare points rest on 20,000 random cycles (the first it names are lane product bits), and the project's own proof of the routed netlist is listed in ``signoff/pending`` until it has an answer. DRC ran on 56 of the die's 276 windows, as the command draws them.
