Run 27: first layout with the spare array
=========================================

Release 1.4 builds release 1.3's RTL again on a layout that carries an array of spare cells for later metal-only changes. This record covers the trial of that array: the flow of commit 2f8a547 (spare stage after the power grid, recovery stage holding the spare flops), built from release 1.3's synthesized netlist to GDS with ``make gds timing``, and the logic, timing and power groups of sign-off on it with the 1.6 GHz grade's configuration (``--only logic,timing,power`` into a folder of its own, without ``--record``). Nothing in sign-off's configuration names the spare cells.

The array
---------

The stage placed 108 clusters on a grid of 15 columns and 8 rows at 14.98 x 13.77 um, and dropped 12 grid points that lie inside SRAMs with no free site within half a pitch. Each cluster is 5.13 x 0.27 um (1.385 um2), so the array holds 1,296 cells and 149.6 um2. The floorplan check, added after this run, reads a largest distance of 14.80 um from a site to a cluster's centre and a share of 1.31% of the standard-cell area.

.. code-block:: text

   spares: 108 clusters on a 15 x 8 grid at 14.98 x 13.77 um, 12 points dropped
   spares: 1296 cells, 149.6 um2, cluster 5.130 x 0.270 um

Flow against release 1.3
------------------------

.. code-block:: text

   figure                           release 1.3 (run 26)   trial
   placed setup WNS / TNS, ps         -14.2 / -226.6       -13.5 / -25.7
   clock sinks                            11,580           11,688
   chains, flops                       1,440 to 1,448    1,453 to 1,462
   sign-off setup at SS, ps                +6.7             +6.7
   sign-off hold at FF, ps                 +5.9             +2.5
   cell area after recovery, um2        11,291.8         11,369.3
   SLVT cells after recovery               8,544           11,268
   router DRC                                  0                0

The 108 spare flops join the ungated tree, and the stitching takes them into the chains nearest them. Placement repair left 12,189 SLVT cells against 8,453 in release 1.3, which the recovery stage brought down to 11,268 (15.0%, limit 28%). The placer had the same netlist and saw the fixed clusters as obstacles, and its repair met timing with more SLVT and far less TNS. This shift came from placement alone and was not traced further.

Sign-off on the trial
---------------------

Equivalence, the RTL comparison, the structure check and power read the spare cells without any setting:

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
         registers pass 11635 of 11635 registers' next states proved equal to the synthesised netlist
         clocks pass 11565 of 11565 registers' clocks and edges proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed (467 of 36560 points on 20000 random cycles)
   PASS  power        106.8 mW on the run test=workload, mode func, corner TT
   PASS  slack        36 of 36 items passed
   FAIL  electrical   slew/func/SS: 1 pins over; worst u_stats.u_history._157_/Y 0.3213 ns (at most 0.32)
   figures: power_mw=106.82 setup_slack_ns=0.006686 hold_slack_ns=0.002509

The structure check found no unlisted constant output, unread input or undriven net, so the open spare outputs and the tied inputs need no entry. Equivalence compared the spare flops in functional mode, where scan_en is 0 and their D is tied low, and matched clocks and resets on the 11,565 registers of the synthesized netlist. Power rose by 0.55 mW, of which 0.49 mW is clock power, from the spare flops' clock pins and their share of the tree. Hold at FF came out at +2.5 ps on ``in_data[59]`` into its capture register, against +5.9 ps in release 1.3. Every spare kind stays in the cluster.

The one failure is a slew of 0.3213 ns at SS on an INVx1 of the history SRAM's wrapper. It drives ``wd_in[45]`` of the statistics SRAM over 104 um from beside its register at x = 86 um, and release 1.3 placed it the same way at 0.32 ns or just under. The recovery stage repairs slew on the routed extraction, which reads a little less than the final one. It now keeps 10% of each slew limit in hand (43245ce). On the rebuilt layout that resized 12 cells and added 5 buffers, and no pin reads above 288 ps at SS on the final extraction. Setup stayed at +6.6 ps and hold at FF at +2.6 ps.

Not checked here
----------------

The 1.47 GHz grade, the layout, decks and function groups and every own check were left to the later runs of release 1.4.
