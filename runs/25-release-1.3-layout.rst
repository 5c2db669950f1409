Run 25: release 1.3's layout, signed off at 625 ps and at 680 ps
=================================================================

Release 1.3's RTL (commit 4753b9b: the carry-save lane with only the live bits of its rows registered, and the rebalanced PRU) was built from synthesis to GDS with the port bands and the bounded recovery stage, and signed off with ``--record`` for each grade, the 1.6 GHz grade first. Both runs ended in SIGNOFF PASS and wrote their figures into ``runs/signoff.csv``. The own checks were run on the same layout. The flow and the RTL are those of commit 1662c20, whose later commits change documents, records and the picture only.

Flow
----

.. code-block:: text

   synth: 68504 cells, 11565 flops, 9778.8 um2 of logic, SLVT 9.5%
   place:   setup_wns_ps -14.2  setup_tns_ps -226.6  hold_wns_ps 12.0  crowded_places 0
   recover: before, setup WNS -33.9 ps, hold WNS -2.0 ps, 74955 cells, 11347.3 um2, 7600 SLVT
   recover: tried 2221 cells one size down and 1164 SLVT cells in LVT
   recover: 2799 cells changed in place, 382 taken back, setup WNS -33.8 ps
   recover: 1 changes taken back for slew and load
   timing: setup_wns_ps 6.7, setup_tns_ps 0.0, hold_wns_ss_ps 18.1, hold_wns_ff_ps 6.0

Placement stayed within 15 ps of the period, far inside the 31 ps that the plan allows before routing, and global routing left no overflow. The worst placed paths run from the broadcast replicas into the lanes' sum rows (``product_sum_q[16]`` of lane 2 at -14.2 ps). Synthesis sizes every stage to about the same slack, so the placed figure says little about each stage's logic depth. The route stage's last repair and the recovery stage close the rest. The floorplan check found every port register in its band on the placed and on the routed layout, and the route check passed.

Sign-off
--------

.. code-block:: text

   figures: ... synth_cells=68504 cell_area_um2=11309 wire_length_um=4.9047e+05 power_mw=106.27 period_ns=0.625 setup_slack_ns=0.006664 hold_slack_ns=0.005937 beam_rate_msps=66.667
   SIGNOFF PASS hibiscus_prc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=101.57 period_ns=0.68 setup_slack_ns=0.061664 hold_slack_ns=0.005937
   SIGNOFF PASS hibiscus_prc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static IR drop at the 1.6 GHz grade's workload is 0.87% on VDD and 1.23% on VSS. Mutants are 30 of 30 and 18 of 20 for the control logic, with the two known survivors of the Verification page, and coverage is 100% of lines and 99.7% of branches.

Own checks
----------

.. code-block:: text

   clock_tree: PASS SS insertion 267.6 ps (limit 380), skew 37.3 ps (limit 60)
   clock_tree: PASS FF insertion 163.7 ps (limit 380), skew 22.8 ps (limit 60)
   check_vt: PASS, SLVT share 11.3% (limit 28%)
   hold_cells: PASS, 1241 hold cells, goal at most 2400
   fourstate: PASS, 394 cycles known from r + 4
   scan_shift: PASS, 8 chains, every bit through
   check_views: PASS SS at 625 ps largest gap 0.8 ps (limit 10)     (TT 0.4, FF 0.5; the same at 680 ps)
   pair: PASS SS at 625 ps views abutted setup 274.2 ps, hold 134.5 ps
   pair: PASS FF at 625 ps flat abutted setup 437.1 ps, hold 63.6 ps
   pair: PASS SS at 680 ps views abutted setup 329.2 ps, hold 134.5 ps
   pair_reset: PASS, 290 cycles forwarded unchanged, 40 of them with the lower copy in reset
   write_handoff_sdc: PASS func_625 / func_680 / shift, the written constraints time as the project's
   compare_handoff: hibiscus_prc.lef is equal (4326 lines), hibiscus_prc.pins.csv is equal (526 lines)

Every reset run passed with seeds 1 to 8 (72 runs), and the 16 runs at 1 cycle failed as they must. ``make power-breakdown`` on the 1.6 GHz grade's sign-off folder agrees with ``power_mw`` exactly and gives 14.8 mW of synthesized logic, against 18.5 mW in the trial of run 23, 4.2 mW in 5,927 repair buffers, 9.2 mW in the flop clock pins and 6.4 mW in the clock tree.

``scripts/endpoint_slack.tcl`` on the routed layout found no endpoint below 0 ps, and these port and core paths:

.. code-block:: text

   coefficient read to lane      +216.7   u_coef.g_feed[4].u_ram.u_ram/rd_out[5] -> g_lane[4].u_lane.coef_now[5]
   broadcast replica to lane       +6.7   u_bcast.g_lane[5].replica[15] -> g_lane[5].u_lane.product_sum_i[12]
   scheduler to SRAM              +44.7   u_sched.phase[0] -> u_coef.g_feed[4].u_ram.u_ram/addr_in[1]
   east clock to output           +41.5   u_outbuf.out_data[21] -> out_data[21]
   south clock to output         +170.8   u_passthru.south_tmg[13] -> south_tmg[13]
   scan chain end to output      +131.1   u_outbuf.out_data[186] -> scan_out[7]
   west input to capture         +138.7   in_data[133] -> u_input.cap_data[133]
   north input to capture        +163.9   north_tlm[32] -> u_passthru.tlm_held[32]

Against the estimate
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Trial (run 23)
     - Estimate (run 23)
     - Release 1.3 layout
   * - Setup slack at SS, 625 ps
     - +6.0 ps
     -
     - +6.7 ps
   * - Workload power at TT, 625 ps
     - 109.0 mW
     - within 1 mW of the trial
     - 106.3 mW
   * - Standard-cell area
     - 11,448 um2
     - about 11,600 um2
     - 11,309 um2
   * - SLVT cells
     - 19,069 (24.9%)
     - about 15%
     - 8,544 (11.3%)
   * - East clock to output
     - +23.1 ps
     - about +60 ps
     - +41.5 ps
   * - South clock to output
     - +84.2 ps
     - about +100 ps
     - +170.8 ps
   * - Slew violations
     - 25
     - 0
     - 0
   * - Hold cells
     - 1,239
     -
     - 1,241

The lane took more SLVT, area and power off than estimated, and the PRU's byte products cost 139 flops and about 100 um2 of their own. The east edge gained less than estimated, because the band holds a register's depth and not its place along the edge, and ``out_data[21]``'s register lies south of its pin where its output inverter also drives the statistics unit's copy of the sample. Setup at SS gained only 0.7 ps: the recovery stage spends every picosecond above its 8 ps margin on smaller cells and LVT, which is where the SLVT and power gains come from.

What went unchecked: ``make equiv-lane`` was not run again on this lane, and ``make lane-proof`` fails on its undecided product lemma (Verification page, Release 1.3).
