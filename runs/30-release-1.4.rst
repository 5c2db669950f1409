Run 30: release 1.4
===================

Release 1.4 is commit d7dee24. ``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of it, with an empty ``build/``, an empty home folder and the locked limits beside the clone. It exited 0 after 37 minutes with every step passing:

.. code-block:: text

   SIGNOFF PASS hibiscus_prc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hibiscus_prc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   placement_digest: PASS, the placement matches runs/hibiscus_prc.placement.digest (209088 components, 9 hashes)
   signoff: passed: gds feeds signoff-run-fast signoff-run power-breakdown check-floorplan check-route
     check-floorplan-faults digest check-clock headroom check-vt hold-cells fourstate reset-check scan-shift
     views check-views pair pair-reset handoff handoff-compare equiv
   23 passed, 0 failed

The release bars applied to both configurations. Goals passed 6 of 6 for the 1.6 GHz grade and 3 of 3 for the 1.47 GHz grade, and the record check 20 of 20 and 19 of 19 against the figures of run 28. The rebuilt placement equals the committed digest, and the layout and placement pictures equal the committed ones byte for byte.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           0.919 % and 1.1249 % (at most 2) at 625 ps, 0.849 % and 1.0381 % at 680 ps
   PASS  mutants      30 of 30 caught, 18 of 20 control mutants caught
   PASS  coverage     lines 100 %, branches 99.666 % (not rtl/hib_stats.sv:289)
   figures (625 ps): cell_area_um2=11391 wire_length_um=4.9613e+05 power_mw=106.82 setup_slack_ns=0.006691 hold_slack_ns=0.002512 beam_rate_msps=66.667
   figures (680 ps): power_mw=102.08 setup_slack_ns=0.061691 hold_slack_ns=0.002512

The own checks gave the figures of run 28:

.. code-block:: text

   check_floorplan: spare reach 14.80 um at most over 1029036 sites, limit 15.00 um
   check_floorplan: spare area 149.6 um2, 1.31% of 11391.5 um2 of standard cells, limit 2.0%
   clock_tree: PASS SS insertion 273.1 ps (limit 380), skew 25.7 ps (limit 60)
   clock_tree: PASS FF insertion 166.4 ps (limit 380), skew 15.8 ps (limit 60)
   headroom: 625 ps, 13065 endpoints, 78.1% with >= 50 ps, 90.6% with >= 25 ps, worst 6.6 ps
   headroom: 680 ps, 13065 endpoints, 100.0% with >= 50 ps, 100.0% with >= 25 ps, worst 61.6 ps
   check_vt: PASS, SLVT share 14.9% (limit 28%)
   hold_cells: PASS, 888 hold cells, goal at most 2400
   check_views: largest gap 0.7, 0.3 and 0.4 ps at SS, TT and FF, at 625 and 680 ps (limit 10)
   pair: SS setup 294.5 and 295.4 ps at 625 ps, 349.5 and 350.4 ps at 680 ps; FF hold 52.2 and 51.9 ps
   scan_shift: PASS, 8 chains, every bit through
   compare_handoff: hibiscus_prc.lef is equal (4326 lines), hibiscus_prc.pins.csv is equal (526 lines)

The commits after d7dee24 change only documents and run records.
