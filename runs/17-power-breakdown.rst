Run 17: power breakdown of release 1.1 and the estimate of release 1.2
=======================================================================

Release 1.2 rebuilds release 1.1's function from its RTL for less power and fewer cells. This record gives the breakdown that the measures are chosen from, the figures of a first rebuild with the flow unchanged, and the estimate of each measure's saving, written before the measures' implementation runs.

Breakdown of release 1.1
------------------------

``make power-breakdown POWER_RUN=...`` on the sign-off folder of run 16 (configuration ``hibiscus_prc-eco1``). The script recomputes every cell with sign-off's libraries, parasitics and workload activity, and agrees with sign-off's ``power_mw`` exactly (105.846 mW). Flop clock pins are the flops' internal power with every data, scan and output pin held at its workload level.

.. code-block:: text

   class                   cells  internal  switching  leakage    total   share
   SRAMs, Liberty power       15    17.234      0.118    1.933   19.286   18.2%
   SRAMs, fixed charge        15    45.000      0.000    0.000   45.000   42.5%
   Flop clock pins         11026     9.128      0.000    0.000    9.128    8.6%
   Flop data               11026     3.398      1.878    0.082    5.359    5.1%
   Clock gates               106     0.124      0.081    0.000    0.206    0.2%
   Clock-tree buffers        895     3.054      3.616    0.004    6.673    6.3%
   Hold cells               3706     0.189      0.067    0.005    0.261    0.2%
   Synthesized logic       54276     7.486      7.967    0.199   15.652   14.8%
   Timing-repair buffers    6859     0.879      3.322    0.015    4.217    4.0%
   Port buffers              522     0.018      0.041    0.005    0.064    0.1%
   Total                  210670    86.512     17.090    2.244  105.846  100.0%

Standard-cell leakage is 0.31 mW, 0.23 mW of it in the 20,117 SLVT cells. By unit, the PRU draws 7.9 mW, the statistics unit 6.8 mW (3.4 mW of it in its SRAM), each lane about 1.75 mW and the broadcast 1.9 mW. The tree, hold, repair and port buffers have no unit in their names and count under top (11.4 mW).

Of the 11,026 flops, 8,959 are clocked through one of the 106 clock gates. The gates of the lanes and of the broadcast replicas are enabled 94.7% of the workload's cycles, those of the PRU stages 63%, the coefficient SRAMs' 48% and all others under 22%, so the gated datapath already stops its clocks whenever it idles. The 2,067 ungated flops draw 4.09 mW, most of it in clock pins of registers that load rarely:

.. code-block:: text

   register                flops  clock pins  Q toggles per cycle
   u_stats.buffer_data       256    0.458 mW     0.0018
   u_stats.queue_slot        160    0.294 mW     0.0001
   u_stats.backoff           128    0.230 mW     0.0007
   u_stats.queue_copy         96    0.177 mW     0.0000
   u_sched.slot_tag           54    0.095 mW     0.0025
   u_stats.buffer_slot, buffer_copy, buffer_feed
                              44    0.078 mW     0.0033 or less

The other large ungated groups load every cycle by design: the input capture register ``u_input.cap_data`` (192 flops, 0.35 mW of clock pins), the pass-through registers of ``u_passthru``, the configuration word ``u_config.cw_data`` and the four multiply operands of the backoff update. Their clocks can't stop without a change of function or latency.

Hold repair put 3,706 cells in front of 2,036 pins (``make hold-cells``): 322 cells on 252 scan inputs, 1,780 on 943 flop D pins, 349 on 183 SRAM pins and 1,255 on 658 other pins, 427 of which lie ahead of SRAM pins and 227 ahead of D pins. Every one is a BUFx2 (2,771) or BUFx4 (935).

The release 1.1 clock tree check gave insertion 241.6 to 277.3 ps at SS, with the SRAM clock pins first.

First rebuild with the flow unchanged
-------------------------------------

The folded RTL synthesizes byte for byte as release 1.1's patched sources did (67,261 cells). Run through the unchanged flow, it gives another layout than release 1.1, which was release 1.0's layout with the ECO:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (run 16)
     - Rebuild (run 17)
     - Target
   * - Workload power at TT, sign-off
     - 105.8 mW
     - 105.0 mW
     - at most 103.0 mW
   * - Hold cells, own count
     - 3,706
     - 2,797
     - at most 2,400
   * - Standard-cell area
     - 11,370 um2
     - 11,254 um2
     - at most 11,250 um2
   * - Setup slack at SS, sign-off
     - +6.3 ps
     - +2.0 ps
     - at least +6.3 ps
   * - SLVT cells
     - 20,117 (26.0%)
     - 18,048 (23.8%)
     - at most 20,117 and 26.0%
   * - Skew at SS, own clock check
     - 35.7 ps
     - 40.1 ps
     - at most 60 ps

The rebuild's power (``signoff run --only size,power,slack``) is 105.0 mW: the tree is 6.10 mW with 745 buffers, the hold cells 0.17 mW and the repair buffers 4.04 mW. Hold repair put 1,651 cells at 463 ends after the clock tree (3.6 cells an end) and 1,091 on the global routes, where it pads every end that meets its 5 ps margin to about 7 ps. Setup slack is thinner than release 1.1's, which kept release 1.0's layout.

Before this estimate was written, one trial of the delay cell step below ran on the rebuild's placement (run 17, trial): with a hold target of 8 ps it put 733 delay cells after the tree and 190 on the global routes, and the count fell to 2,133 cells (1,127 of them still BUFx2 that hold repair padded with after the step) and 11,151 um2. Its power was not measured.

Estimate
--------

Savings against release 1.1, each measure by itself:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Measure
     - Power
     - Hold cells
     - Area
     - Basis
   * - New implementation of the folded RTL, flow unchanged
     - -0.86 mW
     - -909
     - -117 um2
     - measured, run 17
   * - One delay cell a pin for hold, chosen for the pin's need, with no padding by the repair after it
     - -0.08 mW
     - -800
     - -100 um2
     - half the hold cells' 0.17 mW; the trial's count and area
   * - Clock gates for the statistics unit's word buffer, telemetry queue and backoff registers, and the scheduler's slot tags
     - -1.30 mW
     - 0
     - +5 um2
     - 1.34 mW of clock pins, less the gates; the tree below them not counted
   * - Sizing down and SLVT to LVT after routing
     - -0.45 mW
     - 0
     - -40 um2
     - 3% of the logic's and repair buffers' 19.7 mW, and half the SLVT leakage
   * - Last setup repair to +6.3 ps on the routed layout
     - +0.10 mW
     - 0
     - +10 um2
     - a few hundred cells sized up
   * - Total
     - -2.59 mW
     - -1,709
     - -242 um2
     -

The total gives 103.2 mW, 1,997 hold cells and 11,128 um2. Since 105.8 mW less the estimated savings is above 103.0 mW, the power goal of the release is 103.0 mW, and reaching it needs about 0.2 mW more than this estimate holds. The tree below the new gates is the likeliest source of it.

Two levers of the plan are not taken. The SRAM clock can't be advanced by 10 ps in the rebuild: its skew at SS is 40.1 ps with the SRAM pins first, so an advance leaves 9.9 ps of the 60 ps limit, where 14 ps must stay in hand (Design review, R19). The M7 strap pitch saves no power or area, and would change the supply pins that the chip grid feeds.
