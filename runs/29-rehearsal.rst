Run 29: rehearsal of a metal-only change
========================================

A metal-only change was rehearsed on a scratch copy of the routed layout of run 28, with the stage that a later change will use (commit 24d0ecd). ``make rehearsal`` compared the base with the committed placement digest, copied ``final.odb`` into ``build/rehearsal``, ran ``eco/metal/eco.tcl`` with the edit list ``eco/rehearsal/edits.tcl``, and extracted and streamed the result. ``make rehearsal-timing`` timed it at SS and FF at both periods, and ``make rehearsal-signoff`` ran sign-off's frozen, routing, drc, equiv, rtl, slack, structure and electrical checks with ``signoff/hibiscus_prc_rehearsal.toml`` at each grade. The rehearsal ships nothing.

Edits
-----

Each edit cuts the two inverters of the nearest cluster with both free into a net, so the function is kept. The nets were chosen by their setup slack at SS at 625 ps on the base: one in the statistics unit with 149 ps, and one in lane 3 with 57 ps, more than most lane endpoints have (Physical design notes, Headroom for a fix).

.. code-block:: text

   placement_digest: PASS, the placement matches runs/hibiscus_prc.placement.digest (209088 components, 9 hashes)
   eco: edit 1: u_stats._00324_ cut into spare_14_5 with spare_14_5_inv0 and spare_14_5_inv1, 6.80 um from the driver u_stats.fetch_feed\[0\]$_SDFFE_PP0P_, 1 functional loads moved to rehearsal_1_restored, 1 scan loads left
   eco: edit 2: g_lane[3].u_lane._0004_ cut into spare_10_6 with spare_10_6_inv0 and spare_10_6_inv1, 9.34 um from the driver g_lane\[3\].u_lane.product_sum_i\[3\]$_DFF_P_, 1 functional loads moved to rehearsal_2_restored, 1 scan loads left
   eco: 209088 instances, each with its base master, place and orientation
   eco: edits 2, nets_touched 8, instances_changed 0, router_drc 0

Timing
------

.. code-block:: text

   path through the pair, ps         base SS 625   SS 625   FF 625   SS 680   FF 680
   statistics, setup                     148.4       113.3    344.9    168.3    399.9
   statistics, hold                          -        104.7     49.3    104.7     49.3
   lane 3, setup                           56.7        20.4    288.6     75.4    343.6
   lane 3, hold                              -        124.1     59.1    124.1     59.1
   whole block, setup / hold at SS          6.6 / 13.6 at 625 ps, 61.6 / 13.6 at 680 ps
   whole block, hold at FF                  2.6

Each pair cost about 35 to 36 ps of setup at SS, from spares 6.8 and 9.3 um away. The lane net kept 20.4 ps at 625 ps because it had 57 ps to start with. A lane net with less than about 36 ps would have failed the 1.6 GHz grade, and passed at 680 ps.

Sign-off
--------

.. code-block:: text

   SIGNOFF PARTIAL hibiscus_prc_rehearsal_625 (not signed off): 8 passed
   SIGNOFF PARTIAL hibiscus_prc_rehearsal_680 (not signed off): 8 passed
   PASS  frozen       base_layers 0 changes, pins 0 changes, outline 0 changes
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 8
   PASS  equiv, rtl, structure, routing, slack, electrical, drc
   figures: period_ns=0.625 setup_slack_ns=0.006691 hold_slack_ns=0.002512
   figures: period_ns=0.68 setup_slack_ns=0.061691 hold_slack_ns=0.002512

The whole-block slack equals the release layout's, since the worst paths do not pass through the edits. The own equivalence proof kept the 4 spare inverters in use and took out the 1,292 free spares, and proved the result equal to the RTL. With the second inverter of the statistics pair fed from the original net, so that the net is inverted once, it failed at the 16 points behind the net.

Not covered
-----------

Lock, bench, gatesim, power, IR drop, LVS and the clock checks were not run on the rehearsal. Sign-off's DRC deck ran on 56 of the die's 276 windows, and it is not known whether they hold the two edit sites. The router's own checker found no violation on the whole layout after the edit. The stage handles nets inside the block with one driver, and a net on a port or a dont_touch net is refused. The scan inputs stay on the old net, so a fix whose new value must reach a scan chain has to move them in its own edit.
