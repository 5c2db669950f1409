Run 49: release 1.7 layout and record
=====================================

The flow of release 1.6, unchanged, on the RTL of commit 43f45dd, whose word buffer keeps every index in range (run 48), then the sign-off command with ``--record`` at both grades, one after the other, and the own checks of the routed layout. The layout, its placement digest, its pictures and the recorded figures were committed as 96de2c3, from which the release run 50 rebuilt it.

.. code-block:: text

   synth: 68223 cells, 11649 flops, 9833.2 um2 of logic, SLVT 9.5%
   place: setup_wns_ps -6.1, hold_wns_ps 11.3
   cts: setup_wns_ps -30.5, hold_wns_ps 5.4, skew_ss_ps 40.1
   route: router_drc 0
   recover: setup_wns_before_ps -25.5, setup_wns_edited_ps 8.0, hold_wns_before_ps 2.0, hold_wns_edited_ps 6.0
   check_route: setup_wns_ps 7.0, hold_wns_ff_ps 5.9, PASS
   SIGNOFF PASS hibiscus_prc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hibiscus_prc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   equiv: synthesized against the RTL: PASS (100 s)
   check_views: PASS SS at 625 ps largest gap 0.3 ps (limit 10)
   compare_handoff: PASS

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.6.1 (run 46)
     - Release 1.7 (this run)
     - Target
   * - Setup at SS, 625 and 680 ps
     - +7.0, +62.0 ps
     - +7.1, +62.1 ps
     - at least 0
   * - Hold at FF (SS)
     - +5.4 ps
     - +5.9 ps (+18.6 ps)
     - at least 0
   * - Workload power at TT, 625 and 680 ps
     - 106.7, 101.9 mW
     - 107.1, 102.4 mW
     - at most 110.0 mW
   * - Cell area, spares included
     - 11,417.8 um2
     - 11,518.2 um2
     - at most 11,700 um2
   * - SLVT cells, hold cells
     - 9,271 (12.3%), 823
     - 9,216 (12.1%), 724
     - at most 28%, at most 2,400
   * - Port register to pin along the edge, farthest
     - 3.99 um (south)
     - 4.90 um (north)
     - 8.64 um (west, east), 10.8 um (north, south)
   * - East clock to output at SS, 625 and 680 ps
     - +98.6, +153.6 ps
     - +109.3, +164.3 ps
     - within 300 ps
   * - Clock insertion and skew at SS
     - 274.8, 41.1 ps
     - 273.6, 37.2 ps
     - 380 ps, 60 ps
   * - Static IR drop, 625 and 680 ps
     - 1.14%, 1.06%
     - 1.42%, 1.32%
     - 2%
   * - Abutted pair at 625 ps through the views, setup at SS and hold at FF
     - +300.7, +56.7 ps
     - +273.0, +63.8 ps
     - at least 0

The mutants are caught as before, 30 of 30 and 18 of 20 control mutants, with ``snap_pass`` and ``close_prologue`` surviving. Lines fall to 99.7% and branches to 99.3%, because the word buffer's reduction of an index sum of 10 or more is reached only from unused index codes.

The check of the views first failed with gaps of up to 62.4 ps, because ``make check-views`` read the views of run 47's layout, which ``make views`` had not yet written again. After ``make handoff`` rebuilt them it passed with 0.3 ps. The release run builds the views before it checks them.

The hand-off against release 1.6.1's: the abstract and the pin file are equal, and 523 of 524 Liberty pins changed, by up to 43.1 ps of clock to output (``south_tmg[0]``) and 31.7 ps of setup and 27.7 ps of hold (``in_data[109]``) at SS. The mean register arrival at SS is 262.0 ps against 261.0 ps. The worst setup path at 625 ps ends in ``u_pru.upper_q[35]``.

The rehearsal of a metal-only change ran on this layout (``make rehearsal rehearsal-timing rehearsal-signoff``). The digest matched, both registers' nets were taken (``u_stats.fetch_feed[0]`` with 189.5 ps and ``g_lane[3].u_lane.product_sum_i[8]`` with 97.9 ps at SS at 625 ps), the router left 0 violations, the paths through the four spares in use kept at least 76.7 ps of setup and 48.5 ps of hold, the whole layout kept +7.0 ps of setup at SS and +5.9 ps of hold at FF at 625 ps, and the sign-off's 8 checks of a metal-only change passed at each grade.
