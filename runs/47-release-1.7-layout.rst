Run 47: first release 1.7 layout and record
===========================================

The flow of release 1.6, unchanged, on the RTL of commit 5cd5451, which mends the telemetry send path (Specification, RTL freeze), then the sign-off command with ``--record`` at both grades, one after the other, and the own checks of the routed layout. The layout, its placement digest, its pictures and the recorded figures were committed as 1a15af9, and the release run 48 rebuilt the same layout from a clean checkout of that commit. That run's equivalence proof failed, and the RTL changed again (run 48), so this layout is not release 1.7's. Run 49 gives release 1.7's.

The flow ran in 4 min 30 s on 8 threads:

.. code-block:: text

   synth: 67603 cells, 11649 flops, 9772.3 um2 of logic, SLVT 9.5%
   place: setup_wns_ps 3.7, hold_wns_ps 11.4, utilisation_pct 67
   stitch: setup WNS -38.4 ps, TNS -667.9 ps
   cts: setup_wns_ps -4.3, hold_wns_ps 5.3, insertion_ss_ps 298.6 to 336.8, skew_ss_ps 38.2
   route: router_drc 0
   recover: setup_wns_before_ps -0.6, setup_wns_edited_ps 8.0, hold_wns_before_ps 1.4, hold_wns_edited_ps 6.0
   check_route: setup_wns_ps 7.5, hold_wns_ff_ps 5.6, router_drc 0, PASS
   SIGNOFF PASS hibiscus_prc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hibiscus_prc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.6.1 (run 46)
     - Release 1.7 (this run)
     - Target
   * - Setup at SS, 625 and 680 ps
     - +7.0, +62.0 ps
     - +7.5, +62.5 ps
     - at least 0
   * - Hold at FF (SS)
     - +5.4 ps
     - +5.6 ps (+17.9 ps)
     - at least 0
   * - Workload power at TT, 625 and 680 ps
     - 106.7, 101.9 mW
     - 107.6, 102.8 mW
     - at most 110.0 mW
   * - Cell area, spares included
     - 11,417.8 um2
     - 11,514.9 um2
     - at most 11,700 um2
   * - SLVT cells, hold cells
     - 9,271 (12.3%), 823
     - 9,311 (12.3%), 828
     - at most 28%, at most 2,400
   * - Spare array
     - 108 clusters, 1.31%, 14.80 um
     - 108 clusters, 1.30%, 14.80 um
     - about 1%, at most 2%, 15 um
   * - Port register to pin along the edge, farthest
     - 3.99 um (south)
     - 4.08 um (south)
     - 8.64 um (west, east), 10.8 um (north, south)
   * - East clock to output at SS, 625 and 680 ps
     - +98.6, +153.6 ps
     - +93.5, +148.5 ps
     - within 300 ps
   * - Clock insertion and skew at SS
     - 274.8, 41.1 ps
     - 290.8, 38.1 ps
     - 380 ps, 60 ps
   * - Static IR drop, 625 and 680 ps
     - 1.14%, 1.06%
     - 1.15%, 1.07%
     - 2%
   * - Views against the block, largest gap
     - 0.3 ps
     - 0.7 ps
     - 10 ps
   * - Abutted pair at 625 ps through the views, setup at SS and hold at FF
     - +300.7, +56.7 ps
     - +298.6, +58.9 ps
     - at least 0

The mutants and coverage are as before: 30 of 30 and 18 of 20 control mutants, with ``snap_pass`` in ``hib_sched`` and ``close_prologue`` in ``hib_stats`` surviving, 100% of the lines and 99.7% of the branches.

The power rises by 1.0 mW at 625 ps, of which sign-off puts 7.70 mW in the clock network. No breakdown of release 1.6.1's power was at hand to split the rise. The clock tree builder made 903 cells against 801 for release 1.6 and put the mean register arrival at SS at 277.2 ps against 261.0 ps, with less skew. Its log gives no reason, and it was not traced further. The later arrival shows in the views: ``make handoff-compare`` against release 1.6.1's hand-off, built at 1d8d356, found the abstract (4,326 lines) and the pin file equal, and 523 of 524 Liberty pins changed, with setup requirements down by up to 42.5 ps and hold requirements up by up to 39.3 ps at SS (``in_data[187]``) and clock to output up by up to 52.6 ps (``out_data[0]``). Each port still meets its budget in sign-off. The worst setup path at 625 ps ends in ``g_lane[5].u_lane.product_carry_i[16]``, in both copies of the flat pair.

The rehearsal of a metal-only change ran on this layout (``make rehearsal rehearsal-timing``). The digest matched, both registers' nets were taken (``u_stats.fetch_feed[0]`` with 193.5 ps, ``g_lane[3].u_lane.product_sum_i[8]`` with 89.9 ps at SS at 625 ps), the router left 0 violations, and the timing through the four spares in use kept at least 64.7 ps of setup and 48.7 ps of hold, with the whole layout at +7.5 ps setup at SS and +5.6 ps hold at FF at 625 ps. ``make rehearsal-signoff`` then passed its 8 checks (frozen, routing, DRC, equivalence, RTL, slack, structure, electrical) at each grade.
