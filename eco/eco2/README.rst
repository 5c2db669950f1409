ECO 2: hold band in the backoff update
======================================

ECO 2 makes release 1.5 of the block from the routed layout of release 1.4, in the metal and via layers alone, with the spare cells. At a frame close, a beam whose home feed clipped at least once but no more than ``clip_budget`` times keeps its backoff gain. A count above the budget still steps the gain down and a count of zero steps it up, both bounded by ``backoff_min`` and 1.0 as before:

.. code-block:: text

   if clips[h(j)] > clip_budget:   b(j) = min(0x8000, max(backoff_min, (b(j) * step_down) >> 16))
   elif clips[h(j)] == 0:          b(j) = min(0x8000, max(backoff_min, b(j) + step_up))
   else:                           b(j) unchanged

A held gain is not bounded again, so a ``backoff_min`` raised above it takes effect at the beam's next step. With ``clip_budget`` at 0 the band is empty and the rule is release 1.4's. Ports, latency, interval, registers and the telemetry format are unchanged.

Release 1.4 stays as it is in ``rtl/``, ``model/``, ``tests/``, ``tb/``, ``constraints/`` and ``flow/``, and ``make`` still builds it. The change is kept here as patches, which ``make eco2-src`` applies to a copy of those folders in ``build/eco2/src``.

============== ==============================================================
File           Content
============== ==============================================================
rtl.patch      the zero flags and the qualifier in ``hib_stats``
model.patch    the hold band in the model, and its self-test
cases.patch    the case generator, the new directed cases and the regenerated cases
bench.patch    the bench, reading the regenerated cases
design.json    the patched design at 680 ps, as the sign-off command reads it (``design_fast.json`` at 625 ps)
count_nets.tcl the nets of the selected clip count in release 1.4's netlist
edits.tcl      the edits for the metal-only change stage
survey.tcl     slack and free spares around the change on the base
rules.mk       the make rules of the change
============== ==============================================================

RTL change
----------

The multiply stage of each update lane registers four zero flags of the home feed's selected clip count beside ``multiply_over``:

.. code-block:: text

   multiply_quiet[lane][g] <= clips[close_bank][home][4g+3:4g] == 0       (g = 0 to 3, no reset)
   select_valid[lane]      <= multiply_valid[lane] && (multiply_over[lane] || multiply_quiet[lane] == 4'hF)

A held beam thus raises neither the write of b(j) nor the backoff clock gate's enable in the select stage. The flags carry 1 for a zero group, so that each spare flop's D is the RTL value and the proof pairs the registers as they are. A nonzero flag of four bits would take three levels of spare gates from the netlist's inverted count bits, against two for the zero flag.

Gate-level change
-----------------

Synthesis merged the home feed's selection into the budget comparison, so no net of release 1.4 carries a selected count bit as such. For bits 1 to 15 of each lane, the comparison's input net carries the inverted bit. Bit 0 is the OR of two partial selections. ``count_nets.tcl`` names these nets, which were found by simulating the comparison's fan-in cone against the RTL function of the selected count.

For each lane and group, two NAND2 take the inverted bits in pairs and a NOR2 forms the zero flag, which the nearest free spare flop registers (its D leaves the tie net, and its QN stays in its scan chain). Group 0 first forms the inverted bit 0 with a NOR2 of the two partial selections. In the select cycle, two NOR2 and a NAND2 join the four flags' QN into a clipped signal, an inverter takes the old D of ``select_valid``, and an AOI22 or OAI22 forms ``~(~valid | ~over & clipped)``, which replaces it on the flop's D.

Survey of the base
------------------

``make eco2-survey`` reads release 1.4's layout at SS. Arrival and slack of the count nets at their drivers, in ps, with the clock edge at 0 and the launch clock's insertion delay included:

======== ========================== ===================== ===================== ========================
Lane     Latest count net (bit)     Arrival               Slack at 625 / 680    Required at the flags
======== ========================== ===================== ===================== ========================
0        ``u_stats._11641_`` (11)   726.3                 46.6 / 101.6          846.9 / 901.9
1        ``u_stats._11635_`` (11)   738.6                 25.8 / 80.8           849.2 / 904.2
======== ========================== ===================== ===================== ========================

The count nets of lane 0 arrive from 644.5 to 726.3 ps and those of lane 1 from 662.9 to 738.6 ps. The worst slack through them, to ``multiply_over``, is 19.3 ps for lane 0 and 11.1 ps for lane 1 at 625 ps (74.3 and 66.1 ps at 680 ps), on bits 2 and 1. ``select_valid``'s D has 288.1 ps at 625 ps and 343.1 ps at 680 ps. The required time at the flags is that of ``multiply_over``'s D, whose clock the spare flops share within 5 ps.

Free spares within reach of each lane's count nets (the nets of both lanes lie within 6 um of each other, around 77 x 79 um):

========= ======= ====== ======= ======= ====== ====================================================
Reach     NAND2   NOR2   AOI22   OAI22   Flop   Clusters
========= ======= ====== ======= ======= ====== ====================================================
15 um     5       4      2       2       2      4_5, 5_5, 5_6
30 um     16      16     8       8       9      3_5, 3_6, 4_4, 4_5, 4_6, 5_4, 5_5, 5_6, 6_5
========= ======= ====== ======= ======= ====== ====================================================

Estimate
--------

The estimate was written ahead of the first layout run. It takes 40 to 60 ps for each level of spare gates at SS, plus about 1 ps for each um beyond 15 um. The two lanes need 26 two-input gates and 8 flops by the count nets, against 13 two-input gates and 2 flops within 15 um, so half of the groups take gates and flops from clusters 15 to 30 um away.

============================ =========== ================ =================== ====================
Path                         Levels      Estimate (ps)    Available (ps)      Slack at 625 / 680
============================ =========== ================ =================== ====================
Lane 1, group 2 (bit 11)     2           80 to 120 + 5    110.6 / 165.6       +25 to -15 / +80 to +40
Lane 0, group 2 (bit 11)     2           80 to 120 + 5    120.6 / 175.6       +35 to -5 / +90 to +50
Lane 0, group 0 (bit 0)      3           120 to 180 + 5   149.1 / 204.1       +25 to -35 / +80 to +20
Lane 1, group 0 (bit 0)      3           120 to 180 + 5   160.0 / 215.0       +35 to -25 / +90 to +30
Select cycle, flags to D     3           120 to 180 + 30  288.1 / 343.1       +138 to +78 / +193 to +133
============================ =========== ================ =================== ====================

In the select cycle, the available time is the slack of the path from ``multiply_valid`` that the new one joins, since both start at the same clock edge.

The count nets also take a NAND2 input and 7 to 10 um of wire each, about 2 fF on drivers of size 1, which the estimate puts at 5 to 15 ps on the comparison's paths. Lane 1's comparison has 11.1 to 18.7 ps on bits 0 to 4, so it can fail at 625 ps where the new paths pass. At 680 ps every path is estimated to pass.

The change takes 44 spare cells: 26 NAND2 and NOR2 (or AOI22 and OAI22 used as two-input gates) and 8 flops for the flags, and 10 gates in the select cycle. The goal allows twice that, 88 cells, for buffers and inverter pairs that slew, capacitance or hold may need.

Result
------

The first trial (run 31) took the spares in the order of the groups, latest count bits first. Every new path passed at 625 ps with 36 ps or more, but the taps of lane 1's low bits came from clusters 9 to 16 um away and took the budget comparison of lane 1 to -5.2 ps (from +11.1 ps). The stage now takes the gates that tap the count nets first, most critical net first, each by the driver of that net, and then the flops and the NOR2 between them (run 32). That left the comparison at +2.6 ps, and the layout that ``make eco2`` builds is that of run 32.

The change takes 44 spare cells, as estimated: 36 gates and 8 flops. Each gate's pins and nets are in ``build/eco2/reports/eco/spares_used.tsv``, and each flop holds one register:

============================== ============ =================================== ========================
Register                       Spare flop   Clusters of the pairs and the NOR2  Setup at SS, 625 / 680
============================== ============ =================================== ========================
``multiply_quiet[0][0]``       5_5          4_5, 5_5, 5_5 (bit 0 NOR2 4_5)      +66.4 / +121.4 ps
``multiply_quiet[0][1]``       6_6          5_6, 5_6, 6_6                       +79.1 / +134.1 ps
``multiply_quiet[0][2]``       4_6          5_6, 4_6, 4_6                       +62.3 / +117.3 ps
``multiply_quiet[0][3]``       3_5          4_6, 4_4, 3_5                       +37.2 / +92.2 ps
``multiply_quiet[1][0]``       5_6          5_5, 5_5, 5_6 (bit 0 NOR2 5_5)      +81.7 / +136.7 ps
``multiply_quiet[1][1]``       6_5          5_5, 5_6, 6_5                       +43.9 / +98.9 ps
``multiply_quiet[1][2]``       4_5          4_5, 4_5, 4_5                       +61.0 / +116.0 ps
``multiply_quiet[1][3]``       4_4          5_4, 4_5, 4_4                       +45.0 / +100.0 ps
============================== ============ =================================== ========================

The select cycle takes two NOR2, a NAND2, an inverter and an AOI22 (lane 0) or OAI22 (lane 1) for each lane, from clusters 4_4, 4_6, 5_4, 6_5 and 6_6, and leaves ``select_valid``'s D with +218.7 ps at 625 ps. Six of the 26 gates by the count nets are AOI22 or OAI22 used as NAND2, with one input of each pair on the tie net. The nearest tap lies 3.6 um from its driver and the furthest 21.7 um.

Against the estimate, the flags' paths kept 37 to 82 ps at 625 ps where the estimate gave -35 to +35 ps. Two levels of spares, with their wires and the load on the count nets, cost 50 ps in lane 1's group 2, whose taps lie within 12 um, and up to 95 ps in lane 0's group 3, whose taps lie 21 um away, against 85 to 125 ps by the estimate. The budget comparison lost 8.5 ps in lane 1 and 12.6 ps in lane 0, within the estimate of 5 to 15 ps, and sets the worst setup slack of the change.

========================================= ================= =================
Figure (own timing, run 32)               625 ps            680 ps
========================================= ================= =================
Setup at SS, worst (``multiply_over[1]``) +2.6 ps           +57.6 ps
Setup at SS, ``multiply_over[0]``         +6.7 ps           +61.7 ps
Hold at SS / FF                           +13.6 / +2.6 ps   +13.6 / +2.6 ps
Spare cells taken (goal at most 88)       44                44
Nets rerouted                             91                91
========================================= ================= =================

The simulated cases reach the zero test of bits 0 to 11 only, since a count of 0x1000 in one frame needs 2,048 vectors, beyond the depth of the bench. The equivalence proof covers bits 12 to 15.

Make targets
------------

``make eco2-survey`` measures the base, ``make eco2`` compares the base with the committed placement digest, runs the change stage on a copy of release 1.4's routed database and extracts and streams the result, and ``make eco2-timing`` times the spares in use at SS and FF at both periods. ``make eco2-count-nets`` checks ``count_nets.tcl`` by simulating the base netlist's comparison against the RTL. ``make eco2-check STEP=NAME`` runs one own check of release 1.4 on the change, with the list of spares in use. ``make eco2-equiv`` proves the routed netlist equal to the patched RTL, and ``make eco2-equiv-unpatched`` passes only if the same proof against release 1.4's RTL ends in a difference at ``select_valid[0]`` and ``select_valid[1]``. ``make eco2-signoff-run`` and ``eco2-signoff-run-fast`` sign off each grade.
