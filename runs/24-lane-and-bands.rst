Run 24: carry-save lane and port bands at 625 ps
================================================

This record covers the runs that decided the lane's product form, the depth of the port bands and the threshold of the port buffers, each built from synthesis to the routed and recovered layout at 625 ps on the flow of the commits named, and the sign-off of the lane with the bands in a folder of its own (1.6 GHz grade, without ``--record``).

Carry-save lane
---------------

The trial of run 23 had the lane's product register as its worst group, with 192 ps of its 584 ps path in the carry-propagate adder. A first carry-save version formed each product from 25 plain partial-product rows in a tree of seven levels, and placed at -13.3 ps (TNS -86.4 ps), its product rows at -13.5 ps, because the tree's depth grew by more than the adder had cost. It was not committed. The committed version (f37d642) recodes the sample in radix 4 (Booth), so each 12 x 16 term gives six rows and each product 13 rows with the constant row, and the tree needs five levels:

.. code-block:: text

   group (placed, ideal clock)      run 23     f37d642
   g_lane.u_lane.product_q / sum_q   -7.8        +7.6
   g_lane.u_lane.product_i / sum_i   -5.6        +7.3
   g_lane.u_lane.product_carry_*       -        +10.1
   g_lane.u_lane.acc_q               +8.9       +15.3
   g_lane.u_lane.acc_i              +15.1       +18.8
   endpoints below 0                  120           0

Synthesis gives 68,597 cells, 11,586 flops and 9,902.7 um2 of logic with 10.4% SLVT, against 70,452 cells, 11,026 flops, 10,065.7 um2 and 17.6%. The lanes shrink from 2,940 to 3,169 cells each to 2,620 to 2,723. Routed and recovered with the flow of run 23 and the recovery fix of edd1972, the layout meets setup by +7.7 ps at SS with 9,131 SLVT cells (12.1%) and 1,048 hold cells.

A random comparison of the new lane with release 1.2's over 200,000 cycles found no difference in ``acc``, and the same comparison with the clear moved after the add found 200,000.

Port bands
----------

Each band holds its edge's port registers from before global placement (Physical design notes, Port bands). The choice of depth and of the port buffers' threshold was made on release 1.2's RTL, against run 23's flow, in four layouts, none of which was committed:

.. code-block:: text

   depth, overhang   port buffers   routed setup at SS   hold at FF   SLVT
   4.32, 8.64 um     SLVT           -8.2 ps
   2.16, 6.48 um     SLVT           +6.3 ps              +4.3 ps      29.5%, over the 28% limit
   2.16, 4.32 um     SLVT           +4.2 ps                           20,357 cells
   2.16, 4.32 um     LVT            +1.7 ps              +6.2 ps      19,833 cells (25.7%)

A deeper band costs placement quality, because the global placer keeps a region's area for its members: the 4.32 um bands took 1,073 um2 from the other cells and raised their density from 0.73 to 0.77. The recovery stage now leaves port cells as they are, so it can no longer move SLVT port buffers to LVT, and 506 of them stayed SLVT. The port buffers are therefore LVT from placement. Bands of 2.16 um with an overhang of 4.32 um and LVT buffers were committed (abb2c5b to 878715a). On release 1.2's RTL they took the east clock to output from +23.1 to +46.5 ps and the south from +84.2 to +161.6 ps, and hold cells from 1,239 to 929, for 4.3 ps of setup.

Lane with the bands
-------------------

With the carry-save lane and the bands (commit 878715a), placement met 625 ps by +0.6 ps, global routing reached -10.9 ps and the recovery stage +7.8 ps in the router's timing. The open timer gave +6.7 ps of setup at SS and +18.6 and +6.1 ps of hold at SS and FF. The floorplan check found every port register in its band, 0 outside, on the placed and on the routed layout.

The sign-off of this layout passed 28 checks and failed only the record, since the grade had no recorded figures yet:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
   figures: ... synth_cells=68597 cell_area_um2=11489 power_mw=108.16 period_ns=0.625 setup_slack_ns=0.006721 hold_slack_ns=0.006073 beam_rate_msps=66.667
   SIGNOFF FAIL hibiscus_prc_fast (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 23 (trial)
     - Estimate
     - Lane with bands
   * - Setup slack at SS
     - +6.0 ps
     -
     - +6.7 ps
   * - Workload power at TT
     - 109.0 mW
     - within 1 mW
     - 108.2 mW
   * - Standard-cell area
     - 11,448 um2
     - about 11,600 um2
     - 11,489 um2
   * - SLVT cells
     - 19,069 (24.9%)
     - about 15%
     - 8,018 (10.6%)
   * - Hold cells
     - 1,239
     -
     - 870
   * - Slew violations
     - 25
     - 0
     - 0

What went unchecked: the band variants were judged on their routed figures alone, and the lane-with-bands layout was not read by the own checks, because the PRU change followed it.
