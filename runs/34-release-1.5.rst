Run 34: release 1.5
===================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 9408083, with an empty ``build/``, an empty home folder, a system ``PATH`` and the locked limits beside the clone. It rebuilt release 1.4's layout from its sources, signed off both grades, ran every own check and the hand-off comparison with release 1.3, and then made ECO 2 on that layout and signed it off at both grades with every own check. It exited 0 after 82 minutes.

.. code-block:: text

   placement_digest: PASS, the placement matches runs/hibiscus_prc.placement.digest (209088 components, 9 hashes)
   SIGNOFF PASS hibiscus_prc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hibiscus_prc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco: 44 spares in use (36 gates, 8 flops), listed in build/eco2/reports/eco/spares_used.tsv
   PASS  frozen       3 of 3 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS hibiscus_prc_fast-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       3 of 3 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS hibiscus_prc-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check_floorplan: used spares: 44 listed (36 gates, 8 flops), rules held
   count_nets: PASS, every count net carries its bit of the selected clip count
   compare_handoff: hibiscus_prc.lef is equal (4326 lines)
   compare_handoff: hibiscus_prc.pins.csv is equal (526 lines)
   layers below the first metal changed (0): none
   compare_gds: PASS, every changed layer is allowed (M1..M9 M1..M9.pin M1..M9.label V0..V8 V0..V8.pin V0..V8.label)
   equiv: PASS, .../eco2/equiv/in/routed.v equals the RTL (94 s)
   equiv: PASS, routed against synthesized differs at u_stats.select_valid[0] u_stats.select_valid[1] as expected (8 s)
   54 passed, 0 failed

=============================== ================ ================ ================ ================
Figure                          1.4 at 625 ps    1.4 at 680 ps    1.5 at 625 ps    1.5 at 680 ps
=============================== ================ ================ ================ ================
Setup slack at SS               +6.7 ps          +61.7 ps         +2.9 ps          +57.9 ps
Hold slack at FF                +2.5 ps          +2.5 ps          +3.6 ps          +3.6 ps
Workload power at TT            106.82 mW        102.08 mW        106.68 mW        101.95 mW
Cell area                       11,391.5 um2     11,391.5 um2     11,391.5 um2     11,391.5 um2
=============================== ================ ================ ================ ================

The figures equal those of runs 30 and 33, and the record check of each configuration passed within 2%. The frozen check of both change configurations counted no cell added, removed, resized or moved and 91 nets rerouted. Every own check of release 1.4 passed on the change at both periods with the list of spares in use, the placement digest of the changed layout equalled release 1.4's, the GDS comparison found only metal and via layers changed (M1 by shape count alone, M2 to M7 and V1 to V6 by area), and the hand-off comparison found the abstract and the pin order equal, with only the ``clk`` pin's Liberty changed. The pictures that the run drew, ``doc/images/layout.png``, ``placement.png`` and ``layout_eco2.png``, equal the committed ones byte for byte.

Not covered: sign-off's DRC deck ran on 56 of the die's 276 windows at each grade, which are not known to hold the edit sites. The simulated cases reach the zero test of count bits 0 to 11 only.
