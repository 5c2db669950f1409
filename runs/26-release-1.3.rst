Run 26: release 1.3, make signoff from a clean checkout
=======================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit fc29239 with an empty ``build/``, an empty home folder and the locked limits beside the clone. It rebuilt the block from its RTL to GDS at 625 ps, ran the whole sign-off command with the release bars for the 1.6 GHz grade and then for the 1.47 GHz grade on the same layout, ran every own check, with the views check and the pair at both periods, built release 1.2's hand-off from its commit and compared the two hand-offs. It exited 0 after 39 minutes on 8 threads, with all 20 steps passed:

.. code-block:: text

   signoff: passed: gds feeds signoff-run-fast signoff-run power-breakdown check-floorplan check-route check-clock check-vt hold-cells fourstate reset-check scan-shift views check-views pair pair-reset handoff handoff-compare equiv
   signoff: failed: none
   20 passed, 0 failed

Both sign-off runs ended in SIGNOFF PASS, and their record checks compared the main figures with those of run 25 and passed:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=68504 cell_area_um2=11309 wire_length_um=4.9047e+05 power_mw=106.27 period_ns=0.625 setup_slack_ns=0.006664 hold_slack_ns=0.005937 beam_rate_msps=66.667
   SIGNOFF PASS hibiscus_prc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=101.57 period_ns=0.68 setup_slack_ns=0.061664 hold_slack_ns=0.005937
   SIGNOFF PASS hibiscus_prc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the two reports equals run 25's, and so do the own checks' figures and the layout and placement pictures, which equal the committed ones byte for byte. The own checks gave:

.. code-block:: text

   clock_tree: PASS SS insertion 267.6 ps (limit 380), skew 37.3 ps (limit 60)
   clock_tree: PASS FF insertion 163.7 ps (limit 380), skew 22.8 ps (limit 60)
   check_vt: PASS, SLVT share 11.3% (limit 28%)
   hold_cells: PASS, 1241 hold cells, goal at most 2400
   check_views: PASS SS at 625 ps largest gap 0.8 ps (limit 10)     (TT 0.4, FF 0.5; the same at 680 ps)
   pair: PASS SS at 625 ps views abutted setup 274.2 ps, hold 134.5 ps
   pair: PASS FF at 625 ps flat abutted setup 437.1 ps, hold 63.6 ps
   compare_handoff: hibiscus_prc_ss.lib: delay at 20 ps and 10 fF changes by -146.17 to +66.27 ps
   compare_handoff: PASS
   equiv: PASS, .../build/equiv/in/routed.v equals the RTL (9 s)

The sign-off's notes are those of release 1.2: the SRAM paths and power rest on typical-only views, the SRAMs are black boxes in DRC and LVS, the kit has no LVS deck, and one set of RC rules serves every corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2 (run 22, 680 ps)
     - Release 1.3, 625 ps
     - Release 1.3, 680 ps
   * - Setup slack at SS
     - +8.2 ps
     - +6.7 ps
     - +61.7 ps
   * - Hold slack at FF
     - +5.2 ps
     - +5.9 ps
     - +5.9 ps
   * - Workload power at TT (goal at most 110.0 mW at 625 ps)
     - 102.7 mW
     - 106.3 mW
     - 101.6 mW
   * - Standard-cell area (goal at most 11,700 um2)
     - 11,164 um2
     - 11,309 um2
     - the same layout
   * - SLVT cells (at most 28%)
     - 10,738 (14.4%)
     - 8,544 (11.3%)
     - the same layout
   * - Hold cells (at most 2,400)
     - 990
     - 1,241
     - the same layout
   * - Beam rate (goal at least 66.6 Msymbols/s at 625 ps)
     - 61.25 Msymbols/s
     - 66.67 Msymbols/s
     - 61.27 Msymbols/s

What went unchecked in this run: the sequential proofs of the RTL changes against release 1.2's RTL (``make lane-proof``, ``equiv-lane`` and ``equiv-pru``) are not part of ``make signoff``, and they are undecided (Verification, Release 1.3).
