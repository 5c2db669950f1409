Run 18: release 1.2 implementation, delay cells, clock gates and recovery
=========================================================================

Run 18 takes the measures of the estimate in run 17 into the flow and the RTL, in four trials and a final build. Each trial ran the changed stages on the layout before it, and the final build ran the whole flow from synthesis at commit e4cb9a0 (flow) with the RTL of commit 2e671a6. Its figures come from ``signoff run --only size,power,slack`` on the final layout and from the own scripts. The whole sign-off of this layout has not run yet.

Trials
------

1. Delay cells with a hold target of 8 ps, on the rebuild of run 17. The step put 733 delay cells after the tree and 190 on the global routes, but hold repair after it still put 1,147 BUFx2 on the global routes. The repair pads every end up to about 2 ps above its 5 ps margin, also the ends that meet it. 2,133 hold cells, 11,151 um2.
2. Target 6 ps, and hold repair only at the ends that miss its margin. 772 hold cells and 11,051 um2, but hold at FF read -1.0 ps on the routed layout, 6.5 ps worse than on the global routes. The last hold fix has to be made on the routed wires.
3. A recovery stage on the routed database with the router's own extraction. It read -26.5 ps of hold at FF where the open timer's SPEF read -0.5 ps, and its power recovery moved 6,915 cells from LVT to SLVT (26,228 SLVT cells). The stage now reads the open timer's SPEF in both corners and bars SLVT while it recovers.
4. The router's power recovery (``repair_timing -recover_power``) changed no cell on this layout, with or without a setup margin, on the SPEF or on placement estimates. The stage now sizes cells down and moves SLVT to LVT by its own loop, in place, and takes each change back on the paths that fall under 8 ps of setup slack. A first version read every library cell twice, once for each corner, and so mapped most cells to themselves.

Final build
-----------

The clock gates of the statistics unit and the scheduler put 9,697 of the 11,026 flops behind a gate. Synthesis gives 67,982 cells (release 1.1: 67,261) and 110 clock gates. The recovery stage reports:

.. code-block:: text

   recover: before, setup WNS 10.5 ps, hold WNS 1.0 ps, 74160 cells, 11200.3 um2, 18701 SLVT
   recover: tried 3593 cells one size down and 8492 SLVT cells in LVT
   recover: 10540 cells changed in place, 730 taken back, setup WNS 8.0 ps
   cells_resized 3226
   cells_swapped_vt 7314
   cells_added 64
   area_after_um2 11146.9
   slvt_after 10738
   router_drc 0

The 64 added cells are delay cells for hold on the routed wires. ``make timing`` then reads +7.8 ps of setup at SS and +5.1 ps of hold at FF, and sign-off reads +8.2 ps and +5.2 ps.

.. list-table:: Figures against the estimate
   :header-rows: 1
   :widths: 28 14 14 14 15 15

   * - Figure
     - Release 1.1
     - Run 17 rebuild
     - Run 18
     - Estimate
     - Goal
   * - Workload power at TT, sign-off
     - 105.8 mW
     - 105.0 mW
     - 102.7 mW
     - 103.2 mW
     - at most 103.0 mW
   * - Hold cells, own count
     - 3,706
     - 2,797
     - 990
     - 1,997
     - at most 2,400
   * - Standard-cell area, sign-off
     - 11,370 um2
     - 11,254 um2
     - 11,164 um2
     - 11,128 um2
     - at most 11,250 um2
   * - Setup slack at SS, sign-off
     - +6.3 ps
     - +2.0 ps
     - +8.2 ps
     -
     - at least +6.3 ps
   * - SLVT cells
     - 20,117 (26.0%)
     - 18,048 (23.8%)
     - 10,738 (14.4%)
     -
     - at most 20,117 and 26.0%

By class (``make power-breakdown`` on the final layout's power run), the flop clock pins fell from 9.13 to 7.75 mW, 1.38 mW against the 1.30 mW estimated, and the tree from 6.67 to 5.57 mW, where the estimate counted none. The hold cells draw 0.04 mW. SLVT leakage fell from 0.23 to 0.14 mW. Logic and repair buffers draw 19.5 mW, 0.3 mW less than in release 1.1, where sizing down was estimated at 0.45 mW with the SLVT moves. The hold cells delay 743 pins: 61 scan inputs, 421 D pins, 219 SRAM pins and 42 others, with 476 HB1, 19 HB2, 4 HB3 and 194 HB4 delay cells and 297 buffers of the hold repair.

Not yet run on this layout: the whole sign-off, the clock tree, pair and view checks, the scan shift, the equivalence of the routed netlist and the hand-off comparison with release 1.1. The hand-off of the layout before the recovery stage matched release 1.1's abstract and pin order line for line, and every Liberty pin had tables of other indices.
