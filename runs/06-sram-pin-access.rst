Run 06: SRAM pin access on M4
=============================

The first routed run did not close. The detailed router stalled at 1,088 violations, all of them on the west edges of the three output-buffer SRAMs (x 184.46 um).

.. code-block:: text

   [WARNING DRT-9910] 1088 violations are left after 4 rounds; this layout does not close.
   violation type: Short
       srcs: net:u_outbuf._00209_ net:VSS
       bbox = (184.5120, 2.2080) - (184.5370, 2.2320) on Layer M4

The SRAMs' signal pins are 24 nm squares at the macro edge, and their M4 supply stripes start 48 nm inside the edge at the same height. The output-buffer pins lie exactly on an M5 track, so the router reached them with a V4 via from above, and the via's M4 enclosure reached the supply stripe. The input-buffer SRAMs, mirrored, have their pins off the M5 tracks and routed clean.

The route stage now places a V4 obstruction 48 nm wide over the pin edge of every SRAM before global routing, so each pin is reached along M4 from outside the macro. Run 07 then routed with no violation.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 06
     - Run 07
   * - Router violations
     - 1,088
     - 0
   * - Setup WNS at SS (routed, extracted)
     - not reached
     - -0.9 ps
   * - Hold WNS at FF (routed, extracted)
     - not reached
     - 5.5 ps
   * - Shift hold WNS at FF
     - not reached
     - 6.5 ps
   * - Insertion at SS, late derate
     - not reached
     - 248 to 290 ps

The row of run 06 in the run list holds its global-route estimates, since that run never reached extraction.

Two endpoints miss setup after routing, both in lane 4's multiplier, from the broadcast replicas (``u_bcast.g_lane[4].replica[9]``) to ``g_lane[4].u_lane.product_q[27]`` at -0.9 ps and ``product_i[16]`` at -0.2 ps.

Sign-off timing of run 07 reads both of them as met, with its own extraction, and passes the slack, electrical and clock checks. So no ECO stage was run.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 425 s
   PASS  slack        36 of 36 items passed, 427 s
   PASS  clocks       10 of 10 items passed, 1380 s
   figures: period_ns=0.68 setup_slack_ns=0.001877 hold_slack_ns=0.006342
