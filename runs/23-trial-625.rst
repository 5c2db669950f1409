Run 23: release 1.2's RTL at 625 ps, before any change
======================================================

Release 1.3 closes the block at 625 ps. This record gives the trial of release 1.2's RTL and flow at that period, from which each measure of release 1.3 takes its reason, and the estimate of each measure's gain, written before the first RTL change.

The trial is commit 2a2c0c7: release 1.2's RTL and flow with the functional constraints at 625 ps, built from synthesis to GDS (``make gds``), then read by ``scripts/endpoint_slack.tcl`` on the placed layout (ideal clock, ``CHECK_IDEAL_CLOCK=1``) and on the routed one (open timer's SPEF), and signed off once with the 1.6 GHz grade's configuration into its own folder, without ``--record``. Scan flops, clock gates, the 5% derates, 10% on the SRAMs and 20 ps of setup uncertainty are in at every stage.

Synthesis at 625 ps
-------------------

Synthesis at 625 ps gives 70,452 cells and 10,065.7 um2 of logic, against 67,982 cells and 9,645.6 um2 at 680 ps, with 17.6% SLVT against 12.4%. The lanes take 1,752 of the 2,470 extra cells and the PRU 803. The configuration unit comes out 484 cells smaller.

The 721 cells that release 1.2 synthesized beyond release 1.1's patched RTL, both at 680 ps, fall by unit as follows:

.. code-block:: text

   unit          release 1.1   release 1.2   change
   g_lane[0..7]       22,109        22,584     +475
   u_pru              16,363        16,499     +136
   u_bcast             1,916         2,033     +117
   u_outbuf            4,894         4,944      +50
   top                 1,023         1,063      +40
   u_stats            12,298        12,220      -78
   others              8,658         8,639      -19
   total              67,261        67,982     +721

The RTL of the lanes, the PRU, the broadcast and the output buffer is the same in both releases, since release 1.2 changed only the statistics unit and the scheduler (clock gates). In the lanes the multipliers were mapped differently: 209 more buffers, 753 more XOR2 and XNOR2 cells and 155 more MAJ cells, for 152 fewer full adders and 370 fewer AO22 cells. The extra cells therefore come from synthesis mapping unchanged units against another timing context, not from the RTL.

Placement
---------

Placement met 625 ps within 7.8 ps (TNS -229.2 ps) with no crowded place. Of 13,547 register, SRAM and port endpoints, 120 lie below 0 ps and none below -20 ps:

.. code-block:: text

   group                          worst_ps   ends   <0  <-20  <-50
   g_lane.u_lane.product_q            -7.8    232   44     0     0
   u_pru.scaled11_q                   -6.5     36    5     0     0
   g_lane.u_lane.product_i            -5.6    232   51     0     0
   u_pru.square_high_q                -4.6     37    3     0     0
   u_pru.scaled11_i                   -3.6     36    4     0     0
   u_stats.product                    -2.9     32    2     0     0
   u_pru.q8                           -2.8     16    2     0     0
   u_bcast.scaled_q                   -1.6     12    2     0     0
   u_pru.k10                          -1.5     16    3     0     0
   u_pru.low_q                        -1.1     18    1     0     0
   u_pru.high_i, high_q         -0.5, -0.3     62    2     0     0
   u_bcast.scaled_i                   -0.1     12    1     0     0

The lane's accumulators keep +8.9 ps (``acc_q``) and +15.1 ps (``acc_i``), and the PRU's light stages keep far more: ``select_tag`` +335.8 ps (stage 1), ``top7`` +340.4 ps and ``y0`` +71.4 ps (stage 7), ``c12_i`` +117.2 ps (stage 12) and ``a11_i`` +474.1 ps.

The worst path runs from a broadcast replica through lane 2's multiplier to ``product_q[27]``:

.. code-block:: text

    42.3   42.3 v u_bcast.g_lane[2].replica[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
    34.4  110.5 ^ g_lane[2].u_lane._4408_/Y (AO22x2_ASAP7_75t_SL)
    44.5  391.3 ^ g_lane[2].u_lane._5723_/SN (FAx1_ASAP7_75t_L)
    18.6  473.7 ^ g_lane[2].u_lane._5738_/Y (OAI21x1_ASAP7_75t_SL)
    20.3  583.7 ^ g_lane[2].u_lane._6055_/Y (XNOR2x1_ASAP7_75t_SL)
   -28.9  576.1   library setup time
                  -7.8   slack (VIOLATED)

The partial products are compressed by 391 ps, and the last 192 ps are the carry-propagate adder that forms the 29-bit product.

The paths across the core, at placement with an ideal clock and after routing with the tree:

.. code-block:: text

   path                          placed    routed
   coefficient read to lane      +231.9    +192.7   u_coef.g_feed[4].u_ram.u_ram/rd_out[7] -> g_lane[4].u_lane.coef_now[7]
   broadcast replica to lane       -7.8      +6.0   u_bcast.g_lane[2].replica[15] -> g_lane[2].u_lane.product_i[23]
   scheduler to SRAM             +136.4     +32.4   u_sched.window_slot[1] -> u_coef.g_feed[3].u_ram.u_ram/addr_in[3]
   east clock to output          +123.6     +23.1   u_outbuf.out_valid -> out_valid
   south clock to output         +122.1     +84.2   u_passthru.south_tlm[19] -> south_tlm[19]

None of the paths across the core misses, so none needs a placement or register-position fix. The east edge keeps 23.1 ps of its 300 ps budget, because ``out_valid``'s register is not placed near its pin.

Routed layout and sign-off
--------------------------

Global routing reached -30.0 ps, and the recovery stage took the layout to +7.2 ps in the router's timing, with 4,023 cells resized and 2,711 threshold swaps. The open timer's SPEF gave +6.0 ps of setup at SS and +17.9 ps and +5.9 ps of hold at SS and FF. The 1.6 GHz grade's sign-off (folder ``build/signoff/trial_fast``) failed on two checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 262 s
           fail slew/func/SS: 25 pins over; worst rebuffer844/Y 0.4158 ns (at most 0.32), rebuffer845/Y 0.4076 ns (at most 0.32)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hibiscus_prc_fast: run once with --record, and commit it
   figures: ... cell_area_um2=11448 power_mw=109.02 period_ns=0.625 setup_slack_ns=0.005987 hold_slack_ns=0.006091 beam_rate_msps=66.667

The record check fails because the grade has no recorded figures yet. The slew misses come from the recovery stage. Its own loop sizes a cell down where its output has slack to spare, and the ``scan_en`` tree, which the functional constraints hold at 0, shows no slack at all, so 19 scan enable pins of lane 6 and the coefficient unit reached 370 ps of slew. The two worst are INVx2 cells left driving the address pins of three output-buffer SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2 at 680 ps (run 22)
     - Trial at 625 ps (run 23)
     - Release 1.3 target
   * - Setup slack at SS
     - +8.2 ps
     - +6.0 ps
     - at least 0
   * - Hold slack at FF
     - +5.2 ps
     - +6.1 ps
     - at least 0
   * - Workload power at TT
     - 102.7 mW
     - 109.0 mW
     - at most 110.0 mW
   * - Standard-cell area
     - 11,164 um2
     - 11,448 um2
     - at most 11,700 um2
   * - SLVT cells
     - 10,738 (14.4%)
     - 19,069 (24.9%)
     - at most 28%
   * - Hold cells
     - 990
     - 1,239
     - at most 2,400
   * - Slew violations
     - 0
     - 25
     - 0

The SLVT cells moved mostly into the lanes, from 6,455 at 680 ps to 11,719 at 625 ps, and into the PRU, from 2,138 to 3,754. The broadcast went from 590 to 1,060 and the output buffer from 469 to 653. Power by class (``make power-breakdown`` on the trial's sign-off folder) gives 18.5 mW of synthesized logic, 4.2 mW in 5,494 repair buffers, 8.5 mW in the flop clock pins and 2.2 mW of leakage, almost all of it in the SRAMs' Liberty power. Standard-cell leakage is under 0.3 mW at TT, so the threshold mix changes power very little there.

Estimate of each measure
------------------------

Release 1.2's RTL closes at 625 ps as it stands, with 6 ps of setup and within the power and area goals, but only with a quarter of the cells in SLVT and with no margin on the east edge. The measures aim at margin, fewer SLVT cells and the port timing, and none of them is needed to reach 0 ps:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Measure
     - Reason from the trial
     - Estimated gain
   * - Carry-save product in the lane
     - The product stage is the worst group (95 of 464 endpoints below 0), and 192 ps of its 584 ps are the carry-propagate adder.
     - product stage from -7.8 ps to about +100 ps at placement; accumulators from +8.9 ps to about -25 ps before synthesis sizes them, since the 3:2 stage adds about 35 ps; lane SLVT back to about 6,500 cells (about 5,000 fewer); 512 more flops, about +190 um2 and +0.4 mW
   * - PRU stages rebalanced
     - ``scaled11``, ``square_high``, ``q8``, ``k10`` and ``low_q`` lie below 0 while stages 1, 7 and 12 keep 70 to 340 ps.
     - every PRU group above +20 ps at placement; PRU SLVT from 3,754 to about 2,500 cells
   * - Port registers in edge bands
     - ``out_valid`` keeps 23.1 ps of the east budget after routing, and nothing holds a port register near its pin.
     - east clock to output from +23.1 ps to about +60 ps, south from +84.2 ps to about +100 ps, with the margin no longer set by placement elsewhere
   * - Recovery bounded by slew and load
     - 25 slew misses, all from the recovery stage's own sizing.
     - 0 slew misses, a few tens of cells left at their size
   * - Together
     -
     - SLVT from 24.9% to about 15%, power within 1 mW of the trial's 109.0 mW, area about 11,600 um2

What went unchecked: the trial's layout was not checked by the own checks (clock tree, views, pair, scan shift), and its figures were not recorded, because it is not a release candidate.
