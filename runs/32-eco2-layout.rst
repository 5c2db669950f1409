Run 32: ECO 2 layout
====================

The second layout run of ECO 2, with the taps on the count nets taken most critical net first (commit afcd17a). The rebuild at commit 2854a97, whose stage writes the list of spares without escapes, gave the same layout and timing. ``make eco2``, ``eco2-timing``, sign-off's layout, logic and timing checks at 625 ps with ``signoff/hibiscus_prc_fast_eco2.toml``, and every own check of release 1.4 on the change with ``make eco2-check``.

.. code-block:: text

   eco: 44 spares in use (36 gates, 8 flops), listed in build/eco2/reports/eco/spares_used.tsv
   eco_timing: ss at 625 ps, overall: setup 2.6 ps, hold 13.6 ps
   eco_timing: ff at 625 ps, overall: setup 175.9 ps, hold 2.6 ps
   eco_timing: ss at 680 ps, overall: setup 57.6 ps, hold 13.6 ps
   eco_timing: ff at 680 ps, overall: setup 230.9 ps, hold 2.6 ps

================================ =============== ===============
Setup at SS                      Run 31          Run 32
================================ =============== ===============
``multiply_over[1]``, 625 ps     -5.2 ps         +2.6 ps
``multiply_over[0]``, 625 ps     +7.3 ps         +6.7 ps
Flags, worst, 625 ps             +36.0 ps        +37.2 ps
``select_valid``, 625 ps         +218.1 ps       +218.7 ps
Whole block, 680 ps              +49.8 ps        +57.6 ps
================================ =============== ===============

The comparison of lane 1 now runs through bit 0's partial selection (``u_stats._21944_``, AO221x1, 2.9 fF), whose NOR2 lies 7.1 um from it. No free gate lies nearer: the count nets sit between clusters 4_5 and 5_5.

Sign-off at 625 ps (structure, frozen, equiv, routing, electrical, slack, rtl):

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 91
   figures: period_ns=0.625 setup_slack_ns=0.002911 hold_slack_ns=0.003573

The goals failed in this run only because it measured neither power nor cell area. Every own check passed on the change: the floorplan check with the list of spares in use (44 listed, rules held) and its faults, the routing check, the digest (equal to release 1.4's), the clock tree (273.1 and 25.7 ps at SS), the SLVT share (14.9%), the hold cells (888), the four-state and reset runs and the pass-through in reset on the patched RTL, the scan shift through the 8 chains, the views (within 0.7 ps) and the pair. The equivalence proof passed against the patched RTL, and against release 1.4's RTL it ended NOT-EQUIVALENT at ``select_valid[0]`` and ``select_valid[1]`` alone.
