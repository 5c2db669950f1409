Physical design notes
=====================

hibiscus_prc is hardened as one ASAP7 block of 228.96 x 114.48 um, twice as wide east-west as it is tall, so that eight copies stack in a column on the modulator chip. Data enters on the west edge, flows east through the input buffer, the eight lanes and the PRU, and leaves on the east edge from the output buffer. The north and south edges carry the timing and telemetry buses from one copy to the next. This page derives the outline, places the 15 SRAMs, the pins and the power grid, and records the placement result.

You build the layout from the repository root. ``make synth`` writes the netlist, ``make floorplan`` runs the floorplan, macro, pin, scan, power grid and spare cell stages, and ``make place`` places the cells, writes the timing reports to ``build/hibiscus_prc/reports/place`` and draws ``doc/images/placement.png``. ``make stitch``, ``make cts``, ``make route`` and ``make recover`` continue from there, and ``make gds`` writes ``build/hibiscus_prc/final.gds`` and draws ``doc/images/layout.png``. ``make all`` runs every step. Each step runs again only when the content of its inputs changes, and each stage writes its own database and DEF under ``build/hibiscus_prc``. ``make check-floorplan`` then checks the placed layout against the rules of this page. The tools behind each step are listed in the Tools page.

Floorplan
---------

The core is sized from the frozen netlist (commit 3ac56a0) at 64% starting utilisation. Every flop is later swapped for the kit's SDFH scan flop, which is 0.27 um wider on its 0.27 um row, so the scan area is counted in from the start.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Count
     - Area (um2)
   * - Standard cells of the frozen netlist
     - 67,834
     - 9,573.2
   * - Scan growth of 0.0729 um2 a flop
     - 11,026
     - 803.8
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
     - 15,653.8
   * - Core at 64%
     -
     - 24,459.1

The die is the core with a margin of 2.16 um on every side, and it must be exactly twice as wide as it is tall. With a core height H this gives a core width of 2H + 4.32 um, and H (2H + 4.32) = 24,459.1 um2 gives H = 109.5 um. Heights are whole multiples of 2.16 um (eight rows), which puts the SRAM pins on the M4 tracks, and widths are whole multiples of 0.432 um, which holds both the site and the M5 pitch. The next height on that grid gives a core of 224.64 x 110.16 um (24,746.3 um2, 63.3% starting utilisation), and the die is 228.96 x 114.48 um (26,211.3 um2, within the limit of 26,250 um2). The floorplan check allows 5 points either side of the planned 64%.

An earlier outline of 233.28 x 116.64 um had been sized from the first synthesis (75,434 cells), in which the frozen netlist started near 61%. Run 11 is the first on the present outline, and its placement met timing with 6.9 ps to spare, where run 04 on the old outline missed by 0.5 ps.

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
     - one column, y 4.32, 41.04 and 77.76, word 0 at the bottom
   * - Lanes
     - 8
     - 38.02, 74.74, 111.89, 149.04
     - R0
     - feeds 0 to 3 flush with the north core edge, 4 to 7 flush with the south, feed f + 4 below feed f
   * - Output buffer
     - 3
     - 180.14
     - R0
     - one column, at the heights of the input buffer
   * - Statistics
     - 1
     - 196.99
     - R0
     - centred at y 36.72
   * - East channel
     - none
     - 213.71 to 226.80
     -
     - output flops and port buffers

Three input-buffer SRAMs stacked with one shared halo of 2.16 um between them need 107.04 um, which fits the 110.16 um core, so the west band has one column. The gaps of 3.12 um inside the column are blocked and hold no cell, so a single halo serves both SRAMs beside a gap. The lanes share the space between the two bands in four columns of 37.0 um, and each coefficient SRAM sits at the top or bottom of its lane's column.

Every SRAM has a halo of 2.16 um, and 4.32 um on its pin side, except between SRAMs of one column. Placement blockages cover the pin-side keep-outs, the gaps inside a column (any gap under 10.8 um) and the 8.64 um channel between the output buffer and the statistics SRAM, which only the statistics SRAM's pins use. Rows are cut under every blockage before the taps are placed, so each piece of row begins with a tap of its own. Without that cut, cells beside the blocked channels lay over 30 um from a tap.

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
     - middle 70% of the edge, y 17.2 to 97.3 um
   * - East
     - ``scan_out[3:0]``, ``out_data[95:0]``, ``out_valid``, ``out_sof``, ``out_data[191:96]``, ``scan_out[7:4]``
     - M4, M6
     - the same as west
   * - North
     - ``north_tmg[23:0]``, ``north_tlm[33:0]``
     - M5, M7
     - x 204.0 to 215.6 um
   * - South
     - ``south_tmg[23:0]``, ``south_tlm[33:0]``
     - M5, M7
     - the same offsets as north

Consecutive pins alternate between the two layers of their edge. ``clk`` lies at y 57.04 um, the middle of the west edge, with a free place on either side. The north and south buses are centred in the widest stretch of the north edge that no SRAM halo reaches, and each south pin has the x offset of its north pin, so a copy's south pins meet the north pins of the copy below.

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
     - 5.4
     - straps across the whole core, SRAMs included, and the block's supply pins
   * - M5 over SRAMs
     - 0.12
     - 2.16
     - straps across the SRAMs' M4 supply pins, joined to the M6 straps above

The M7 straps run the full height of the core without a break, also over the SRAMs, which block only M1 to M4. Each SRAM is then fed from the M7 straps straight above it, through M6 and its own M5 straps, wherever the chip's M8 straps cross. Vias between M6 and M7 use a cut pitch of 0.34 x 0.08 um, because the default arrays place the V6 cuts closer than the kit's spacing rule allows. The SRAM grid has a halo of 1.08 um, inside the row cut of 2.16 um, so the rails beside an SRAM still reach a strap.

Static IR drop is judged with the block fed only where an assumed chip grid of horizontal M8 straps crosses the M7 pins: six straps of each rail in the height of the block, a pitch of 19.08 um, VDD at 4.77 um above the block's lower edge and VSS 9.54 um above each VDD strap. The pitch divides the block's height, so every copy in the column sees the straps at the same offsets. The Integration notes give it as the block's requirement on the chip. ``scripts/feed_points.py`` writes the feed points into ``signoff/hibiscus_prc.power.toml`` from the routed DEF, and ``make feeds`` checks that the committed list matches the layout.

.. list-table:: Static IR drop at the workload's power (Liberty power plus 3 mW for each SRAM)
   :header-rows: 1
   :widths: 40 30 30

   * - Grid
     - VDD
     - VSS
   * - Run 09: M7 every 10.8 um, stopping at the SRAMs; M8 every 21.6 um, not repeating with the block
     - 3.11% (21.8 mV)
     - 3.68% (25.7 mV)
   * - Run 10: as run 09 with M7 straps of 1.088 um
     - 2.56%
     - 3.98%
   * - Run 11: M7 every 5.4 um across the SRAMs; M8 every 19.08 um, six a rail a copy
     - 0.85% (5.9 mV)
     - 1.07% (7.5 mV)

Signals route on M2 to M7.

Placement
---------

Placement is timing driven at a target density of 0.70. The ports are then buffered, slew, load and fanout are repaired (``scan_en`` gets its buffer tree here), and the late paths are sized and buffered with the thresholds and pins that synthesis chose. Timing is read at SS with the 5% derates, 10% on the SRAMs, 20 ps of setup uncertainty and ideal clocks, with scan flops and clock gates in.

.. list-table:: Run 11 (commit 9f578d8)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Setup WNS
     - +6.9 ps
   * - Setup TNS
     - 0.0 ps
   * - Hold WNS (ideal clocks)
     - 4.2 ps
   * - Crowded places in a trial global route
     - 0
   * - Placement faults
     - 0
   * - Cells and macros
     - 16,160 um2 (65%)

.. image:: images/placement.png
   :width: 100%

Port bands
~~~~~~~~~~

Every register that captures an input port or launches an output port is held in a band along the edge of its port, so that clock to output and the hold needed at the pins do not depend on where the rest of the logic pulls it. Before global placement the place stage traces each port through at most four cells of logic (port buffers, inverters, delay cells and the reset gate of ``in_valid``) to its registers, and puts the registers of each edge into an inclusive region of that edge. Global placement, every later legalisation and the engineering changes of the routed layout keep them inside, and other cells may share the band. The chain ends join the bands when the chains are stitched, and the recovery stage leaves the port registers and the cells between them and the pins as they are (no sizing, no threshold swap, no move). The port buffers are therefore LVT from the start (BUFx2), because the recovery stage can no longer move SLVT ones to LVT. With SLVT buffers 506 of them stayed SLVT (run 24).

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 16 14 16

   * - Edge
     - Ports
     - Registers
     - Budget, time left at 625 ps
     - Pin pitch
     - Band (um)
   * - West
     - ``in_*``, ``rst_n``, ``scan_in*`` (first flop of each chain)
     - 196
     - 270 ps, 335 ps
     - 0.387 um
     - x 2.16 to 4.32, y 12.88 to 101.62
   * - East
     - ``out_*``, ``scan_out*`` (last flop of each chain)
     - 194
     - 300 ps, 305 ps
     - 0.387 um
     - x 224.64 to 226.80, y 12.88 to 101.62
   * - North
     - ``north_*``
     - 58
     - 240 ps, 365 ps
     - 0.2 um
     - x 199.69 to 219.95, y 110.16 to 112.32
   * - South
     - ``south_*``
     - 58
     - 240 ps, 365 ps
     - 0.2 um
     - x 199.69 to 219.95, y 2.16 to 4.32

The time left is the period less the budget and the 20 ps of setup uncertainty, counted from the mean clock arrival. The west registers are the 192 data captures, ``in_valid``, ``in_cfg``, ``in_sof`` and the reset unit's ``rst_west``, and the 8 chain starts are taken from among them. The east registers are the 192 data launches, ``out_valid`` and ``out_sof``, which also give the 8 chain ends. The north and south registers are the first and second stages of the pass-through.

Timing does not bound the depth at the size of the edge channels. A band register at SS takes about 70 to 100 ps from its clock pin to QN, 20 to 80 ps through the output inverter and 50 to 75 ps through the port buffer into the 10 fF load, about 170 to 230 ps in all. Against the 305 ps of the east edge this leaves 75 ps or more for the register's clock offset and the wire, and unbuffered wire costs about 1 ps/um (0.17 fF/um at about 6 ps/fF on an SDFHx1 or INVx1 output).

The depth is set by the cells instead. On the west and east edges the registers stand in one column, one to a row of 0.27 um. The 196 west registers need 52.9 um of rows against the 80.1 um of the pin span, so one column is enough. 2.16 um is the least multiple of the 0.432 um grid that holds the widest scan flop (SDFHx4, 1.674 um) beside the tap cell (0.108 um) that starts a row at the west core edge. The band runs along the pin span and 4.32 um beyond each end, 328 rows, of which the registers fill 60%. On the north and south edges 2.16 um gives 8 rows. Over the 11.6 um of pins and 4.32 um beyond each end, each row holds 15 SDFHx1 (1.35 um), so 120 places serve 58 registers.

A deeper band costs placement quality elsewhere, because the global placer keeps a region's area for its own members. Bands of 4.32 um, running 8.64 um beyond the pins, took 1,073 um2 from the other cells and raised their target density from 0.73 to 0.77. Routed setup at SS then fell from +6.0 to -8.2 ps (run 24). The bands above take 471 um2. Each lies in its channel, clear of every SRAM halo and blockage. The west band keeps the 8.64 um between it and the input-buffer halo (x 12.96) for the capture logic and the clock root. The east band lies inside the channel east of the statistics SRAM's halo (x 215.87). The north and south bands lie inside the stretch from x 192.82 to 226.80 in which the buses are centred, east of the output-buffer column's halo and blockages (x 190.66).

``make check-floorplan`` traces each port of the DEF itself, through the same four levels of logic, and fails on any register outside the band of its edge. On a stitched layout it also checks that each ``scan_in`` reaches exactly one SI pin through its buffer and that each ``scan_out`` is driven from exactly one flop. On the placed layout, before stitching, it states that the chain ends are checked later. ``make check-route`` runs the same check on the routed layout.

Port windows
~~~~~~~~~~~~

The band holds the depth only, so up to release 1.5 a register could lie along the edge away from its own pin. In release 1.5's layout 95 east registers lay more than 8.64 um from their pins, the farthest 51.9 um (``out_data[173]``), and the west and south edges had registers 15.7 and 13.9 um away. Every ``out_data`` bit's output inverter also drove the statistics unit's ``result_copy`` register, and the placer put the port register level with its output logic and the copy, so the inverter's net ran past the copy to the port buffer. The east clock to output followed the length of that net, at about 1.5 ps/um, and the worst east output kept +60.6 ps at 625 ps (``out_data[170]``, with 52.9 um of inverter net).

From release 1.6 the place stage holds the port registers at their pins in two ways. Every other load of an output's last inverter moves to a copy of that inverter on the same input (``copy_driver_0`` on), so the port's inverter drives the port buffer alone. The stage makes 193 of them, for the 192 bits of ``result_copy`` and for ``out_valid``, whose inverter also feeds the statistics unit and the output buffer's clock gate. The placed layout keeps the 192 of ``out_data`` under their names, while ``out_valid``'s is no longer found under its name after the placement's timing repair. Then each band is split along its edge into windows over groups of consecutive pins, and each port register is held in the window of its own pin. The windows tile the band. Each reaches halfway to the next group's first pin, snapped to a row on the west and east edges and to a site on the north and south, and the end windows reach the band's ends, 4.32 um beyond the last pins. The chain ends are taken from every window of a band.

The group size follows from the pin pitch and the band's rows.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 14 14 14

   * - Edges
     - Edge length per register
     - Pin pitch
     - Pins per window
     - Farthest reach
     - Limit
   * - West, east
     - 0.27 um, one register to a row of the 2.16 um column
     - 0.34 to 0.45 um
     - 8
     - 7.1 um
     - 8.64 um
   * - North, south
     - 0.17 um, a 1.35 um SDFHx1 in each of 8 rows
     - 0.16 to 0.25 um
     - 29
     - 10.0 um
     - 10.8 um

On the west and east edges a register needs less edge than a pin, so every register can stand beside its pin, and a window of 8 pins (about 3.1 um, 11 or 12 rows) fills to about 70% with its registers. Smaller groups leave a window too few spare rows for the other cells that share the band. On the north and south edges the pins lie closer than the registers can pack at their densest, and the 58 registers need about 10 um of the 11.6 um of pins. Two windows of 29 pins, each with the band's overhang at its outer end, fill to about 50%. A register in its window lies no further from its pin than the window's far end from the pin, which is at most 7.1 um on the west and east edges (an end window) and 10.0 um on the north and south edges. The limit is that reach rounded up to a multiple of 2.16 um. Inside the interior windows of the west and east edges the reach is 3.2 um.

``make check-floorplan`` measures each port register's centre against its pin's centre along the edge and fails on any register beyond the limit of its edge (``port_window_limit`` in the settings). Scan ports are left out, because the stitching picks their chain ends from the band's registers. ``make check-floorplan-faults`` plants a register moved along its edge past the limit inside its band, and the check must fail on it. On release 1.5's routed DEF the check fails with 110 registers beyond the limit, and on release 1.6 the farthest registers lie 2.85, 2.56, 3.71 and 3.99 um from their pins (west, east, north and south, run 37).

Spare cells
~~~~~~~~~~~

The layout carries an array of spare cells, so that a later fix to a taped-out copy can be made in the metal and via layers alone. The spares serve no present function and were not added for size or timing. A metal-only change keeps every cell in its place with its master, fill included, and can't size a cell or swap its threshold, so every spare is LVT at drive 1, the buffer at drive 2. A cluster holds twelve cells side by side in one row, 5.13 x 0.27 um (1.385 um2):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Kind
     - Cell
     - Connection
   * - ``tie``
     - TIELOx1
     - drives the cluster's net ``spare_<column>_<row>_low``
   * - ``inv0``, ``inv1``
     - INVx1
     - inputs on the low net, output open
   * - ``nand0``, ``nand1``
     - NAND2x1
     - inputs on the low net, output open
   * - ``nor0``, ``nor1``
     - NOR2x1
     - inputs on the low net, output open
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - inputs on the low net, output open
   * - ``xor``
     - XOR2x1
     - inputs on the low net, output open
   * - ``buf``
     - BUFx2
     - input on the low net, output open
   * - ``flop``
     - SDFHx1
     - D on the low net, SE on ``scan_en``, CLK on ``clk``, in a scan chain

Each cell is named ``spare_<column>_<row>_<kind>`` after its grid point, so that a change finds the nearest free cell of a kind by query of the names and connections. A gate is free while its output is in no net. The spare flop is stitched into the chain nearest it and hangs on an ungated leaf of the tree, so a later use rewires only D and QN, and the register stays in a chain and on the free-running clock. A flop with its clock tied would need a tree edit, and would leave full scan once used.

The spare stage runs after the power grid and before global placement, so that the placer works around the clusters. It lays a grid over the core and places each cluster at the free spot nearest its grid point within half a pitch in x and y, by query of the rows (which the taps and the SRAM halos and blockages have already cut), the tap cells, the four port bands and a square of 6.48 um round the ``clk`` pin, where the tree's root buffer stands. A grid point with no free site within half a pitch is dropped. Every spare is fixed. The gates and tie cells are dont_touch, so that repair, recovery and hold steps leave them. The flops are not, because the tree builder stops on a dont_touch sink, and the recovery stage holds them by name as it holds the port cells.

A spare gate 15 um from a net costs about 40 to 60 ps at SS, so the grid is set for a distance of about 15 um from any site to a cluster. On a rectangular grid the farthest point from every grid point lies at half the pitch in x plus half the pitch in y, so the pitches may add to at most 30 um. Fifteen columns over the 224.64 um of the core give 14.976 um. Seven rows over the 110.16 um give 15.74 um and 15.36 um of reach on open ground, and the points lost next to the SRAMs and the clock pin took that layout's reach to 17.0 um. Eight rows at 13.77 um (51 rows of cells) give 14.37 um on open ground. Of the 120 grid points, 12 lie inside SRAMs with no free site within half a pitch, which leaves 108 clusters. The rows of standard cells cover 15,003 um2, about 139 um2 a cluster. A cluster next to an SRAM serves less, since part of its square lies over the SRAM.

.. list-table:: Spare array of release 1.4 (``make check-floorplan``)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Clusters, cells
     - 108, 1,296
   * - Area, share of the standard-cell area
     - 149.6 um2, 1.31% (at most 2%)
   * - Largest distance from a site to a cluster's centre
     - 14.80 um (at most 15.0 um)
   * - Largest offset from the grid point, in x and in y
     - 7.17 um, 3.78 um (half a pitch 7.49 and 6.89 um)

``make check-floorplan`` counts the spares by kind and master and checks that every cluster is fixed, abutting in its row within half a pitch of its grid point and clear of the bands and the clock keep-out. It checks that every gate input and flop D is on the cluster's low net and every gate output open, and that every spare flop has SE on the ``scan_en`` tree and CLK on an ungated net of the tree. On the routed layout each flop must also sit in a chain. It then measures the largest distance from any site of any row to the nearest cluster's centre and the array's share of the cell area. ``make check-floorplan-faults`` writes three faulty copies of the layout, with one spare moved by a site, one spare output joined to a live net and one spare input moved off its low net, and passes only if the check fails each of them.

Scan chains
-----------

The 11,565 scan flops of release 1.3 are stitched into 8 chains after placement, one clock branch at a time. A branch is the net on the flops' clock pins before the tree is built: the output of a clock gate, or ``clk`` itself. A shift path between two branches needs hold buffers, because the tree balances the branches only to its skew, so each branch is kept in one piece as far as the chains allow. A branch with more flops than a chain holds is cut into 8 horizontal bands, since its tree has separate leaves in each part of the core anyway. The branches are sorted by their centres from south to north and cut into 8 chains of equal count, and the southmost chain goes to the ``scan_in`` pin that lies furthest south. Inside a chain the branches follow each other from west to east, and each branch is walked in columns 4.32 um wide, up one column and down the next. 88 shift paths cross from one branch to another in release 1.3 (run 25). Each chain starts at its ``scan_in`` port through a buffer, joins each QN to the next SI, and drives ``scan_out`` from the last QN through a buffer, in place of the tie of the RTL. The SDFH flop has only QN, so every chain inverts at each stage. The stage stops if any SE pin is not reached from ``scan_en`` through buffers and an even number of inverters. The chain order is written to ``build/hibiscus_prc/reports/scan_chains.txt``, one line per flop with chain, position and instance, for the shift simulation.

The ends of each chain are then taken from the port bands, because ``scan_in`` and ``scan_out`` carry the west and east budgets in ``func``. The chain starts at the west band register nearest its ``scan_in`` pin and ends at the east band register nearest its ``scan_out`` pin, and both are taken out of the chains that they held before. A register of the branch that the chain starts or ends with is preferred when it lies no more than 4.32 um further from the pin, to save a branch crossing. In release 1.3 the chain ends add 15 crossings (88 to 103), every end lies within 12.5 um of its pin, and the chains hold 1,440 to 1,448 flops (run 25).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - Flops a chain
     - Ends
   * - 0 to 7
     - 1,440 to 1,448
     - ``scan_in[k]`` on the west edge, ``scan_out[k]`` on the east, first and last flop in the bands of these edges

Clock tree
----------

One tree is built from ``clk`` on the west edge over every flop, every clock gate and the 15 SRAM clock pins. The root buffer stands at the pin and drives a trunk to the second level near the die centre (105.8, 56.7 um), from which the tree branches over the whole block. Every SRAM clock pin sits behind a clock gate of its own wrapper, so the SRAMs hang on the register tree and need not be taken off it before it is built. The tree balances them only as far as its skew bound asks (Release 1.6's skew, below). Clock wires are estimated on M5, and the tree is built from LVT buffers (BUFx4 to BUFx16f) with a skew bound of 40 ps and a sink slew bound of 60 ps at SS, to leave room under the 60 ps clock slew limit at TT.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at SS
     - Target
     - Plan
     - Routed
   * - Insertion delay, every register and SRAM clock pin
     - at most 380 ps
     - 300 ps
     - 241.6 to 277.3 ps (run 11)
   * - Skew over the same pins
     - at most 60 ps
     - 40 ps
     - 35.6 ps (run 11)

Latencies are read with the late derate on every pin, so the skew holds 5% of the insertion on top of the tree's own.

Release 1.6 has 41.1 ps of skew at SS, against 25.7 ps in release 1.5 (run 42). The registers alone spread over 25.2 ps, as in release 1.5, and the rise comes from the SRAM clock pins, which now arrive first. Behind its clock gate an SRAM clock passes one buffer, while a register group's clock passes two levels, so an SRAM gate is balanced only when it takes the clock about one buffer (25 to 30 ps) after the register gates. In release 1.5 every SRAM gate had that buffer. In release 1.6 the placement put register gates beside most SRAM gates, and the tree drives 15 of the 21 SRAM gates from the leaf buffers of register gates. Those gates take the clock 21 to 30 ps earlier, and the register files' read clocks arrive from 233.7 ps, 15.9 ps before the earliest register. The tree is built only to its skew bound of 40 ps, and it reported 33.2 ps, within the bound. Its log does not say why it gave every SRAM gate a buffer in release 1.5 and not in release 1.6. Routing then widened the skew from 33.7 to 41.1 ps. The early SRAM clocks cost setup only on paths into the SRAMs, and none of them limits the block. The worst is input buffer 0's write enable, with 18.2 ps at 625 ps (37.5 ps in release 1.5). Hold at FF gains from the earlier capture. ``make clock-groups`` prints the insertion by sink group.

After the tree the constraints are read again with the tree marked as built, so the port budgets follow the real arrivals. Setup is then repaired at SS, and hold at FF, with the SS and FF Liberty of the LVT and SLVT cells and the SRAMs' one view loaded in both corners. Thresholds stay as synthesis chose them. Hold is repaired with ``scan_en`` left free, so the shift paths from QN to SI get their buffers along with the functional paths. Hold does not depend on the period, so this covers the shift mode's hold checks in the same pass. In run 11 the clock tree and routing stages put in 3,706 hold buffers, against 5,737 when the chains were stitched by location across the branches. They delay 252 SI pins, 943 D pins and 841 other inputs, most of them SRAM address and data pins.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7, with a global routing adjustment of 0.25 on every layer. Nothing is routed above M7. Global routing stops the run if any overflow remains. Setup and hold are repaired again on the global routes, as after the tree, before detailed routing. The rows are then filled with the plain filler cells of both thresholds, and the supply pins of the new cells are joined.

The SRAMs' signal pins are 24 nm squares at the macro edge, level with M4 supply stripes that start 48 nm inside it. A via dropped onto a pin from M5 brings its M4 enclosure within spacing of the stripe. A V4 obstruction 48 nm wide over the pin edge of every SRAM makes the router reach each pin along M4 from outside the macro.

The route stage writes ``route.odb`` and ``route.def``, runs the router's checker on the final wires, and stops if the checker finds any violation. The recovery stage of release 1.2 follows it and writes ``final.odb`` and ``final.def``. The open timer then extracts the final DEF with the kit's rules and via resistance into ``build/hibiscus_prc/spef``, and ``make timing`` reads setup at SS and hold at SS and FF from that SPEF, one corner a session, with the constraints read after the parasitics, as sign-off reads them. The router's own extraction is not used for timing, because it reads about 9% more capacitance and no via resistance (run 11). The clock tree, views and pair checks read the same SPEF.

Stream
------

``scripts/stream_gds.py`` reads ``final.def`` in KLayout with the kit's layer map, empties the abstract of each placed cell and fills it from the cell libraries' GDS, so every cell stays an instance. The kit ships no layout for its SRAMs, so ``fakeregfile_128x64``, ``fakeram7_128x64`` and ``fakeram_256x64`` stay empty cells. Any other placed cell without a layout stops the stream.

``make gds`` then draws the floorplan of ``final.def`` with ``scripts/draw_layout.py``: the SRAMs, the placement blockages, the M7 straps, the density of the standard cells, the port bands with the cells that they hold, and each spare cluster as a bar. The picture below shows the layout of release 1.4.

.. image:: images/layout.png
   :width: 100%

Metal-only changes
------------------

No routed database or GDS is committed, so a change to a taped-out copy starts from the layout that ``make`` rebuilds from the release commit. At release, ``make digest-update`` writes ``runs/hibiscus_prc.placement.digest`` with ``scripts/placement_digest.py``: a SHA-256 hash over every instance's name, master, status, place and orientation, fill and taps included, with a count and a hash for each kind (spare, fill, tap, SRAM, register, clock buffer, hold cell, other logic). ``make digest`` writes the same from the rebuilt DEF and fails on any difference, and it runs in CI and in the release run, so the committed digest is that of the layout the release run rebuilt. A rebuild on another tool version or thread count that moves a single cell would still pass the frozen check, routing, DRC and LVS, while its metal masks would not fit the base layers that were shipped.

To make a metal-only change:

#. Check out the release commit and run ``make gds``. Then run ``make digest``, and stop if it fails.
#. Write an edit list in Tcl, like ``eco/rehearsal/edits.tcl``. The change stage ``eco/metal/eco.tcl`` reads it after the base. ``nearest_spare KIND X Y`` gives the nearest free spare of a kind to a point, by query of the names and connections. A gate is free while its output is in no net and its inputs are on its cluster's tie net, and a flop while its D is on the tie net. ``insert_inverter_pair NET`` cuts the two inverters of the nearest cluster with both free into a net, and shows how a rewire is written: each pin is moved with ``move_pin``, which lifts a spare's dont_touch for the move, and every touched net is recorded. ``insert_pair_after_register REGISTER MARGIN`` does the same on the output net of an RTL register, found by its name as synthesis keeps it (``u_stats.fetch_feed[0]``), so an edit list outlives a new synthesis that renumbers the generated nets. A flop with QN only gives the net after its output inverter. The edit stops if the name matches no cell or several, if the net has no functional load, or if the net has less setup slack at SS than the margin at either period.
#. Run the stage on a scratch copy of ``build/hibiscus_prc/final.odb``, as ``make rehearsal`` does with its own edit list. The stage's session reads no parasitics of the base, so ``make rehearsal`` first times the registers' nets on the copy with ``eco/metal/base_slack.tcl``, at SS at each period with the release SPEF, and the stage reads the slack from its files (``ECO_SLACK``). The stage fixes every placed cell for its session, takes the wires off the touched nets, routes them incrementally, and stops without writing if any instance moved, changed master, came or went, if a touched net is left without wires, or if the router's checker finds a violation. The extraction and GDS follow.
#. Run ``make rehearsal-timing`` for the setup and hold through the spares in use at SS and FF at both periods, then sign off with ``signoff/hibiscus_prc_rehearsal.toml`` at each grade (``make rehearsal-signoff``). Its ``[frozen]`` table starts from the release layout and keeps the base layers, pins and outline. A change of function also needs the changed RTL and a new synthesized netlist for ``equiv``.

The rehearsal of run 29 cut a pair into a net of the statistics unit and a pair into a net of lane 3, and kept the function. Run 39 repeated it on release 1.6's layout with the registers' nets found by query, and run 49 on release 1.7's.

A metal-only change to a copy of release 1.5 starts from release 1.5's commit 9408083. That commit holds release 1.4's cases and ``eco/eco2/cases.patch``, so its ECO configurations fail the comparison with the locked cases, which are now release 1.5's. Branch from 9408083, copy the locked cases into ``tests/cases``, replace ``eco/eco2/cases.patch`` by its hunk of ``tests/gen_cases.py``, and sign off only the ECO configurations (``signoff/hibiscus_prc_fast_eco2.toml`` and ``signoff/hibiscus_prc_eco2.toml``) with ``make eco2`` and its rules there. Run 35 tried that route with lock, design and bench of the 625 ps configuration, which passed.

For a change of function, the stage also gives ``take_gate FUNCTION INPUTS OUTPUT ?NEAR?``, which takes the nearest free spare that forms ``nand2``, ``nor2``, ``inv``, ``buf``, ``aoi22``, ``oai22`` or ``and_nor`` (~(a | b & c)) of the input nets and drives a new net from it. An AOI22 or OAI22 serves as a NAND2 with one input of each pair on the tie net, or as a NOR2 with each input twice, and counts as 4 um further away than a true NAND2 or NOR2, since it is slower. ``take_flop REGISTER NET NEAR`` puts the nearest free spare flop's D on a net for an RTL register, and ``move_load`` moves a cell's input pin to another net. The stage writes ``reports/eco/spares_used.tsv``, the list of the spares in use with every pin that it moved and each flop's register. The floorplan check applies the used-spare rules to the listed cells (``USED_SPARES``), and the equivalence proof pairs each listed flop with its register.

First layout (runs 04 to 07)
----------------------------

These are the figures of the first routed layout, which runs 08 and 09 signed off. Release 1.0 came later, from the layout of run 13.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Placement (run 04)
     - Clock tree (run 05)
     - Routed (run 07)
   * - Setup WNS at SS
     - -0.5 ps
     - -1.9 ps
     - -0.9 ps
   * - Setup TNS at SS
     - -0.5 ps
     - -2.7 ps
     - -1.1 ps
   * - Hold WNS at FF
     - 8.7 ps (ideal clocks)
     - 5.4 ps
     - 5.5 ps
   * - Shift hold WNS at FF
     -
     - 5.4 ps
     - 6.5 ps
   * - Router violations
     -
     -
     - 0
   * - Cells and macros
     - 16,178 um2 (63%)
     - 16,941 um2 (66%)
     - 16,998 um2 (66%)
   * - SLVT share of the cells
     - 26.7%
     - 25.0%
     - 24.6%

Routed figures come from the route stage's own extraction. The sign-off timing of run 07, in every mode at SS, TT and FF with its own extraction, passed the slack, electrical and clock checks.

.. list-table:: Sign-off of run 07 (slack, electrical, clocks)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Setup slack, func at SS
     - 1.9 ps
   * - Hold slack, func and shift at FF
     - 6.3 ps
   * - Mean clock latency at SS
     - 259 ps
   * - Clock skew
     - 26.6 ps
   * - Port register skew
     - 13.0 ps
   * - Clock slew at the registers
     - 24.5 ps

The runs and what each decided are in ``runs/runs.csv``.

Release 1.7
-----------

Release 1.7 builds release 1.6.1's function with the mended telemetry send path (Specification, RTL freeze) with release 1.6's flow, settings, bands, windows and spare array unchanged. The RTL adds 76 flops to the statistics unit, the fifth entry of the word buffer and a wider read index, and the index logic that keeps every code in range. Run 49 built the layout and recorded its sign-off at both grades. A first layout of the mend without that index logic (run 47) signed off too, but its netlist could not be proved equal to the RTL (run 48).

.. list-table:: Release 1.7 against release 1.6
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6 (runs 37, 38)
     - Release 1.7 (run 49)
   * - Synthesis, cells
     - 67,653
     - 68,223
   * - Placement, setup at SS at 625 ps, ideal clocks
     - +5.6 ps
     - -6.1 ps
   * - Routed, before recovery
     - -10.6 ps
     - -25.5 ps
   * - Own timing after recovery, 625 ps setup and FF hold
     - +7.1 ps, +5.4 ps
     - +7.0 ps, +5.9 ps
   * - Sign-off, 625 ps setup and FF hold
     - +7.0 ps, +5.4 ps
     - +7.1 ps, +5.9 ps
   * - Clock tree cells, mean register arrival at SS, skew at SS
     - 801, 261.0 ps, 41.1 ps
     - 895, 262.0 ps, 37.2 ps
   * - East clock to output at SS, 625 ps
     - +98.6 ps
     - +109.3 ps
   * - SLVT cells after recovery, hold cells
     - 9,271, 823
     - 9,216, 724

Placement started 11.7 ps lower than release 1.6's and the routed layout 14.9 ps lower, and the recovery stage repaired both to its margin. The worst path at 625 ps now ends in ``u_pru.upper_q[35]``. The static IR drop rises from 1.14% to 1.42% at 625 ps, within the 2% limit.

Release 1.6
-----------

Release 1.6 builds ECO 2's hold band from the RTL with release 1.4's flow, bands, spare array, clock tree and recovery, and adds the port windows and the copy drivers (Port windows). Run 36 built the folded RTL with the flow unchanged, and its placement digest was committed with the fold. Run 37 added the windows. Ahead of it the expected margin was written down: the recovery stage spends all slack above its 8 ps margin, so every unit's worst path lay between 7.6 and 8.2 ps in the own timing of run 36, and the windows' 56 regions against 4 bands could cost up to 14 ps before recovery, as a change of the band regions did in run 24. The placed trial gave +5.6 ps against +4.3 ps, so the trial was routed.

.. list-table:: Release 1.6 against run 36 and release 1.5
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.5 (run 34)
     - Run 36
     - Release 1.6 (runs 37, 38)
   * - Placement, setup at SS at 625 ps, ideal clocks
     - 
     - +4.3 ps
     - +5.6 ps
   * - Routed, before recovery
     - 
     - +1.4 ps
     - -10.6 ps
   * - Own timing after recovery, 625 ps setup and FF hold
     - +2.6 ps, +2.6 ps
     - +7.6 ps, +6.0 ps
     - +7.1 ps, +5.4 ps
   * - Sign-off, 625 ps setup and FF hold
     - +2.9 ps, +3.6 ps
     - not run
     - +7.0 ps, +5.4 ps
   * - East clock to output at SS, 625 ps
     - +60.6 ps
     - 
     - +98.6 ps
   * - SLVT cells after recovery
     - 11,280
     - 9,009
     - 9,271

The tree and routing read 7 to 8 ps worse with the windows, and the recovery stage started from -10.6 ps in place of +1.4 ps. It repaired to its margin, and the layout signed off at +7.0 ps, within the +3 to +7 ps expected. The worst path at 625 ps runs from ``u_pru.gain[3]`` to ``u_pru.lower_i[24]``.

SLVT cells rise at placement, not in synthesis or recovery (``make vt-units``): 9.7% in synthesis, 16.5% after placement, 15.1% routed and 12.3% after recovery. The timing-driven global placement swaps thresholds of cells that synthesis mapped to LVT, which the ``-skip_vt_swap`` of the placement's own repair does not reach. Release 1.4's rise from 11.3% to 14.9% had the same cause, and over 14 placement seeds each the spare array made no significant difference to the count. The flow keeps it, since the share stays far below the 28% limit (run 38).

The rehearsal's edit list names registers, and the stage refuses a net with less than 50 ps of setup slack at SS at either period. On release 1.6's base lane 3's ``product_sum_i[3]`` had 45.9 ps and was refused, and bit 8, with 63.7 ps, was taken (run 39).

Release 1.5
-----------

ECO 2's rules, patches and configurations named in this section stand at release 1.5's commit 9408083. Release 1.5 is ECO 2, a metal-only change of release 1.4's routed layout that adds a hold band to the backoff update (Interface, Statistics and backoff). Release 1.4's sources and flow are unchanged, and ``make eco2`` runs the change stage on the database that ``make`` rebuilds, after comparing it with the committed placement digest. The change's README in ``eco/eco2`` gives the RTL and gate-level change, the survey of the base and the estimate written ahead of the first run, and the spares that the change takes.

The multiply stage of each update lane registers four zero flags of the selected clip count in spare flops, and the select stage qualifies ``select_valid``'s D with them. Synthesis merged the home feed's selection into the budget comparison, so the count bits are tapped where the comparison reads them, inverted. Each flag is a NOR2 of two NAND2 gates, two levels from the count nets. A 16-bit test in the multiply cycle would have taken four levels, against 110 to 200 ps left after the count nets arrive at 625 ps.

The taps load the comparison, whose low bits had 11 to 25 ps at 625 ps. In the first trial (run 31) the gates were taken group by group, and a tap of 13.7 um put lane 1's comparison at -5.2 ps. The stage now takes the tap gates first, most critical net first, each by its driver, which left the comparison at +2.6 ps (run 32).

.. list-table:: Release 1.5 against release 1.4 (own timing of run 32, sign-off of run 33)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup slack at SS, 625 / 680 ps
     - +6.7 / +61.7 ps
     - +2.9 / +57.9 ps
   * - Hold slack at FF
     - +2.5 ps
     - +3.6 ps
   * - Spare cells in use
     - none
     - 44: 36 gates (12 clusters) and 8 flops
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (91 nets rerouted)
   * - Placement digest
     - committed at release
     - equal to release 1.4's
   * - Clock insertion and skew at SS
     - 273.1 ps, 25.7 ps
     - 273.1 ps, 25.7 ps

The worst setup path of release 1.5 at both periods is the budget comparison of lane 1, through bit 0's partial selection and its tap 7.1 um away. The flags keep 37.2 ps at 625 ps, and ``select_valid`` 218.7 ps. ``make eco2`` draws the layout with the spares in use in yellow:

.. image:: images/layout_eco2.png
   :width: 100%

Release 1.4
-----------

Release 1.4 builds release 1.3's RTL and synthesized netlist again on a layout with the spare array (Placement, Spare cells). The outline, pins, grid, bands and clock tree stages are those of release 1.3, and both grades sign off the one layout. Two changes of the flow came with it. The recovery stage keeps 10% of each slew limit in hand, since the trial left an SRAM write-data inverter at 0.3213 ns against the limit of 0.32 ns (run 27). It also holds the spare flops by name.

.. list-table:: Release 1.4 against release 1.3 (sign-off and own checks, runs 26 and 30)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 at 625 ps
     - Release 1.4 at 625 ps
   * - Setup slack at SS, hold slack at FF
     - +6.7 ps (+61.7 ps at 680 ps), +5.9 ps
     - +6.7 ps (+61.6 ps at 680 ps), +2.5 ps
   * - Standard cells, standard-cell area
     - 75,387, 11,309 um2
     - 75,934, 11,392 um2 with 149.6 um2 of spares
   * - Flops
     - 11,565
     - 11,565 and 108 spare flops
   * - Hold cells (``make hold-cells``)
     - 1,241
     - 888
   * - SLVT cells
     - 8,544 (11.3%)
     - 11,280 (14.9%)
   * - Clock insertion and skew at SS
     - 267.6 ps, 37.3 ps
     - 273.1 ps, 25.7 ps
   * - Wire length
     - 490,474 um
     - 496,132 um
   * - Workload power at TT
     - 106.3 mW (101.6 mW at 680 ps)
     - 106.8 mW

Placement repair left 12,189 SLVT cells against 8,453 in release 1.3, with the same netlist and the clusters fixed in its way, and the recovery stage brought them down to 11,280 (run 27). Hold at FF is now set by ``in_data[59]`` into its capture register, with 2.5 ps of slack.

Headroom for a fix
~~~~~~~~~~~~~~~~~~

A spare gate about 15 um from the net that it mends costs 40 to 60 ps at SS. ``make headroom`` gives each unit's share of setup endpoints at SS that have at least 50 ps to spare, at both periods. An endpoint is a register or SRAM data pin, a clock gate's enable or an output port, and the scan pins are left out because ``scan_en`` is held low.

.. list-table:: Setup headroom at SS by unit (``make headroom``, run 30)
   :header-rows: 1
   :widths: 22 14 22 22 20

   * - Unit
     - Endpoints
     - 50 ps or more at 625 ps
     - 25 ps or more at 625 ps
     - Worst at 625 ps
   * - ``u_lane`` (eight lanes)
     - 1,936
     - 58.8%
     - 75.5%
     - 7.4 ps
   * - ``u_outbuf``
     - 651
     - 64.8%
     - 72.5%
     - 6.6 ps
   * - ``u_config``
     - 1,593
     - 73.6%
     - 96.3%
     - 11.0 ps
   * - ``u_stats``
     - 2,767
     - 76.0%
     - 96.1%
     - 6.7 ps
   * - ``u_coef``
     - 669
     - 82.5%
     - 97.9%
     - 7.8 ps
   * - ``u_sched``
     - 117
     - 84.6%
     - 90.6%
     - 10.4 ps
   * - ``u_pru``
     - 3,752
     - 85.1%
     - 90.6%
     - 7.1 ps
   * - ``u_bcast``
     - 513
     - 92.2%
     - 95.3%
     - 7.2 ps
   * - ``u_inbuf``
     - 440
     - 98.2%
     - 99.3%
     - 14.0 ps
   * - ``u_passthru``
     - 116
     - 98.3%
     - 100%
     - 27.9 ps
   * - ``u_input``
     - 228
     - 99.1%
     - 99.6%
     - 17.9 ps
   * - ``u_reset``
     - 23
     - 100%
     - 100%
     - 184.5 ps
   * - output ports
     - 260
     - 100%
     - 100%
     - 60.5 ps
   * - all
     - 13,065
     - 78.1%
     - 90.6%
     - 6.6 ps

At 680 ps every endpoint of every unit has at least 61.6 ps to spare, since each slack rises by the 55 ps of the period while the port budgets stay in picoseconds. A fix of one spare gate therefore keeps the 1.47 GHz grade in any unit. It keeps the 1.6 GHz grade only where its path has 50 ps to spare, which holds for most endpoints outside the lanes and the output buffer. A fix inside a lane or the PRU should be timed at 625 ps before it is taken for that grade, and a path that misses at 625 ps ships only as the 1.47 GHz grade. The recovery stage was not changed for this.

Release 1.3
-----------

Release 1.3 closes the block at 625 ps for the 1.6 GHz grade, and the same layout is signed off at 680 ps for the 1.47 GHz grade. The outline, pins, grid and clock tree stages are those of release 1.2. A layout that meets 625 ps with the port budgets in picoseconds also meets 680 ps, because hold, skew and insertion do not depend on the period. The functional constraints take the grade's period from ``CLOCK_PERIOD_PS``, which is 625 ps unless set, and the flow builds at that period.

The trial of release 1.2's RTL at 625 ps met setup by 6.0 ps, but with 24.9% SLVT cells, 23.1 ps left on the east edge and 25 slew misses from the recovery stage (run 23). Four measures followed:

* The lane's product ends in carry-save form and the PRU's work is moved between its stages (Specification, RTL freeze). Together they took the SLVT cells from 19,069 to 8,544 and the synthesized logic's power from 18.5 to 14.8 mW (runs 23 and 25).
* Every port register lies in a band along its own edge (Placement, Port bands).
* The recovery stage leaves untimed cells at their size, since the ``scan_en`` tree has no slack in functional mode, and takes back every change that breaks a slew or load limit. It leaves the port registers and port cells as they are.
* The port buffers are LVT from placement.

.. list-table:: Release 1.3 against release 1.2 (sign-off and own checks, runs 22 and 26)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 at 680 ps
     - Release 1.3 at 625 ps
   * - Setup slack at SS, hold slack at FF
     - +8.2 ps, +5.2 ps
     - +6.7 ps (+61.7 ps at 680 ps), +5.9 ps
   * - Synthesized cells, placed cells, standard-cell area
     - 67,982, 74,615, 11,164 um2
     - 68,504, 75,387, 11,309 um2
   * - Flops
     - 11,026
     - 11,565
   * - Hold cells (``make hold-cells``)
     - 990
     - 1,241
   * - SLVT cells
     - 10,738 (14.4%)
     - 8,544 (11.3%)
   * - Clock insertion and skew at SS
     - 270.0 ps, 33.0 ps
     - 267.6 ps, 37.3 ps
   * - Wire length
     - 498,152 um
     - 490,474 um
   * - Workload power at TT
     - 102.7 mW
     - 106.3 mW (101.6 mW at 680 ps)

These points of release 1.3 are left open:

* A band holds a register's depth from its edge, not its place along the edge. The register of ``out_data[21]`` lies in the east band but south of its pin, because its output inverter also drives the statistics unit's copy of the sample, and it keeps 41.5 ps of its budget at 625 ps. A separate inverter for the copy, or windows along the edge for each group of pins, would tighten it.
* The recovery stage spends the slack above its 8 ps margin on smaller cells and LVT, so setup at 625 ps stays near release 1.2's margin at 680 ps, and the SLVT and power gains of the RTL changes come at no gain of slack.
* The timer's own power recovery still changes no cell, and the stage's own loop goes one size down only and leaves the clock tree as it is.

Release 1.2
-----------

Release 1.2 builds the block again from the RTL with release 1.1's function, for less power and fewer cells at the same outline, pins, grid and clock. The floorplan, pins, grid, scan and clock tree stages are unchanged. Three things differ from the flow of release 1.1.

Hold is mended by one delay cell a pin. After the tree and again on the global routes, ``flow/delay_cells.tcl`` frees the kit's delay cells (HB1xp67 to HB4xp67, LVT) from the dont-use list for its own step and bars them again at its end. It finds every end whose hold slack at FF is under 6 ps, with ``scan_en`` left free, and puts the smallest delay cell that lifts the end to 6 ps in front of its pin, trying each size in place. A size is kept only while the pin keeps 5 ps of setup slack at SS. Hold repair then mends only the ends that still miss its 5 ps margin. It no longer pads the ends that meet it, which added over 1,000 buffers on the global routes in the rebuild of run 17.

The RTL clocks the statistics unit's word buffer, telemetry queue and backoff registers and the scheduler's slot tags through four new clock gates (Specification, RTL freeze), so 9,697 of the 11,026 flops now sit behind a gate.

A recovery stage, ``make recover`` (``flow/recover.tcl``), follows routing. It reads the routed database with the open timer's SPEF of the routed layout in both corners, as sign-off times it. It moves each cell whose outputs keep 40 ps of setup slack at SS one size down within its function and threshold, and each SLVT cell whose outputs keep 30 ps to LVT, in place. It then takes the change back on every path that falls under 8 ps, takes the last setup fixes to 8 ps, gives the ends that miss 6 ps of hold a delay cell, routes the changed cells' nets in one incremental session, fills the rows and writes ``final.odb`` and ``final.def``. ``build/hibiscus_prc/reports/recover/figures.txt`` gives the cells changed and the slack before and after. The clock tree and the hold and delay cells are left as they are. The port buffers count as any other cell, so an output whose port budget leaves slack can get a smaller or LVT buffer, and its clock-to-output in the timing views grows (Integration notes, Release 1.2). Since release 1.3 the stage leaves port registers and port buffers as they are (Placement, Port bands).

The SRAM clock is not advanced. In the rebuild of run 17 its pins arrived first and the skew at SS was 40.1 ps, so an advance of 10 ps would have left under the 14 ps of the 60 ps limit that must stay in hand for the tree's spread. In the release layout the skew is 33.0 ps, and the earliest SRAM pin arrives 24.7 ps before the mean register arrival. An advance would now fit, but it was not tried, because it could save at most the 229 hold cells on SRAM inputs, and all 990 hold cells draw 0.04 mW (run 22). The M7 strap pitch stays 5.4 um, so the supply pins and the chip grid's feed points are unchanged.

In the release run (run 22), the recovery stage resized 3,226 cells, moved 7,314 SLVT cells to LVT and took 730 changes back. Its hold step added 64 delay cells, and the router's checker found no violation after the edits. The setup WNS at SS went from +10.5 to +8.0 ps on the stage's own timing, and hold at FF from +1.0 to +5.1 ps.

.. list-table:: Release 1.2 against release 1.1 (sign-off and own checks, runs 16 and 22)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack at SS, hold slack at FF
     - +6.3 ps, +6.5 ps
     - +8.2 ps, +5.2 ps
   * - Placed cells, standard-cell area
     - 77,390, 11,370 um2
     - 74,615, 11,164 um2
   * - Hold cells (``make hold-cells``)
     - 3,706 on 2,036 pins
     - 990 on 743 pins
   * - SLVT cells
     - 20,117 (26.0%)
     - 10,738 (14.4%)
   * - Clock insertion and skew at SS
     - 277.3 ps, 35.7 ps
     - 270.0 ps, 33.0 ps
   * - Wire length
     - 511,998 um
     - 498,152 um
   * - Workload power at TT
     - 105.8 mW
     - 102.7 mW

These points of release 1.2 are left open:

* The timer's own power recovery (``repair_timing -recover_power``) changed no cell on this layout (run 18), so the stage sizes by its own loop. It goes one size down only, on cells whose outputs keep 40 ps, and it does not size the clock tree.
* Synthesis of the gated RTL gives 721 more cells than release 1.1's patched RTL (67,982 against 67,261). Run 23 traced them to the lanes, the PRU and the broadcast, whose RTL did not change, and to a different mapping of their multipliers.
* Some output registers, such as that of ``out_data[133]``, lie far from their pins, so their clock-to-output at SS grew by up to 141.6 ps (run 22). They meet their port budgets, and placement was not steered to pull them to the east edge.

ECO 1
-----

The ECO's stage, rules and configuration named in this section stand at the release 1.1 commit f172dc4. Since release 1.2 the clamp is part of the RTL, and the block is built from it by the flow alone.

Release 1.1 changes the function of the routed layout of release 1.0 by an ECO, ``eco/eco1/eco.tcl``, a stage of its own on ``build/hibiscus_prc/final.odb``. It writes ``build/eco1/final.odb``, ``final.def`` and ``final.v``, and the usual extraction, timing and stream follow. Nothing of release 1.0 is rebuilt or changed.

The clamp goes after the rounding register ``u_outbuf.result``, not ahead of it. The register's inputs have 18 to 34 ps of setup slack at SS in release 1.0, too little for three more gates, while its outputs reach the output registers and the output SRAMs with about 300 ps to spare. The register's scan flops give each sample inverted on QN. For each of the 16 samples the stage finds the 12 QN nets by the register's name, adds two AND5x1, one NAND2x1 and one OA21x2, and moves the functional loads of bit 0 to the new output:

    QN0' = QN0 & (QN11 | ~(QN1 & QN2 & ... & QN10))

The scan input of the next flop in the chain stays on the old net, so the chains are unchanged. The estimate written ahead of the first run was 64 cells, and the run added exactly 64.

Each new cell is placed over a run of fill cells that has exactly its width, at the run nearest to the middle of the pins that it connects. The fill gives way, and no start cell moves. The 64 cells took the place of 240 fill cells, each named in ``build/eco1/reports/eco/eco.rpt``. Half of the cells lie within 0.9 um of the middle of their pins, and the farthest, the OA21 of sample 6, lies 14.7 um away, where the nearest free run of its width was. No fill is added, because every gap is filled exactly.

The stage opens an incremental global route before the edits, removes the wires of the 256 nets whose pins changed, closes the global route and routes in detail. The router's checker finds no violation. The sign-off command counts 276 rerouted nets, because the router also rerouted 20 neighbours. At the end the stage checks that every ``out_*`` port is still driven by its register through one inverter and the port buffer, since the east budget of 300 ps assumes it.

.. list-table:: ECO 1 on the routed layout of release 1.0 (run 14, timing from the open timer's SPEF)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup WNS at SS
     - +6.4 ps
     - +6.3 ps
   * - Hold WNS at SS, FF
     - +17.1 ps, +6.4 ps
     - +17.1 ps, +6.4 ps
   * - Setup and hold slack through the ECO cells
     -
     - +94.3 ps at SS, +28.3 ps at FF
   * - Cells added, removed, resized, moved
     -
     - 64, 0, 0, 0
   * - Nets rerouted
     -
     - 276
   * - Cell area and utilisation
     - 16,773 um2, 67.8%
     - 16,780 um2, 67.8%
   * - Router violations
     - 0
     - 0

.. image:: images/layout_eco1.png
   :width: 100%

The picture shows the layout of release 1.1 with the SRAMs in blue, the M7 supply straps in red (VDD) and green (VSS), the density of the standard cells in grey and the 64 ECO cells ringed in magenta, drawn by ``scripts/draw_layout.py`` with the ECO's GDS.

The path through the ECO cells that has least setup slack runs from ``u_outbuf.result[77]`` through sample 6's cells and two hold buffers to ``u_outbuf.out_data[72]``, so the block's worst path is still the lane multiplier's of release 1.0.
