Hand-off views
==============

hibiscus_prc is delivered to the modulator chip as one hard macro. ``make handoff`` writes the views of the routed layout into ``build/handoff``, with this page as the folder's ``README.rst``. The views of an earlier release are built by the same target at that release's commit (README, Releases). Every file describes the same layout, and the outline, pins and obstructions are those of ``hibiscus_prc.lef``. The Integration notes tell you how to place, clock, power and test the copies in the column.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``hibiscus_prc.gds``
     - layout, with the standard cells as instances and the SRAMs as empty cells of the kit's names
   * - ``hibiscus_prc.lef``
     - abstract with the signal pins, the VDD and VSS pins on M7, and obstructions on M1 to M7
   * - ``hibiscus_prc_ss.lib``, ``hibiscus_prc_tt.lib``, ``hibiscus_prc_ff.lib``
     - timing views, each written in a session of its own corner
   * - ``hibiscus_prc.v``
     - routed netlist
   * - ``hibiscus_prc_ss.spef``, ``hibiscus_prc_tt.spef``, ``hibiscus_prc_ff.spef``
     - parasitics of the routed netlist for each corner
   * - ``hibiscus_prc.func_625.sdc``, ``hibiscus_prc.func_680.sdc``
     - the block's constraints in functional mode, for the 1.6 GHz grade (625 ps) and the 1.47 GHz grade (680 ps)
   * - ``hibiscus_prc.shift.sdc``
     - the block's constraints in scan shift mode, for both grades
   * - ``hibiscus_prc.pins.csv``
     - edge, order, layer and offset of every signal pin
   * - ``hibiscus_prc.stil``
     - test protocol in STIL (IEEE 1450): the signals and groups, the shift and capture timing, the load, unload and capture procedures, and the 8 scan chains with their cells in order from ``scan_in`` (Integration notes, Test)

Timing the block
----------------

One layout serves both speed grades, so the Liberty views, the netlist and the parasitics are the same for both, and only the functional constraints differ, in their clock period. At the chip you time the copies through the Liberty views. To time one copy on its own, read the cell libraries of one corner, the netlist, the SPEF file of that corner and the SDC file of the grade and mode. The constraints hold only resolved values and source nothing, so they need no file of the block's flow. They keep the clock, its uncertainty, the propagated clock tree, the case analysis of ``scan_en``, the port budgets, the port driver and load, and the derates of the sign-off.

The port budgets count from the clock arrival at one register of the netlist, named in the header of each SDC file. That register lies within 0.1 ps of the mean register arrival at SS, TT and FF, and the header gives both figures for every corner. The port driver names the cell ``BUFx4_ASAP7_75t_R`` and no library, so it takes the cell from the corner that you load. You must therefore read the kit's RVT buffer library of that corner too.

The kit's extraction rules for ASAP7 hold a single model, so no separate maximum and minimum RC corners exist. The three SPEF files carry the same extraction, made as the sign-off made it, with the via resistance of the kit's RC settings. SS, TT and FF differ only in the cell libraries.

Abstract and pins
-----------------

The obstructions cover the whole block on every layer from M1 to M7, including the pin shapes, as OpenROAD's abstract writer draws them. Every signal pin touches the block's edge, so your router reaches it along its layer from outside the block. The kit's SRAM abstracts are drawn the same way, and the block's own router reaches their pins like that. M8 and M9 are free for your power grid.

``hibiscus_prc.pins.csv`` gives each pin's offset from the block's lower left corner, along the edge that the pin lies on, to the centre of the pin. The south pins have the offsets, layers and widths of the north pins of the same name, so the copies abut without wires.

Checks
------

``make handoff`` stops when one of these checks fails.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Passes when
   * - Abstract
     - the LEF has the die's size and origin, every pin of the DEF with the same layer and shape, the north and south pins at identical x, VDD and VSS on M7 only, and no opening in the obstructions of M1 to M7 farther than one routing pitch from a pin of that layer
   * - Pin order
     - the pin file matches the final DEF row by row, and so does the committed ``doc/pin_order.csv``
   * - Constraints
     - each SDC file names no local path, sources no file, uses no variable and runs only constraint commands, the case analysis has its reason above it, and the written constraints give every port the slack of the project's constraints at SS, TT and FF within 0.01 ps
   * - Parasitics
     - the kit's extraction rules hold exactly one model
   * - Test protocol
     - every chain traced in the routed netlist from ``scan_out[k]`` back to ``scan_in[k]`` through flops' SI pins and buffers, hold delay cells and inverters only, no flop on two chains, every scan flop on a chain, each chain as long as the stitching stage's list, and each chain's inversion from ``scan_in`` to ``scan_out`` odd exactly when its length is odd

Release 1.2 against release 1.1
-------------------------------

Release 1.2 is built again from the RTL, so every cell, net and clock arrival inside the block is new, while the outline, pins and obstructions stay. ``make handoff-compare`` compares this folder with release 1.1's hand-off, which the same target builds once from release 1.1's commit into ``build/handoff-1.1``. The abstract (without its first line, which names the writer) and the pin file must be equal line by line, and each Liberty view must have the same pins, or the target fails.

The Liberty views are expected to differ, and the target lists how. For each corner it gives the pins whose timing tables differ, the largest change of delay, of output transition, of setup and of hold anywhere in the tables, the range of each change at a 20 ps input transition and the constraints' output load of 10 fF, and the pins whose capacitance changed. The two releases' tables have different slew and load indices, so each new table is interpolated at the points of the old one. ``build/checks/handoff_compare`` then holds the changes of every pin at each corner. The Releases page (Release 1.2) gives the figures, and the Integration notes say what they mean for the chip.

Release 1.3 against release 1.2
-------------------------------

Release 1.3 is a new layout of the same function, closed at 625 ps, with the outline, pins and obstructions of release 1.2. ``make handoff-compare`` now compares this folder with release 1.2's hand-off, which the target builds once from release 1.2's commit into ``build/handoff-1.2``, by the same rules as above. The abstract and the pin file are equal, and 523 of the 524 Liberty pins differ at every corner (run 26). At SS, at 20 ps and 10 fF, the clock-to-output delay changes by -146.2 to +66.3 ps, the setup requirement by -53.9 to +41.5 ps and the hold requirement by -31.5 to +43.6 ps. Release 1.2's folder holds one functional SDC, ``hibiscus_prc.func.sdc``, at 680 ps, where this folder holds one for each grade. The Integration notes (Release 1.3) say what the changes mean for the chip.

Release 1.4 against release 1.3
-------------------------------

Release 1.4 is a new layout of release 1.3's RTL with the spare array, and keeps the outline, pins and obstructions. ``make handoff-compare`` now compares this folder with release 1.3's hand-off, which the target builds once from release 1.3's commit into ``build/handoff-1.3``, by the same rules as above. The abstract and the pin file are equal, and 523 of the 524 Liberty pins differ at every corner (run 30). At SS, at 20 ps and 10 fF, the clock-to-output delay changes by -62.2 to +85.6 ps, the setup requirement by -55.2 to +5.2 ps and the hold requirement by 0 to +48.4 ps. The ``clk`` pin's capacitance rises from 2.64 to 2.67 fF at SS, since the 108 spare flops hang on the tree. The netlist holds the 1,296 spare cells, with their outputs open and their inputs tied low, and the spare flops in the scan chains. The Integration notes (Release 1.4) say what the changes mean for the chip.

Release 1.5 against release 1.4
-------------------------------

ECO 2's rules, patches and configurations named in this section stand at release 1.5's commit 9408083. Release 1.5 is ECO 2, a metal-only change of release 1.4's routed layout (Physical design notes, Release 1.5). ``make eco2-handoff`` writes its hand-off into ``build/handoff-eco2`` by the rules above, and ``make eco2-handoff-compare`` compares it with release 1.4's in ``build/handoff``. The abstract and the pin file are equal. Of the 524 Liberty pins only ``clk`` differs, at every corner: its setup check at SS, which the view takes from the block's worst internal path, moved by 3.95 ps, as the block's setup slack at 625 ps went from +6.7 to +2.9 ps (run 32). No port's delay, transition, setup, hold or capacitance changed. The netlist holds the 44 spare cells in use on their new nets, with the 8 flops still in their scan chains.

``make eco2-gds-compare`` (``scripts/compare_gds.py``) compares the GDS of release 1.5 with release 1.4's layer by layer, flattened, by the XOR of each layer and its shape count, and fails where a layer other than a metal or via layer changed (run 32):

========== =========================== ===================
Layers     Change                      Mask
========== =========================== ===================
M2 to M7   2.0 to 8.3 um2 of XOR each  made again
V1 to V6   0.03 to 0.12 um2 each       made again
M1         32 shapes over existing M1  unchanged, XOR 0
V0         none                        unchanged
V7 to M9   no shapes in either release
base       none (wells, fins, gate,    unchanged
           gate cut, active, selects,
           LIG, LISD, thresholds)
========== =========================== ===================

A copy of release 1.4 becomes release 1.5 with the 12 masks of M2 to M7 and V1 to V6 made again. The M1 shapes that the router added lie on existing M1 of the cells' pins, so the M1 mask, the union of its shapes, is the same.

Release 1.6 against release 1.5
-------------------------------

Release 1.6 is a new layout of release 1.5's function with the hold band in the RTL, the port windows and the copy drivers (Physical design notes, Port windows), and keeps the outline, pins and obstructions. ``make handoff-compare`` compares this folder with release 1.5's hand-off, which the target builds once from release 1.5's commit with ``make eco2-handoff`` into ``build/handoff-1.5``. ``make handoff`` at that commit would give release 1.4's. The abstract and the pin file are equal, and 523 of the 524 Liberty pins differ at every corner (run 38).

.. list-table:: Liberty changes at 20 ps and 10 fF
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Clock to output
     - Setup requirement
     - Hold requirement
   * - SS
     - -78.1 to +16.5 ps
     - -9.6 to +55.0 ps
     - -47.2 to +8.1 ps
   * - TT
     - -51.9 to +10.5 ps
     - -6.4 to +29.0 ps
     - -28.4 to +7.7 ps
   * - FF
     - -37.7 to +8.2 ps
     - -5.5 to +19.5 ps
     - -18.1 to +5.5 ps

The east outputs are up to 78 ps faster at SS (``out_data[149]`` and ``out_data[170]``), since each register now lies beside its pin and its inverter drives the port buffer alone. The west inputs need up to 55 ps more setup and up to 47 ps less hold at SS, the most at ``in_valid`` (+55.0 ps, -47.2 ps), ``in_data[55]``, ``in_data[59]`` and ``in_cfg``, whose registers now lie beside their pins (``in_valid``'s lay 15.7 um away in release 1.5). A setup requirement that rises by as much as the hold requirement falls points to an earlier capture clock at those registers, which lie near the clock's entry on the west edge. Every port still meets its budget in sign-off at both grades. Pin capacitances change by up to 2.5 fF, and the view's area from 16,482.5 to 16,508.8 um2.

Release 1.6.1 against release 1.6
---------------------------------

Release 1.6.1 ships release 1.6's layout unchanged and adds the test protocol ``hibiscus_prc.stil``. At release 1.6.1's commit, ``make handoff-compare`` compared this folder with release 1.6's hand-off, built with ``make handoff`` at release 1.6's commit (1896a23). Every file but the test protocol and this page must be equal: the abstract without its first line, which names the writer, the SPEF files without their ``*DATE`` line, the GDS with the dates in its library and cell headers set aside, and every other file byte for byte. The comparison passed in the release run (run 46), so the views of release 1.6 stay valid for the chip.

Release 1.7 against release 1.6.1
---------------------------------

Release 1.7 is a new layout of release 1.6.1's function with the mended telemetry send path (Specification, RTL freeze), and keeps the outline, pins and obstructions. ``make handoff-compare`` compares this folder with release 1.6.1's hand-off, which the target builds once with ``make handoff`` at release 1.6.1's commit (1d8d356) into ``build/handoff-1.6.1``. The abstract without its writer's line and the pin file are equal. 523 of the 524 Liberty pins differ in timing at every corner, and every pin's capacitance changes (run 49).

.. list-table:: Liberty changes at 20 ps and 10 fF
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Clock to output
     - Setup requirement
     - Hold requirement
   * - SS
     - -43.4 to +43.1 ps
     - -31.7 to +19.7 ps
     - -17.2 to +27.7 ps
   * - TT
     - -26.8 to +28.8 ps
     - -20.4 to +13.2 ps
     - -9.7 to +16.7 ps
   * - FF
     - -17.6 to +20.8 ps
     - -16.4 to +9.6 ps
     - -8.2 to +12.4 ps

The mean register clock arrival at SS is 262.0 ps, against 261.0 ps, so the changes follow where the new clock tree and placement put each port's register. The largest are at ``in_data[109]`` (-31.7 ps setup, +27.7 ps hold at SS) and ``south_tmg[0]`` (+43.1 ps clock to output at SS). Every port still meets its budget in sign-off at both grades. The view's area goes from 16,508.8 to 16,609.2 um2. The test protocol is written from the new netlist, and its chains are stitched again.
