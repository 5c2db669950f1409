Run 39: rehearsal on release 1.6's layout
=========================================

``make rehearsal``, ``make rehearsal-timing`` and ``make rehearsal-signoff`` on run 37's layout, with the edit list that names registers (commit 0ccd632, then cd8bc11). The rehearsal first compared the base with the committed placement digest, then timed the registers' nets on the base at SS at both periods, and only then edited a scratch copy.

The first attempt stopped before its second edit. Lane 3's ``product_sum_i[3]`` drives ``g_lane[3].u_lane._0004_``, which had 45.9 ps of setup slack at 625 ps on this base, against 56.7 ps on release 1.4's, and the stage refused it below the 50 ps margin. That was the failure the query was written for: the same register now has other slack, and the list named no net that had moved.

.. code-block:: text

   base_slack: ss at 625 ps, g_lane[3].u_lane.product_sum_i[3]: output net g_lane[3].u_lane._0004_, setup 45.9 ps, endpoint g_lane[3].u_lane.acc_i[23]$_DFF_P_/D
   Error: eco.tcl, 522 insert_pair_after_register: g_lane[3].u_lane._0004_ has 45.9 ps of setup slack at 625 ps, below the margin of 50 ps

The slack of ``product_sum_i`` bits 3, 5 and 8 of all eight lanes was then read with the timing step (36.2 to 99.5 ps), and lane 3's bit 8 (63.7 ps) was taken, which keeps a lane datapath path with moderate slack. The second attempt passed.

.. list-table:: Nets before the edit, at SS
   :header-rows: 1

   * - Register
     - Net
     - 625 ps
     - 680 ps
   * - ``u_stats.fetch_feed[0]``
     - ``u_stats._02601_``
     - 188.1 ps
     - 243.1 ps
   * - ``g_lane[3].u_lane.product_sum_i[8]``
     - ``g_lane[3].u_lane._0009_``
     - 63.7 ps
     - 118.7 ps

.. code-block:: text

   placement_digest: PASS, the placement matches runs/hibiscus_prc.placement.digest (207705 components, 9 hashes)
   eco: edit 1: u_stats._02601_ cut into spare_14_2 with spare_14_2_inv0 and spare_14_2_inv1, 14.04 um from the driver u_stats._12931_
   eco: edit 2: g_lane[3].u_lane._0009_ cut into spare_9_5 with spare_9_5_inv0 and spare_9_5_inv1, 3.13 um from the driver
   eco: edits 2, nets_touched 8, instances_changed 0, router_drc 0
   eco_timing: ss at 625 ps, spare_14_2_inv0/Y: setup 149.5 ps, hold 104.3 ps
   eco_timing: ss at 625 ps, spare_9_5_inv0/Y: setup 45.5 ps, hold 129.6 ps
   eco_timing: ss at 625 ps, overall: setup 7.1 ps, hold 19.2 ps
   eco_timing: ff at 625 ps, overall: setup 200.3 ps, hold 5.4 ps
   SIGNOFF PARTIAL hibiscus_prc_rehearsal_625 (not signed off): 8 passed
   SIGNOFF PARTIAL hibiscus_prc_rehearsal_680 (not signed off): 8 passed

The pairs cost 38.6 ps on the statistics path, through a cluster 14.0 um from the driver, and 18.2 ps on the lane path, 3.1 um away. The checks of the rehearsal (frozen, routing, DRC, equivalence, RTL, slack, structure and electrical) passed at both grades with no cell added, removed, resized or moved, and the block's slack stayed at +7.0 and +62.0 ps in sign-off.

Not run: lock, bench, gatesim, power, IR drop, LVS and the clock checks on the rehearsal, as in run 29, and the DRC deck ran on a sample of the die's windows.
