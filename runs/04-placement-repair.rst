Run 04: timing repair in placement
==================================

In run 02 the worst paths were long wires behind small drivers, which repair_design leaves alone because they break no slew or load limit. The worst one crossed from lane 3 to the output adder.

.. code-block:: text

   2   14.7  193.2  129.9  129.9 ^ g_lane[3].u_lane.acc_i[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   3   14.1  165.1  112.2  257.6 v _5828_/Y (INVx1_ASAP7_75t_L)
                              -33.7   slack (VIOLATED)

The place stage now sizes and buffers the late paths after repair_design. Run 03 let the repair also swap thresholds. That met timing, but the SLVT share of the cells rose from 28.3% to 33.8%, above the 28% planned for synthesis. Run 04 keeps every cell at the threshold that synthesis chose and keeps the pins as they are, and it ends at -0.5 ps.

.. code-block:: text

   [INFO RSZ-0051] Resized 6117 instances: 4016 up, 0 up match, 2101 down, 0 VT

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Run 02
     - Run 03
     - Run 04
   * - Setup WNS
     - -33.7 ps
     - 4.4 ps
     - -0.5 ps
   * - Setup TNS
     - -428.6 ps
     - 0.0 ps
     - -0.5 ps
   * - Hold WNS (ideal clocks)
     - 7.7 ps
     - 12.0 ps
     - 8.7 ps
   * - Cells and macros
     - 16,141 um2
     - 16,188 um2
     - 16,178 um2
   * - SLVT share of the cells
     - 28.3%
     - 33.8%
     - 26.7%

The one path left at -0.5 ps is lane 3's accumulator, from its first-product select (``g_lane[3].u_lane.product_first``) through the 32-bit add to ``acc_i[31]``. Clock tree, hold and routed timing were not checked in this run.
