Run 22: release 1.2, make signoff from a clean checkout
=======================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit d1823a9 with an empty ``build/``, an empty home folder and the locked limits beside the clone. It rebuilt the block from its RTL to GDS, ran the whole sign-off command with the release bars and every own check, built release 1.1's hand-off from its commit and compared the two hand-offs. It exited 0 after 46 minutes on 8 threads, with all 19 steps passed:

.. code-block:: text

   signoff: passed: gds feeds signoff-run power-breakdown check-floorplan check-route check-clock check-vt hold-cells fourstate reset-check scan-shift views check-views pair pair-reset handoff handoff-compare equiv
   signoff: failed: none
   19 passed, 0 failed

The sign-off ended in SIGNOFF PASS, and its record check compared the main figures with those recorded by run 21 and passed. Every figure of the report equals run 21's except the simulator's own run time. The layout picture that the run drew equals the committed ``doc/images/layout.png`` byte for byte, and so does release 1.1's hand-off with that of run 20, but for the dates in the SPEF and GDS.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 75 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  structure    6 of 6 items passed, 89 s
   PASS  bench        15 of 15 items passed, 89 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  macros       15 of 15 items passed, 179 s
   PASS  crossings    2 of 2 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 306 s
   PASS  mutants      2 of 2 items passed, 358 s
   PASS  parasitics   3 of 3 items passed, 429 s
   PASS  electrical   13 of 13 items passed, 430 s
   PASS  slack        36 of 36 items passed, 441 s
   PASS  corners      11 of 11 items passed, 450 s
   PASS  lvs          7 of 7 items passed, 577 s
   PASS  routing      6 of 6 items passed, 798 s
   PASS  gatesim      24 of 24 items passed, 842 s
   PASS  power        3 of 3 items passed, 961 s
   PASS  drc          3 of 3 items passed, 986 s
   PASS  ir           2 of 2 items passed, 1145 s
   PASS  exceptions   3 of 3 items passed, 1356 s
   PASS  constrained  19 of 19 items passed, 1357 s
   PASS  clocks       10 of 10 items passed, 1357 s
   PASS  sdc          20 of 20 items passed, 1358 s
   PASS  rtl          7 of 7 items passed, 1390 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hibiscus_prc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off's notes are those of release 1.1: the SRAM paths and power rest on typical-only views, the SRAMs are black boxes in DRC and LVS, the kit has no LVS deck, one set of RC rules serves every corner, and 819 of 34,894 compare points of the sign-off's equivalence check rest on 20,000 random cycles. The project's own equivalence proof, through the kept certificate, passed on the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 16)
     - Release 1.2 (run 22)
   * - Workload power at TT (goal at most 103.0 mW)
     - 105.8 mW
     - 102.7 mW
   * - Hold cells (goal at most 2,400)
     - 3,706 on 2,036 pins
     - 990 on 743 pins
   * - Standard-cell area (goal at most 11,250 um2)
     - 11,370 um2
     - 11,164 um2
   * - Setup slack at SS (goal at least +6.3 ps)
     - +6.3 ps
     - +8.2 ps
   * - SLVT cells (goal at most 20,117 and 26.0%)
     - 20,117 (26.0%)
     - 10,738 (14.4%)
   * - Hold slack at SS, FF
     - +17.1 ps, +6.5 ps
     - +19.2 ps, +5.2 ps
   * - Static IR drop, VDD and VSS
     - 0.85%, 1.07%
     - 0.70%, 1.04%
   * - Clock insertion and skew at SS, FF (``check-clock``)
     - 277.3 and 35.7 ps, 167.3 and 22.6 ps
     - 270.0 and 33.0 ps, 165.4 and 21.7 ps
   * - Views against the block, SS, TT, FF
     - 0.8, 0.3, 0.4 ps
     - 1.0, 0.4, 0.6 ps
   * - Abutted pair, SS setup and FF hold, views and flat
     - +303.2 and +303.8 ps, +76.0 and +75.9 ps
     - +343.6 and +344.5 ps, +57.3 and +57.6 ps
   * - Reset runs at 2 to 4 cycles, and at 1 cycle
     - 72 pass, 16 fail as they must
     - 72 pass, 16 fail as they must
   * - Scan shift, 8 chains of 1,378 or 1,379 flops
     - every bit through
     - every bit through
   * - Equivalence
     - proved
     - proved

The power breakdown of the run gives the SRAMs 64.3 mW, the flop clock pins 7.75 mW, the clock-tree buffers 5.57 mW, synthesized logic 15.2 mW and timing-repair buffers 4.37 mW, and its total equals sign-off's 102.701 mW.

Hand-off against release 1.1
----------------------------

The abstract and the pin file are equal line for line, and each Liberty view has the same 524 pins. Every pin but one differs in timing, because the whole layout is new.

.. code-block:: text

   compare_handoff: hibiscus_prc.lef is equal (4326 lines)
   compare_handoff: hibiscus_prc.pins.csv is equal (526 lines)
   compare_handoff: hibiscus_prc_ss.lib: 523 of 524 pins differ in timing at the old view's table points, 523 of them with tables of other indices
   compare_handoff: hibiscus_prc_ss.lib: largest differences: delay 165.70 ps, transition 184.16 ps, setup 79.94 ps, hold 74.19 ps, other tables 0.00
   compare_handoff: hibiscus_prc_ss.lib: delay at 20 ps and 10 fF changes by -53.82 to +141.55 ps
   compare_handoff: hibiscus_prc_ss.lib: setup at 20 ps and 10 fF changes by -69.56 to +25.78 ps
   compare_handoff: hibiscus_prc_ss.lib: hold at 20 ps and 10 fF changes by -20.18 to +64.78 ps
   compare_handoff: hibiscus_prc_ss.lib: 524 of 524 pins differ in capacitance, by up to 12.033 fF
   compare_handoff: hibiscus_prc_ss.lib: 1 pins have an arc or attribute in one view only: ['south_tlm[24]']
   compare_handoff: PASS

The largest rise of clock-to-output is on ``out_data[133]``, 141.6 ps at SS. Its output register now lies far from its pin, so the register's QN drives 13.7 fF (1.7 fF in release 1.1) at a slew of 180 ps, and the recovery stage moved its port buffer from SLVT to LVT. Timed at SS with the own checks' layout reader and the project's constraints, the path keeps 41.2 ps of slack against its 300 ps budget, and ``out_valid`` keeps 23.9 ps. The largest rise of hold requirement is on ``north_tlm[21]``, 64.8 ps at SS. In release 1.1 that input ran through at least two hold buffers, and in release 1.2 through one delay cell. Release 1.1's views marked ``south_tlm[24]`` as the inverse of ``scan_out[0]`` (``same_signal``), and release 1.2's do not.

Nothing failed. The first attempt at this run, which asked for ``--record`` as well, is in run 21.
