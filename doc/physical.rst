Physical design notes
=====================

hibiscus_prc is hardened as one ASAP7 block of 233.28 x 116.64 um, twice as wide east-west as it is tall, so that eight copies stack in a column on the modulator chip. Data enters on the west edge, flows east through the input buffer, the eight lanes and the PRU, and leaves on the east edge from the output buffer. The north and south edges carry the timing and telemetry buses from one copy to the next. This page derives the outline, places the 15 SRAMs, the pins and the power grid, and records the placement result.

You build the layout in three steps from the repository root. ``make synth`` writes the netlist, ``make floorplan`` runs the floorplan, macro, pin, scan and power grid stages, and ``make place`` places the cells, writes the timing reports to ``build/hibiscus_prc/reports/place`` and draws ``doc/images/placement.png``. Each step runs again only when the content of its inputs changes. ``make check-floorplan`` then checks the placed layout against the rules of this page. The tools behind each step are listed in the Tools page.

Floorplan
---------

The core is sized from the first full synthesis of the RTL (commit 72d792b) at 64% starting utilisation. Every flop is later swapped for the kit's SDFH scan flop, which is 0.27 um wider on its 0.27 um row, so the scan area is counted in from the start.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Count
     - Area (um2)
   * - Standard cells of the first synthesis
     - 75,434
     - 10,454.7
   * - Scan growth of 0.0729 um2 a flop
     - 11,116
     - 810.4
   * - fakeregfile_128x64, 8.36 x 33.6 um
     - 6
     - 1,685.4
   * - fakeram7_128x64, 16.72 x 21.6 um
     - 8
     - 2,889.2
   * - fakeram_256x64, 16.72 x 42.0 um
     - 1
     - 702.2
   * - Total
     -
     - 16,541.9
   * - Core at 64%
     -
     - 25,846.7

The die is the core with a margin of 2.16 um on every side, and it must be exactly twice as wide as it is tall. With a core height H this gives a core width of 2H + 4.32 um, and H (2H + 4.32) = 25,846.7 um2 gives H = 112.6 um. Heights are whole multiples of 2.16 um (eight rows), which puts the SRAM pins on the M4 tracks, and widths are whole multiples of 0.432 um, which holds both the site and the M5 pitch. The core is therefore 228.96 x 112.32 um (25,716.8 um2, 64.3%), and the die is 233.28 x 116.64 um.

Later RTL changes reduced the logic to 67,834 cells and 9,573.2 um2 (11,026 flops), so the placed core runs at 62.9% with repair buffers and taps. The floorplan check allows 5 points either side of the planned 64%.

Band plan
---------

The SRAMs sit in bands that follow the data flow. An SRAM is placed in R0 or MY only, with its pins (all on the left edge of the macro, on M4) facing the logic that uses them.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 12 30

   * - Band
     - SRAMs
     - x (um)
     - Orientation
     - Placement
   * - West channel
     - none
     - 2.16 to 15.12
     -
     - input capture flops and port buffers
   * - Input buffer
     - 3
     - 15.12
     - MY
     - one column, y 2.16, 41.04 and 79.92, word 0 at the bottom
   * - Lanes
     - 8
     - 38.45, 76.46, 114.48, 152.93
     - R0
     - feeds 0 to 3 flush with the north core edge, 4 to 7 flush with the south, feed f + 4 below feed f
   * - Output buffer
     - 3
     - 184.46
     - R0
     - one column, at the heights of the input buffer
   * - Statistics
     - 1
     - 201.31
     - R0
     - centred at y 36.72
   * - East channel
     - none
     - 218.03 to 231.12
     -
     - output flops and port buffers

Three input-buffer SRAMs with their halos need 111.36 um, which fits the 112.32 um core, so the west band has one column. The lanes share the space between the two bands in four columns of 38.1 um, and each coefficient SRAM sits at the top or bottom of its lane's column.

Every SRAM has a halo of 2.16 um, and 4.32 um on its pin side. Placement blockages cover the pin-side keep-outs, the gaps inside a column (any gap under 10.8 um) and the 8.64 um channel between the output buffer and the statistics SRAM, which only the statistics SRAM's pins use. Rows are cut under every blockage before the taps are placed, so each piece of row begins with a tap of its own. Without that cut, cells beside the blocked channels lay over 30 um from a tap.

Pins
----

Pins are placed by script at fixed offsets, so every copy of the block has them in the same places.

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - Edge
     - Ports, south to north or west to east
     - Layers
     - Span
   * - West
     - ``scan_in[3:0]``, ``in_data[95:0]``, ``in_valid``, ``in_cfg``, ``clk``, ``in_sof``, ``rst_n``, ``scan_en``, ``in_data[191:96]``, ``scan_in[7:4]``
     - M4, M6
     - middle 70% of the edge, y 17.5 to 99.1 um
   * - East
     - ``scan_out[3:0]``, ``out_data[95:0]``, ``out_valid``, ``out_sof``, ``out_data[191:96]``, ``scan_out[7:4]``
     - M4, M6
     - the same as west
   * - North
     - ``north_tmg[23:0]``, ``north_tlm[33:0]``
     - M5, M7
     - x 208.3 to 219.9 um
   * - South
     - ``south_tmg[23:0]``, ``south_tlm[33:0]``
     - M5, M7
     - the same offsets as north

Consecutive pins alternate between the two layers of their edge. ``clk`` lies at y 58.14 um, the middle of the west edge, with a free place on either side. The north and south buses are centred in the widest stretch of the north edge that no SRAM halo reaches, and each south pin has the x offset of its north pin, so a copy's south pins meet the north pins of the copy below.

Power grid
----------

The grid uses M1 to M7. M8 and M9 are left free for the chip.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 4.32
     - core straps
   * - M6
     - 0.288
     - 4.32
     - core straps, also across the SRAMs
   * - M7
     - 0.544
     - 10.8
     - core straps and the block's supply pins
   * - M5 over SRAMs
     - 0.12
     - 2.16
     - straps across the SRAMs' M4 supply pins
   * - M7 over SRAMs
     - 0.544
     - 3.24
     - a pair of straps over every SRAM

Vias between M6 and M7 use a cut pitch of 0.34 x 0.08 um, because the default arrays place the V6 cuts closer than the kit's spacing rule allows. The SRAM grid has a halo of 1.08 um, inside the row cut of 2.16 um, so the rails beside an SRAM still reach a strap.

Signals route on M2 to M7.

Placement
---------

Placement is timing driven at a target density of 0.70. The ports are then buffered, slew, load and fanout are repaired (``scan_en`` gets its buffer tree here), and the late paths are sized and buffered with the thresholds and pins that synthesis chose. Timing is read at SS with the 5% derates, 10% on the SRAMs, 20 ps of setup uncertainty and ideal clocks, with scan flops and clock gates in.

.. list-table:: Run 04 (commit 5a95b37)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Setup WNS
     - -0.5 ps
   * - Setup TNS
     - -0.5 ps
   * - Hold WNS (ideal clocks)
     - 8.7 ps
   * - Crowded places in a trial global route
     - 0
   * - Placement faults
     - 0
   * - Cells and macros
     - 16,178 um2 (63%)
   * - SLVT share of the cells
     - 26.7%

The runs and what each decided are in ``runs/runs.csv``.

.. image:: images/placement.png
   :width: 100%
