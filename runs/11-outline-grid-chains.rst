Run 11: 64% outline, M7 over the SRAMs, a repeating feed grid and chains by clock branch
=========================================================================================

Run 11 is the first layout on the outline derived from the frozen netlist (Physical design, Floorplan): a core of 224.64 x 110.16 um in a die of 228.96 x 114.48 um, in place of 228.96 x 112.32 um in 233.28 x 116.64 um. It also carries a new power grid and a new scan stitching, and its routed timing was read from the kit's extraction for the first time. Commits 64ad70f to 9f578d8.

Placement
---------

The smaller core starts at 63.3% and places at 65.3% with the repair buffers and taps. Timing improved, because the lanes are 1 um narrower and the coefficient reads cross a shorter core.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure after placement
     - Run 04
     - Run 11
   * - Setup WNS
     - -0.5 ps
     - +6.9 ps
   * - Setup TNS
     - -0.5 ps
     - 0.0 ps
   * - Crowded places in a trial global route
     - 0
     - 0
   * - Cells and macros
     - 16,178 um2 (63%)
     - 16,160 um2 (65%)

Static IR drop
--------------

The drop files of run 09 (``ir/VDD.current.csv``) showed where the drop sat. The M7 straps stopped at each SRAM's grid, and the SRAM grid's own M7 pair was not a pin, so no feed point lay on it. Current reached the north coefficient SRAMs from the M7 straps beside them, along 0.288 um M6 straps about 10 um long (1.25 mA in the worst segment, about 1.3 ohm a micron), and that gave the 6 to 7 mV that the SRAM pins read below the cells around them. The rest came from the assumed M8 grid, whose last VDD row lay 19 um below the north edge and whose first VSS row lay 21.6 um above the south edge. Wider M7 straps (run 10) did not touch either cause.

The fixes went into one run:

* The M7 straps run the whole height of the core every 5.4 um, also over the SRAMs, and are all supply pins. The SRAM grid keeps only its M5 straps, joined to the core's M6 above.
* The assumed chip grid has six M8 rows of each rail in the block's height (19.08 um), VDD at a quarter pitch and VSS at three quarters. The pitch divides the height, so every copy of the column sees the same feed rows, and it is not sparser than the 21.6 um first assumed.

A first try also gave the SRAM grid M6 straps of its own. The router's checker then found 240 V6 cut spacing markers, all on M7 straps beside the input and output buffer columns, where the generated grid placed two via arrays on one crossing. The SRAM grid's M6 was dropped, and the second try routed clean.

.. code-block:: text

   pass drop/VDD: 0.84843 % (at most 2), 5.94 mV at clkbuf_3_5__f_clk (175.122, 59.13)
   pass drop/VSS: 1.0743 % (at most 2), 7.52 mV at rebuffer5142 (133.191, 3.78)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 09
     - Run 10
     - Run 11
   * - IR drop VDD
     - 3.11%
     - 2.56%
     - 0.85%
   * - IR drop VSS
     - 3.68%
     - 3.98%
     - 1.07%
   * - Router violations
     - 0
     - 0
     - 0

The worst points are now ordinary cells, in the middle of the block on VDD and on the south edge on VSS, and no longer the SRAMs.

Timing correlation
------------------

On run 09's layout the flow read -0.9 ps of setup where sign-off read +1.9 ps. Timing run 09's database in one SS session with sign-off's SPEF gave +1.8 ps, and the flow's session with its own SPEF gave -0.9 ps, so the difference lay in the extraction and not in the corners, libraries or constraints. The router's extraction reads about 9% more capacitance than the open timer's with the same rules, and leaves out the via resistance. The flow now extracts the final DEF in the open timer with the kit's via resistance, as sign-off does, and times it one corner a session with the constraints read after the parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routed setup WNS at SS
     - Run 09 layout
     - Run 11 layout
   * - Flow, router's extraction
     - -0.9 ps
     - +0.7 ps
   * - Flow, open timer's extraction
     - +1.8 ps
     - +6.4 ps
   * - Sign-off
     - +1.9 ps
     - +6.3 ps

The ten worst endpoints at SS, before (run 09's layout with sign-off's SPEF) and after (run 11, the flow's final report):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run 09
     - Run 11
   * - g_lane[4] product_i[16] +1.8 ps
     - g_lane[6] product_q[18] +6.4 ps
   * - g_lane[4] product_q[27] +2.4 ps
     - g_lane[5] product_i[18] +8.3 ps
   * - g_lane[5] product_i[16] +2.9 ps
     - g_lane[6] product_q[22] +8.7 ps
   * - g_lane[5] product_q[16] +3.6 ps
     - g_lane[4] product_i[26] +10.5 ps
   * - g_lane[5] product_q[27] +4.2 ps
     - u_pru low_q[26] +10.8 ps
   * - g_lane[5] product_q[20] +4.4 ps
     - g_lane[6] product_i[24] +11.1 ps
   * - g_lane[4] product_i[22] +4.4 ps
     - g_lane[6] product_q[24] +11.9 ps
   * - g_lane[4] product_i[18] +4.4 ps
     - g_lane[6] product_i[26] +12.4 ps
   * - g_lane[5] product_q[26] +4.8 ps
     - g_lane[3] product_i[16] +12.8 ps
   * - g_lane[5] product_q[24] +5.0 ps
     - u_pru k10[14] +13.0 ps

Every worst path starts at a broadcast replica and ends in a lane's product register. About 550 ps of it is the 12 x 16 multiplier in one stage, and the replica's clock to QN with its fanout of 8 takes 55 ps; the wires add little. The smaller core brought the lanes closer to their replicas and gained 4.5 ps. No further sizing was needed.

Scan chains and hold buffers
----------------------------

Run 09's chains were stitched by location, so a chain crossed between clock gate branches at almost every column, and each crossing needed hold buffers. The chains are now stitched a clock branch at a time: the 86 branches (the ungated one and the large gated ones cut into 8 horizontal bands, 93 groups) are sorted by their centres, cut into 8 chains of equal count, and each chain walks its branches from west to east. 92 shift paths cross between branches.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 09
     - Run 11
   * - Hold buffers in the final layout
     - 5,737
     - 3,706
   * - SI pins behind hold buffers
     - not counted
     - 252
   * - Cells and macros after routing
     - 16,858 um2
     - 16,773 um2
   * - Utilisation of the core after routing
     - 66%
     - 68%

The 3,706 hold buffers delay 252 SI pins, 943 D pins and 841 other inputs, most of them the SRAMs' address and data pins, which need about 50 ps of hold. The chains stay 8 with 1,378 or 1,379 flops each. Workload power and the scan shift simulation are given in the record of the whole sign-off on this layout (run 12).
