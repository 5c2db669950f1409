Integration notes
=================

hibiscus_prc is delivered as one hard macro of 228.96 x 114.48 um for a column of eight copies on the modulator chip. Each copy takes beam symbols on its west edge and drives feed samples on its east edge, and the copies pass the superframe timing bus and the telemetry chain from north to south by abutment. A copy accepts one vector every 24 cycles and returns each result exactly 88 cycles after its beat. This page gives what you need to place, connect, clock, power and test the copies. The figures come from the routed layout of release 1.4, made and signed off for both speed grades with every own check by the release run (run 30), unless a section names a later or an earlier release.

Release 1.7
-----------

Release 1.7 is a new layout of release 1.6.1's function with the telemetry send path mended (Specification, RTL freeze), signed off at both grades on one layout (runs 49 and 50). For the chip:

* The outline, the abstract, the pins, the pin order, the supply pins, the port budgets and every rule at the pins but the telemetry send rules are those of release 1.6.1 (Hand-off views, Release 1.7 against release 1.6.1). The base layers are new, so a copy needs a full mask set.
* A column of eight copies sends every telemetry record when every frame lasts at least 192 cycles and the chain carries nothing else, whatever the offsets between the copies' closes (Interface, Telemetry). With releases up to 1.6.1, the bottom copy of such a column loses words when the frames last exactly 192 cycles (Verification, Column runs).
* Time the chip again with the views of release 1.7. At SS the port timing changes by up to 43 ps either way, the most at ``south_tmg[0]`` (+43.1 ps clock to output) and ``in_data[109]`` (+27.7 ps hold requirement). At 625 ps the worst east output keeps 109.3 ps of its 300 ps budget (``out_valid``).
* The scan chains are stitched again, 8 chains of 1,464 to 1,472 flops. Regenerate your scan patterns from release 1.7's test protocol.
* Workload power at TT is 107.1 mW at 625 ps and 102.4 mW at 680 ps.

Release 1.6.1
-------------

Release 1.6.1 ships release 1.6's layout, netlist and views unchanged (Hand-off views, Release 1.6.1 against release 1.6). It adds the test protocol ``hibiscus_prc.stil`` to the hand-off, in place of the stitching stage's report that this page pointed to before. Read the scan chains and the test procedures from it (Test, below). Nothing else changes for the chip, and no pattern needs to be made again.

Release 1.6
-----------

Release 1.6 is a new layout with release 1.5's function, the hold band now in the RTL (Specification, RTL freeze), signed off at both grades on one layout (run 38). For the chip:

* The outline, the abstract, the pins, the pin order, the supply pins, the port budgets and every rule at the pins are those of release 1.5 (Hand-off views, Release 1.6 against release 1.5). The base layers are new, so a copy needs a full mask set.
* Time the chip again with the views of release 1.6. The east outputs leave up to 78 ps earlier at SS, and the west inputs need up to 55 ps more setup and up to 47 ps less hold at SS, the most at ``in_valid``. At 625 ps the worst east output keeps 98.6 ps of its 300 ps budget (``out_data[191]``), against 60.6 ps in release 1.5.
* The scan chains are stitched again, 8 chains of 1,448 to 1,463 flops. Regenerate your scan patterns from the release 1.6 netlist.
* Workload power at TT is 106.7 mW at 625 ps and 101.9 mW at 680 ps, as in release 1.5.
* The hold band works as in release 1.5, so the advice on ``clip_budget`` below still holds.

Release 1.5
-----------

Release 1.5 changes the backoff update of release 1.4 by a metal-only change (Physical design notes, Release 1.5). A beam whose home feed clipped from 1 to ``clip_budget`` times in a frame keeps its backoff gain, where release 1.4 stepped it up (Interface, Statistics and backoff). For the chip:

* Software sees the hold band only with ``clip_budget`` above 0. At its reset value of 0xFFFF every count from 1 up is in the band, since a count saturates at 0xFFFF, so a gain never falls and rises only in frames without a clip. Write the budget that your clip rate allows. With ``clip_budget`` = 0 the block behaves as release 1.4.
* The base layers, the outline, the abstract, the pins, the pin order and the supply pins are those of release 1.4, and the change is in the metal and via layers alone (Hand-off views, Release 1.5 against release 1.4). Only those masks need to be made again for a copy of release 1.4.
* The ports, the schedule, the latency and every other rule are unchanged. The 8 spare flops that the change takes stay in their scan chains, so the chains and their lengths are those of release 1.4, but the flops now capture the flags in functional mode: regenerate your scan patterns from the release 1.5 netlist.
* Time the chip with the views of release 1.5. The change reroutes 91 nets of the statistics unit, none at a port.

Release 1.4
-----------

Release 1.4 is a new layout of release 1.3's RTL that carries 108 clusters of spare cells, so that a later fix to a taped-out copy can be made in the metal and via layers alone (Physical design notes, Spare cells and Metal-only changes). Both speed grades and every limit stay as in release 1.3. For the chip it changes the timing views, the scan chains and the workload power a little:

* The outline, the abstract, the pins, the pin order and the supply pins equal those of release 1.3, and ``make handoff-compare`` shows the abstract and the pin order equal line for line. A floorplan and a power grid made for release 1.3 take release 1.4 unchanged.
* The ports, the function, the schedule and the latency are those of release 1.3. The 108 spare flops sit in the scan chains, which now hold 1,453 to 1,462 flops, so regenerate your scan patterns from the release 1.4 netlist. In functional mode a spare flop holds 0 and reaches only the next flop's scan input.
* The ``clk`` pin's load rises from 2.64 to 2.67 fF at SS and from 3.10 to 3.13 fF at FF, since the spare flops hang on the tree.
* The workload power at TT is 106.8 mW at 625 ps, of which about 0.5 mW is the spare flops' share of the clock.

Time the chip again with the views of release 1.4, because every cell and net of the layout is new. ``make handoff-compare`` sizes each table's change against release 1.3 at a 20 ps input transition and the constraints' output load of 10 fF:

.. list-table:: Liberty of release 1.4 against release 1.3, at 20 ps and 10 fF
   :header-rows: 1
   :widths: 28 24 24 24

   * - Change
     - SS
     - TT
     - FF
   * - Clock-to-output delay
     - -62.2 to +85.6 ps
     - -40.5 to +57.0 ps
     - -30.6 to +42.1 ps
   * - Input setup requirement
     - -55.2 to +5.2 ps
     - -39.8 to +6.0 ps
     - -26.8 to +6.0 ps
   * - Input hold requirement
     - 0.0 to +48.4 ps
     - 0.0 to +32.4 ps
     - 0.0 to +24.8 ps

At 625 ps every output meets its 300 ps budget at SS, with 60.5 ps to spare on the worst, ``out_data[170]``. The abutted pair meets setup and hold through the views and flat at both periods (Port budgets).

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's function, closed at 625 ps and signed off for two speed grades: 1.6 GHz (625 ps) and 1.47 GHz (680 ps). One set of views serves both. For the chip it changes the clock period you may use, the timing views and the workload power:

* The outline, the abstract, the pins, the pin order and the supply pins equal those of release 1.2, and ``make handoff-compare`` shows the abstract and the pin order equal line for line. A floorplan and a power grid made for release 1.2 take release 1.3 unchanged.
* The ports, the function, the schedule, the latency of 88 cycles, the reset and the number of scan chains are those of release 1.2. Each chain now starts at a register beside its ``scan_in`` pin and ends at one beside its ``scan_out`` pin, and the chains hold 1,440 to 1,448 flops, so regenerate your scan patterns from the release 1.3 netlist.
* The port budgets stay in picoseconds at both grades (Port budgets), because the wires between the modulator and the copies do not get faster with the clock. Every port register lies in a band of 2.16 um along its own edge, so the clock-to-output and the hold needed at the pins no longer depend on where placement puts the rest of the logic.
* The ``clk`` pin's load falls from 4.02 to 2.64 fF at SS and from 4.48 to 3.10 fF at FF. The clock tree figures are in the Clock section.
* The workload power at TT is 106.3 mW at 625 ps and 101.6 mW at 680 ps (Power).

Use the functional SDC of your grade from the hand-off, ``hibiscus_prc.func_625.sdc`` or ``hibiscus_prc.func_680.sdc``, with the scan shift SDC ``hibiscus_prc.shift.sdc`` for both. The Liberty views hold no period, so the same views serve both grades. Time the chip again with the views of release 1.3, because every cell and net of the layout is new. ``make handoff-compare`` sizes each table's change against release 1.2 at a 20 ps input transition and the constraints' output load of 10 fF:

.. list-table:: Liberty of release 1.3 against release 1.2, at 20 ps and 10 fF
   :header-rows: 1
   :widths: 28 24 24 24

   * - Change
     - SS
     - TT
     - FF
   * - Clock-to-output delay
     - -146.2 to +66.3 ps
     - -102.9 to +42.9 ps
     - -77.4 to +32.1 ps
   * - Input setup requirement
     - -53.9 to +41.5 ps
     - -31.8 to +25.5 ps
     - -25.0 to +17.4 ps
   * - Input hold requirement
     - -31.5 to +43.6 ps
     - -19.0 to +26.9 ps
     - -13.8 to +18.3 ps

The largest falls in clock-to-output are on outputs whose registers now sit in the east band. At 625 ps every output meets its 300 ps budget at SS, with 41.5 ps to spare on the worst, ``out_data[21]``, whose register lies in the band south of its pin (Physical design notes, Release 1.3). The abutted pair meets setup and hold through the views and flat at both periods (Port budgets).

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function, built again from the RTL for less power and fewer cells. For the chip it changes the timing views, the load of the clock pin and the workload power:

* The outline, the abstract, the pins, the pin order and the supply pins equal those of release 1.1, and ``make handoff-compare`` shows the abstract and the pin order equal line for line. A floorplan and a power grid made for release 1.1 take release 1.2 unchanged.
* The ports, the function, the schedule, the latency of 88 cycles, the reset and the number and length of the scan chains are those of release 1.1. The order of the flops in each chain follows the new placement, so regenerate your scan patterns from the release 1.2 netlist.
* The clock tree is built anew, and the ``clk`` pin's load rises from 2.49 to 4.02 fF at SS and from 2.94 to 4.48 fF at FF. The insertion delay, the skew and the mean register arrival that the port budgets count from are in the Clock section.
* The workload power falls from 105.8 to 102.7 mW at TT (Power). Budget the chip with the new figure.

The timing views change, because every cell and net of the layout is new, so time the chip again with the views of release 1.2. ``make handoff-compare`` sizes each table's change at a 20 ps input transition and the constraints' output load of 10 fF:

.. list-table:: Liberty of release 1.2 against release 1.1, at 20 ps and 10 fF
   :header-rows: 1
   :widths: 28 24 24 24

   * - Change
     - SS
     - TT
     - FF
   * - Clock-to-output delay
     - -53.8 to +141.6 ps
     - -35.8 to +91.9 ps
     - -25.3 to +62.0 ps
   * - Output transition
     - -9.0 to +27.1 ps
     - -10.4 to +21.5 ps
     - -11.4 to +18.8 ps
   * - Input setup requirement
     - -69.6 to +25.8 ps
     - -51.4 to +13.4 ps
     - -41.3 to +7.7 ps
   * - Input hold requirement
     - -20.2 to +64.8 ps
     - -11.6 to +47.2 ps
     - -5.2 to +38.1 ps

The largest rises in clock-to-output are on ``out_valid`` and some ``out_data`` bits, whose output registers now lie farther from their pins and whose port buffers moved to LVT where the 300 ps budget left slack. Every output still meets its budget at SS, and ``out_valid`` keeps 23.9 ps of it. The largest rise in hold requirement is on ``north_tlm``, whose inputs no longer carry the hold buffers that release 1.1's repair padded them with. The abutted pair absorbs it (Port budgets), because the neighbour's ``south_tlm`` leaves its register well over 300 ps after the clock.

Release 1.1
-----------

Release 1.1 is ECO 1 on the routed layout of release 1.0. It limits every output sample to -2047 to +2047, so ``out_data`` never carries 0x800 and the modulator can negate or conjugate any sample without overflow. For the chip, the rest stays as in release 1.0:

* The outline, the abstract, the pins, the pin order and the supply pins are equal, so a floorplan and a power grid made for release 1.0 take release 1.1 unchanged.
* The ports, the schedule, the latency of 88 cycles, the reset and the scan chains are those of release 1.0.
* The clock tree is unchanged, and the ECO moved no cell. Its 64 cells sit inside the block, between the rounding register and the output registers and SRAMs.

Only the timing views change, by small amounts. The router rerouted 276 nets of the block, and the parasitics of nets near them changed too. In the Liberty views 319 of the 524 pins differ, by at most 5.3 ps at SS, 4.1 ps at TT and 3.2 ps at FF, and ``make handoff`` traces each of these pins to a net with new parasitics. Time the chip again with the views of release 1.1. The largest changes are on ``north_tlm``, ``out_data[161]``, ``out_data[159]`` and ``out_valid``, whose worst paths run through nets beside the rerouted ones.

Hand-off views
--------------

``make handoff`` builds the views of the routed layout into ``build/handoff``. Release 1.2's views are those of the release run at commit d1823a9, release 1.1's were built from the ECO's routed layout at its commit f172dc4, and release 1.0's at 9fbdb53 (README, Releases). The folder's ``README.rst`` (the Hand-off views page) lists the files: the GDS, the abstract LEF, Liberty views at SS, TT and FF, the routed netlist, SPEF for each corner, stand-alone constraints for the functional and scan shift modes, and the pin order. Each is checked against the final layout before the folder is written.

The timing views hold their arcs without the 5% derates of the block's constraints, so your top must apply the same derates. Paths through the SRAMs rest on the kit's typical view, derated by 10%, and are estimates.

Placement in the column
-----------------------

Place every copy in R0, stacked north to south at a pitch of 114.48 um, so that the die edges abut. Each ``south_*`` pin has exactly the x offset, layer and width of its ``north_*`` pin, so the south pins of one copy meet the north pins of the copy below without a wire. The bus pins lie between x = 204.0 and 215.6 um and alternate between M5 and M7. Tie the north inputs of the top copy to 0 and take the south outputs of the bottom copy to the telemetry collector.

The west and east pins lie in the middle 70% of their edges (y = 17.2 to 97.3 um) on M4 and M6, in bit order. ``doc/pin_order.csv`` gives every pin's edge, order, layer and offset, and ``make handoff`` checks it against the layout. ``clk`` is at y = 57.04 um on the west edge.

Clock
-----

Drive one clock to the ``clk`` pin of every copy, of 625 ps for the 1.6 GHz grade or 680 ps for the 1.47 GHz grade, and balance the chip's tree to those pins so that every copy sees the same latency. The pin's load is 2.67 fF at SS and 3.13 fF at FF.

.. list-table:: Clock tree from the ``clk`` pin over every register and SRAM clock pin (run 30)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Limit
   * - Insertion delay, latest sink
     - 273.1 ps
     - 166.4 ps
     - 380 ps
   * - Mean register arrival
     - 260.3 ps
     - 157.9 ps
     -
   * - Skew
     - 25.7 ps
     - 15.8 ps
     - 60 ps

Port budgets
------------

The port budgets count from the mean clock arrival at the block's registers (260.3 ps at SS, 157.9 ps at FF), so a budget of 270 ps leaves the chip 270 ps after that arrival to bring an input to the pin. The stand-alone SDC of the hand-off names the register whose arrival stands for the mean.

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - Ports
     - Input delay
     - Output delay
     - Minimum delay
   * - ``in_*``, ``rst_n``, ``scan_in*``
     - 270 ps
     -
     - 0
   * - ``out_*``, ``scan_out*``
     -
     - 300 ps
     - 0
   * - ``north_*``, ``south_*``
     - 240 ps
     - 240 ps
     - 0
   * - every port in scan shift
     - 3 ns
     - 3 ns
     - 0

The budgets are the same at both grades. Two abutted copies were timed through the views and flat through both netlists with their parasitics, at both periods (run 38, release 1.6). The abutted paths have 300.7 ps of setup slack at SS at 625 ps (355.7 ps at 680 ps) and 56.5 ps of hold slack at FF, and the two methods agree within 1.0 ps.

The flat timing of the pair also reads every other path of both copies, with the block's constraints on each copy and on the pair's outer ports, and with each copy's ``clk`` pin driven on its own. Its worst paths are those of the block alone. On release 1.6's layout at 625 ps the worst setup path lies inside each copy, into ``u_pru.lower_i[24]``, with 7.1 ps at SS, and the worst hold path lies inside each copy too, into an output buffer SRAM's write data, with 5.4 ps at FF. Sign-off gives +7.0 and +5.4 ps. Releases 1.4 and 1.5 printed -6.0 ps for the whole pair at 625 ps. On both layouts at SS the timer's model of inputs that switch together gave the full adder ``u_pru._25136_`` of the upper copy 13.8 ps more delay from A to CON than the same adder of the lower copy, though both copies have the same arrival windows, slews and parasitics at its inputs. The gates that the model picks follow the copy's instance name, not its place in the column, so the pair times each gate's inputs one by one, and release 1.4's layout then read +6.7 ps. No path through the abutted pins has less than 300 ps of setup slack at SS or 56 ps of hold slack at FF, so the column needs no timing between copies beyond the block's sign-off and the pair check. Your top must meet the port budgets at the west and east pins of every copy and balance the clock to every ``clk`` pin. A copy whose clock arrives later than that of the copy above it loses abutted hold slack ps for ps, and one whose clock arrives earlier loses setup slack.

Reset
-----

``rst_n`` is synchronous and active low, and every copy may be reset on its own. Hold it low for at least 2 cycles. It acts three cycles after the pin. With ``rst_n`` low in cycles *r* to *e* - 1, beats in cycles *r* to *e* + 2 are ignored and the first beat that can be accepted is in cycle *e* + 3. A vector in that first cycle is dropped and counted as event 1, because no coefficient set is active until a start-of-frame selects a committed one, while a configuration word in that cycle is taken. A copy in reset still forwards both north-south buses unchanged, two cycles late. Write each copy's index into its ``telemetry`` register (Interface, Registers) after reset, so that its telemetry words can be told apart.

Power
-----

The supply pins are the M7 straps of VDD and VSS, 0.544 um wide, every 5.4 um across the whole height of the core. M8 and M9 are free for the chip's grid. The block's static IR drop of 0.92% on VDD and 1.12% on VSS at the 1.6 GHz grade's workload (run 30) holds only if your grid feeds it at least as the sign-off assumed:

.. list-table:: Chip grid that the block requires
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - Layer and direction
     - horizontal M8 straps, each joined to every M7 pin of its rail that it crosses
   * - Pitch
     - 19.08 um for each rail, six straps of each rail in the block's height
   * - VDD straps
     - 4.77, 23.85, 42.93, 62.01, 81.09 and 100.17 um above each copy's lower edge
   * - VSS straps
     - 14.31, 33.39, 52.47, 71.55, 90.63 and 109.71 um above each copy's lower edge
   * - Supply at the straps
     - ideal; the drop of your M8 and M9 grid and bumps adds to the block's

The pitch is the column pitch of 114.48 um divided by six, so the straps fall at the same offsets in every copy of the column. Six is the smallest number of straps a copy for which the pitch is not sparser than the 21.6 um that the first plan of the chip's grid assumed. A sparser grid or another phase gives a larger drop than the sign-off figure. The 2% limit is the block's share, so your grid's own drop must be budgeted on top.

At the workload of the testbench the block draws 106.8 mW at TT at 625 ps and 102.1 mW at 680 ps (run 30). At 625 ps, 65.8 mW is the SRAMs' (their Liberty power plus 3 mW each, as the Specification assumes), 7.1 mW the clock tree and its gates and 2.1 mW leakage. Release 1.3 drew 106.3 mW at 625 ps and 101.6 mW at 680 ps, release 1.2 102.7 mW at 680 ps, and releases 1.0 and 1.1 105.8 mW.

Test
----

Every flop is a scan flop, in 8 chains of 1,464 to 1,472 flops with the 108 spare flops among them, from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on the east. Hold ``scan_en`` at 0 in functional mode and at 1 for scan shift, which runs ``clk`` at 10 ns. The clock gates take their test enable from ``scan_en``, so they pass the clock while it is 1 and shift needs no other pin. Hold ``rst_n`` at 1 throughout the test.

The hand-off's test protocol ``hibiscus_prc.stil`` (STIL, IEEE 1450) gives the signals and groups, the shift and capture waveforms, the ``load_unload``, ``capture_625`` and ``capture_680`` procedures, and each chain's scan-in and scan-out port, length, end-to-end inversion and cells in order from ``scan_in``. The chains are traced in the routed netlist from each ``scan_out`` pin back to its ``scan_in`` pin, so the file follows the netlist that you receive. Read your ATPG tool's chains and procedures from it.

A cell's state in the file is the bit that the flop captured from SI or D. The kit's scan flop has only an inverting output QN and stores the complement, so the state is the complement of QN, and the file's header says so. A ``!`` before a cell marks an inversion between the element before it and that cell. In release 1.7 the path from ``scan_in`` to the first flop, every link between two flops and the path from the last flop to ``scan_out`` pass an even number of inverters (186 inverters, 215 buffers and 75 hold cells on the shift paths in all, as ``make stil`` counted them in run 49), and each flop drives the next one's SI from its QN, so the file marks every cell after a chain's first with ``!``. A cell's state after a load is therefore the bit applied at ``scan_in``, inverted when an odd number of flops lie before it in its chain. In chain 0, a 1 applied at ``scan_in[0]`` is held as 1 if it ends in the first cell ``u_input.cap_data[0]$_DFF_P_``, as 0 in the second, ``! "u_stats.backoff[4][7]$_SDFFE_PP0P_"`` in the file, and as 1 in the third, ``! "u_stats.backoff[5][7]$_SDFFE_PP0P_"``. Counting the last flop's QN too, a bit shifted in comes out inverted when the chain length is odd (chains 0, 2 and 5, of 1,471 flops each, ``ScanInversion 1``) and true when it is even (the other five chains, ``ScanInversion 0``). The scan test compares each cell's state after a load with the bit applied, inverted by the marks before it.

Test at speed is launch-on-capture. Both modes' constraints hold ``scan_en`` constant and leave its tree untimed at speed, so ``scan_en`` must fall and settle within one shift-rate cycle, which the capture procedures give it before the first fast pulse. The launch and capture pulses then run at the grade's period with ``scan_en`` at 0, and the functional constraints of that grade (``hibiscus_prc.func_625.sdc`` or ``hibiscus_prc.func_680.sdc``) time them. The shift constraints (``hibiscus_prc.shift.sdc``) time the shift.

No ATPG tool was run on the block, so neither patterns nor a fault coverage figure come with it. ``make scan-test`` simulates the routed netlist with the file's chains and procedures: it loads patterns that give every cell of a chain a different code, compares every cell's state with the file, applies one capture and compares the unloaded bits with each cell's D and clock enable before the edge.
