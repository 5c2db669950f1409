Run 38: release 1.6 record
==========================

Whole sign-off of run 37's layout at both grades with ``--record``, one after the other (commit ad7681a, whose layout is the one that 572828e rebuilt): ``make signoff-run-fast SIGNOFF_ARGS=--record`` and ``make signoff-run SIGNOFF_ARGS=--record``. The rows of ``hibiscus_prc_fast`` and ``hibiscus_prc`` in ``runs/signoff.csv`` come from this run. Every own check of the whole sign-off ran beside them on the same layout (``make signoff`` with the own steps only, 21 passed, 0 failed), and ``make power-breakdown`` after them.

.. code-block:: text

   SIGNOFF PASS hibiscus_prc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hibiscus_prc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_floorplan: east window: farthest register 2.56 um along the edge from its pin, ... limit 8.64 um, 0 beyond
   clock_tree: PASS SS insertion 274.8 ps (limit 380), skew 41.1 ps (limit 60)
   scan_shift: PASS, 8 chains, every bit through
   stats_proof: PASS, hold band proved by induction and every cover reached on rtl/hib_stats.sv
   equiv: PASS, .../build/equiv/in/routed.v equals the RTL (174 s)
   compare_handoff: hibiscus_prc.lef is equal (4326 lines)
   compare_handoff: hibiscus_prc.pins.csv is equal (526 lines)
   Total against sign-off: 106.661 mW, power_mw 106.661 mW, -0.000% (limit 1%), PASS

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.5 (run 34)
     - Release 1.6 (this run)
     - Target
   * - Setup at SS, 625 and 680 ps
     - +2.9, +57.9 ps
     - +7.0, +62.0 ps
     - at least 0
   * - Hold at FF (SS)
     - +3.6 ps (+13.6 ps)
     - +5.4 ps (+19.2 ps)
     - at least 0
   * - Workload power at TT, 625 and 680 ps
     - 106.7, 102.0 mW
     - 106.7, 101.9 mW
     - at most 110.0 mW
   * - Cell area, spares included
     - 11,391.5 um2
     - 11,418 um2
     - at most 11,700 um2
   * - SLVT cells, hold cells
     - 11,280 (14.9%), 888
     - 9,271 (12.3%), 823
     - at most 28%, at most 2,400
   * - Spare array
     - 108 clusters, 1.31%, 14.80 um
     - 108 clusters, 1.31%, 14.80 um
     - about 1%, at most 2%, 15 um
   * - Port register to pin along the edge, farthest
     - 51.94 um (east)
     - 3.99 um (south)
     - 8.64 um (west, east), 10.8 um (north, south)
   * - East clock to output at SS, 625 ps
     - +60.6 ps
     - +98.6 ps
     - measured
   * - Static IR drop, 625 and 680 ps
     - 1.12%, 1.03%
     - 1.14%, 1.06%
     - at most 2%
   * - Clock insertion and skew at SS
     - 273.1, 25.7 ps
     - 274.8, 41.1 ps
     - 380 ps, 60 ps
   * - Hand-off against release 1.5
     -
     - abstract and pin order equal
     - equal
   * - Beam rate at 625 ps
     - 66.67 Msymbols/s
     - 66.67 Msymbols/s
     - at least 66.6

The worst setup path at 625 ps in sign-off runs from ``u_pru.gain[3]`` to ``u_pru.lower_i[24]`` (+7.0 ps), as in the own timing (+7.1 ps), and the worst hold path at FF from ``u_outbuf.result[94]`` into the output buffer SRAM's write data (+5.4 ps). The input port hold of releases 1.4 and 1.5 (run 33) is no longer the worst. Mutants: 30 of 30 and 18 of 20 control mutants caught, with the survivors of release 1.4. Coverage: 100% of lines and 99.7% of branches by the main runs alone. The bench ran the 12 main runs and the 8 extra ones with the five hold cases in both configurations.

The clock skew at SS rose from 25.7 to 41.1 ps, between the register files' read clocks (earliest, 233.7 ps) and the PRU's slot registers (latest, 274.8 ps). It is within the Specification's 60 ps and was not traced further.

SLVT by unit (``make vt-units``) rises from 9.7% in synthesis to 16.5% at placement and falls to 15.1% before and 12.3% after recovery. The rise of release 1.4 (11.3% to 14.9%) came from the same place. The timing-driven global placement swaps thresholds of cells that synthesis placed in LVT, which the ``-skip_vt_swap`` of the placement's own repair does not stop, and it changed 7,156 cells in release 1.4 against 4,387 in release 1.3. Half of the rise was in the eight lanes and a quarter in the PRU. Synthesis gave the same netlist, and the recovery stage narrowed the gap. Placed with 14 seeds each, with and without the spare array, the SLVT count at placement was 12,023 ± 1,506 and 11,388 ± 1,986 cells, so the spare array made no significant difference, and release 1.3's count was the second lowest of its draws. The flow was not changed for it, since the share stays far below the 28% limit and a seed chosen for it would be a blind sweep. Those placements were run by hand and are not kept.

The rehearsal on this base is run 39.

Not covered: the DRC deck ran on a sample of the die's windows, as in every release, and the release bars were not applied in this run (run 40).
