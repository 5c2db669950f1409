Run 10: wider M7 straps (trial, not adopted)
============================================

Run 08 left the static IR drop at 3.11% on VDD and 3.68% on VSS, worst at the coefficient SRAMs along the north and south edges. The first attempt doubled the width of every M7 strap from 0.544 um to 1.088 um, and the pitch of the two M7 straps over each SRAM from 3.24 um to 3.456 um, which the wider pair needs. Everything else was the flow of commit d61495e. The trial ran in a separate build and its settings were not committed.

.. code-block:: text

   fail drop/VDD: 2.5601 % (at most 2), 17.9 mV at u_coef.g_feed[1].u_ram.u_ram (84.824, 103.68)
   fail drop/VSS: 3.9787 % (at most 2), 27.9 mV at u_coef.g_feed[5].u_ram.u_ram (84.824, 12.576)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 08
     - Run 10
   * - IR drop VDD
     - 3.11%
     - 2.56%
   * - IR drop VSS
     - 3.68%
     - 3.98%
   * - Routed setup WNS, flow's own timing
     - -0.9 ps
     - -1.9 ps
   * - Router violations
     - 0
     - 0
   * - Power
     - 105.5 mW
     - 105.4 mW

Doubling the M7 width took only a sixth off the VDD drop and made VSS worse, so the M7 straps are not the main resistance, and the worst points stay on the same SRAM pins. The next attempt should look at the path from M7 down to the SRAMs' M4 pins (the macro grid's M5 straps and the via stacks) and at the south band, which the assumed grid feeds on VSS only from 21.6 um up. Timing and the other checks were not run on this layout.
