Run 31: first trial of ECO 2
============================

The first layout run of ECO 2 (release 1.5), on release 1.4's routed layout, with the survey and the estimate written ahead of it in the change's README (commit 4e199bd). ``make eco2`` compared the rebuilt base with the committed placement digest, ran the metal-only stage with ``eco/eco2/edits.tcl``, and extracted and streamed the result. ``make eco2-timing`` timed it at SS and FF at both periods.

The edit list built the four zero flags of each lane group by group, latest count bits first (lane 1 group 2, lane 0 group 0, and so on), each group's NAND2 pairs nearest their count nets, the flop nearest the nets and the NOR2 between. The select cycle followed.

.. code-block:: text

   placement_digest: PASS, the placement matches runs/hibiscus_prc.placement.digest (209088 components, 9 hashes)
   eco: routed 91 touched nets, overflow 0.0 edges 0 violations 0
   eco: 209088 instances, each with its base master, place and orientation
   eco: edits 10, nets_touched 91, instances_changed 0, router_drc 0
   eco: 44 spares in use (36 gates, 8 flops), listed in build/eco2/reports/eco/spares_used.tsv
   eco_timing: ss at 625 ps, overall: setup -5.2 ps, hold 14.7 ps
   eco_timing: ff at 625 ps, overall: setup 173.1 ps, hold 2.6 ps
   eco_timing: ss at 680 ps, overall: setup 49.8 ps, hold 14.7 ps

Every new path passed, the flags' paths with 36.0 to 86.5 ps at 625 ps and ``select_valid``'s D with 218 ps. The miss was in release 1.4's logic: the budget comparison of lane 1 went from +11.1 to -5.2 ps at 625 ps.

.. code-block:: text

   u_stats._22069_/Y (AND3x1_ASAP7_75t_SL)   fanout 3   5.1 fF   slew 58.3 ps   44.6 ps   (count net u_stats._11758_, bit 2)
   u_stats.multiply_over[1]$_DFF_P_/D        arrival 848.8 ps, required 843.6 ps, slack -5.2 ps

The count net of bit 2 took a NAND2 of cluster 4_5, 13.7 um away, because the groups that came first had taken the nearer gates of cluster 5_5. The tap put about 2.7 fF on a drive-1 gate. Every tapped count net lost 8 to 19 ps through the comparison, and lane 0's comparison went from +19.3 to +7.3 ps.

The fix, taken into run 32, is to take the gates that tap the count nets first, in the order of the nets' slack on the base, each nearest the driver of its most critical net, and only then the flops and the NOR2 gates. The new paths had 36 ps to give.

Not run: sign-off and the own checks, since the trial missed setup.
