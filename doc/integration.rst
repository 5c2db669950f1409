Integration notes
=================

hibiscus_prc is delivered as one hard macro of 233.28 x 116.64 um for a column of eight copies on the modulator chip. Each copy takes beam symbols on its west edge and drives feed samples on its east edge, and the copies pass the superframe timing bus and the telemetry chain from north to south by abutment. This page gives what you need to place, connect, time and power the copies.

Hand-off views
--------------

``make handoff`` builds the views from a clean checkout into ``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``hibiscus_prc.gds``
     - layout, standard cells as instances, SRAMs as empty cells of the kit's names
   * - ``hibiscus_prc.lef``
     - abstract with pins and obstructions, M1 to M7
   * - ``hibiscus_prc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views, each written in a session of its own corner
   * - ``hibiscus_prc.v``, ``hibiscus_prc.spef``
     - routed netlist and its parasitics
   * - ``hibiscus_prc.func.sdc``, ``hibiscus_prc.shift.sdc``
     - the block's constraints by mode
   * - ``hibiscus_prc.pins.csv``
     - the pin order, also committed as ``doc/pin_order.csv``

The timing views hold their arcs without the 5% derates of the block's constraints, so your top must apply the same derates. Paths through the SRAMs rest on the kit's typical view, derated by 10%, and are estimates.

Placement in the column
-----------------------

Place every copy in R0 with the copies stacked north to south at a pitch of 116.64 um. Each ``south_*`` pin has exactly the x offset of its ``north_*`` pin, so the south pins of one copy meet the north pins of the copy below without a wire. The bus pins lie between x = 208.3 and 219.9 um on M5 and M7. Tie the north inputs of the top copy to 0 and leave the south outputs of the bottom copy to the telemetry collector.

The west and east pins lie in the middle 70% of each edge on M4 and M6, in bit order, as ``doc/pin_order.csv`` lists them. ``clk`` is at y = 58.14 um on the west edge.

Clock and timing
----------------

Drive one clock of 680 ps to every copy. Measured on the routed layout, the insertion delay from the ``clk`` pin is 256 ps on average at SS (at most 268 ps) and 155 ps at FF, with a skew of 39 ps at SS. Balance the chip's clock to the ``clk`` pins of all copies, so that every copy sees the same latency.

The port budgets count from the mean clock arrival at the block's registers:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input delay
     - Output delay
     - Minimum delay
   * - ``in_*``, ``rst_n``
     - 270 ps
     -
     - 0
   * - ``out_*``
     -
     - 300 ps
     - 0
   * - ``north_*``, ``south_*``
     - 240 ps
     - 240 ps
     - 0

Two abutted copies were timed through the views and flat through both netlists with their parasitics. The abutted paths have 257 ps of setup slack at SS and 56 ps of hold slack at FF, and the south register group of one copy is clocked about 1 ps before the north group of the copy below.

Reset
-----

``rst_n`` is synchronous and active low, and every copy may be reset on its own. Hold it low for at least 4 cycles. It acts three cycles after the pin, beats are ignored until three cycles after it rises, and a copy in reset still forwards both north-south buses unchanged. Write each copy's index into its ``telemetry`` register (Interface, Registers) after reset, so that its telemetry words can be told apart.

Power
-----

The supply pins are the M7 straps of VDD and VSS, 0.544 um wide, across the whole height of the block. M8 and M9 are free for the chip's grid. The static IR drop was judged with the block fed only where horizontal M8 straps cross those pins, every 21.6 um for each rail, with VDD at 10.8 um above the block's lower edge and VSS 10.8 um above that. If your grid is sparser, the block's drop will be larger than the sign-off figure.

Test
----

Every flop is a scan flop in 8 chains of 1,378 or 1,379 flops, from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on the east. Each chain inverts once for every flop, because the kit's scan flop has only an inverting output. Hold ``scan_en`` at 0 in functional mode and at 1 for scan shift, which runs at 10 ns.
