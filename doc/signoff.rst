Own sign-off checks
===================

hibiscus_prc is signed off by the sign-off command with two configurations on one layout, ``signoff/hibiscus_prc_fast.toml`` for the 1.6 GHz grade (625 ps) and ``signoff/hibiscus_prc.toml`` for the 1.47 GHz grade (680 ps), and by a few checks of the project's own for what that command does not measure: the clock tree against the targets of the Specification, the spare array, the placement against its committed digest, the share of SLVT cells, reset from unknown and from random register contents, the scan chains, the feed points of the IR drop, the block's timing views and hand-off files, and the timing of two abutted copies. Each own check is a make target, prints its progress, and ends with a line that says PASS or FAIL and gives the figure. A check that can't read its input, finds no sinks or ports, or leaves a path untimed fails.

You run the layout checks on the routed layout, ``build/hibiscus_prc/final.odb`` and ``final.def``. To run them on an earlier stage, name its database, for example ``make check-clock CHECK_DB=build/hibiscus_prc/cts.odb``. Every check writes its logs and reports under ``build/checks``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 17 53 30

   * - Target
     - Checks
     - Limit
   * - ``check-clock``
     - insertion delay from the ``clk`` pin and skew over every register clock pin and every SRAM clock pin, at SS and at FF, each in its own session
     - 380 ps and 60 ps (Specification, Floorplan and clocking)
   * - ``check-vt``
     - SLVT cells among the standard cells of the final DEF, fill, tap and decap cells left out
     - 28%
   * - ``fourstate``
     - RTL from unknown registers through a 4-cycle reset: ``out_valid``, ``out_sof`` and bit 33 of ``south_tlm`` known in every cycle from *r* + 4, and ``out_data`` and ``out_sof`` 0 while ``out_valid`` is 0
     - no unknown or wrong cycle
   * - ``scan-shift``
     - scan shift on the final netlist at 10 ns: a walking one, alternating and mixed bits into every ``scan_in``, each due at ``scan_out`` after the length of its chain, inverted once for every flop
     - no wrong bit
   * - ``stil``, ``stil-faults``
     - the test protocol ``hibiscus_prc.stil`` written from the routed netlist, each chain traced from ``scan_out[k]`` back to ``scan_in[k]`` through SI pins, buffers, hold delay cells, inverters and clock inverters, then the same trace on nine faulty copies of the netlist and the stitching list (an SI tied low, on a NAND2 or undriven, a loop, a flop on two chains, a flop on none, a length off the list, an extra inverter and the wrong inversion rule)
     - every chain reaches its ``scan_in``, every scan flop on exactly one chain, lengths as stitched, inversion odd exactly for an odd length, and each fault fails with its own line
   * - ``scan-test``, ``scan-test-faults``
     - the routed netlist simulated from the test protocol with ``rst_n`` at 1: one load for each bit of a cell's position and one of the complement, every cell's state (the complement of QN) against the file, the capture procedure once after each load with every cell predicted from its D and its clock gates' enable before each edge, and the unload against that prediction; then four faulty copies of the file (two cells of one chain swapped that hold the same bit in the first load, a chain one cell short, every inversion flipped with the end-to-end inversion kept, ``scan_en`` at 1 in capture)
     - no wrong bit, and each fault fails
   * - ``views``, ``check-views``
     - Liberty views at SS, TT and FF and the abstract LEF, then every port's setup and hold slack through the view against the flat block at the same corner, at 625 ps and at 680 ps
     - 10 ps
   * - ``pair``
     - two abutted copies, ``south_tmg`` and ``south_tlm`` of the upper copy into ``north_tmg`` and ``north_tlm`` of the lower one, at SS and FF, through the views and flat, at 625 ps and at 680 ps
     - setup and hold slack at least 0
   * - ``reset-check``
     - the reset runs of the Verification page from a random start state, eight seeds each, at 4, 3 and 2 cycles, and at 1 cycle, which must fail
     - every run at 2 cycles or more passes, every 1-cycle run fails on its results
   * - ``feeds``
     - the feed points of the assumed chip grid written again from the routed DEF, against ``signoff/hibiscus_prc.power.toml``
     - equal
   * - ``handoff``
     - the stand-alone constraints of each grade and mode against the project's at every port and corner, the abstract LEF against the final DEF, and the pin order against the DEF (Hand-off views, Checks)
     - equal, within 0 ps
   * - ``pair-reset``
     - two simulated copies with the lower one in reset for 40 cycles: its south buses carry the upper copy's north words 4 cycles later, unchanged
     - no changed word
   * - ``column``, ``column-faults``
     - the telemetry chain of eight simulated copies with frames of 192 cycles, closing together and at mixed offsets, and of one copy on a bursty chain (Verification, Column runs), then the same runs on three faulty send paths of ``hib_stats``
     - every record of every copy arrives whole with no event 7, no empty slot leaves a copy that has words ready, and each fault fails for its cause
   * - ``hold-cells``
     - the cells that hold repair and the delay cell step added (``hold*`` and ``holddly*``), by the kind of pin that they delay: scan input, flop D, SRAM input or other
     - at most 2,400
   * - ``power-breakdown``
     - the workload power of a sign-off run at TT by cell class, unit and register group, from the same activity and power setup, with each clock gate's enable traced
     - total within 1% of sign-off's ``power_mw``
   * - ``handoff-compare``
     - the hand-off against release 1.6.1's, built by ``make handoff`` at its commit 1d8d356: the abstract without its writer's line and the pin file, and the change of every Liberty table by pin at SS, TT and FF (Hand-off views)
     - abstract and pins equal
   * - ``check-floorplan``, ``check-route``
     - among the floorplan and routing rules, every register that captures or launches a port, traced from the port through up to four cells in the DEF, inside the band of its edge and within the window limit of its pin along the edge (scan ports left out), and on a stitched layout each chain's first and last flop with it; the spare array's count by kind and master, places, tie-offs, open outputs, flops on the ``scan_en`` tree, on an ungated clock and in a chain, its largest distance to a site and its share of the cell area (Physical design notes, Spare cells)
     - every register inside its band, 8.64 um (west, east) and 10.8 um (north, south) along the edge, every spare as placed and tied, 15 um and 2%
   * - ``check-floorplan-faults``
     - the floorplan check on four faulty copies of the routed DEF: one spare moved by a site, one spare output joined to a live net, one spare input moved off its tie net, one port register moved along its edge past the window limit inside its band; with a list of spares in use, five more cases (Release 1.5)
     - the check passes the layout and fails each copy with the expected line
   * - ``digest``
     - the placement digest of the final DEF, every instance's name, master, status, place and orientation with fill and taps, against ``runs/hibiscus_prc.placement.digest``, committed with the release
     - equal
   * - ``headroom``
     - each unit's share of setup endpoints at SS with at least 50 and 25 ps to spare, at 625 and 680 ps, with the endpoints that have no setup check counted apart
     - none; the figures go to the Physical design notes
   * - ``stats-proof``, ``stats-proof-fault``
     - the hold band of ``hib_stats`` against the selected clip count, every 16-bit count, by k-induction with the counts free, and the same proof on a copy with group 3's zero flag stuck at 1 (Verification, Release 1.6)
     - proved, every cover reached, and the fault found
   * - ``endpoint-slack``
     - setup slack at SS by unit and register group, with the clock to output of the east and south edges, at 625 and 680 ps
     - none; the figures go to the run records
   * - ``vt-units``
     - SLVT cells by unit in the synthesized netlist and the placed, routed and final layouts
     - none; the figures go to the run records

Release 1.7
-----------

The release run of release 1.7 (run 50) ran every check of the table on its routed layout, the views check and the pair at both periods, the column runs and the hand-off comparison against release 1.6.1's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.6.1 (run 46)
     - Release 1.7 (run 50)
   * - Farthest port register from its pin along the edge, west, east, north, south
     - 2.85, 2.56, 3.71, 3.99 um
     - 2.32, 2.89, 4.90, 3.48 um
   * - East clock to output at SS, 625 ps
     - +98.6 ps
     - +109.3 ps (``out_valid``)
   * - SLVT cells, hold cells
     - 9,271 (12.3%), 823
     - 9,216 (12.1%), 724
   * - Clock insertion and skew at SS
     - 274.8 and 41.1 ps
     - 273.6 and 37.2 ps
   * - Abutted setup at SS, views and flat, 625 ps
     - 300.7 and 301.7 ps
     - 273.0 and 274.1 ps
   * - Whole-pair setup at SS, flat, 625 ps
     - +7.1 ps, inside a copy, equal in both copies
     - +7.0 ps, inside a copy, equal in both copies
   * - Floorplan check on its faulty layouts
     - each of four fails with the expected line
     - each of four fails with the expected line
   * - Placement against the committed digest
     - equal, 207,705 components
     - equal, 204,911 components
   * - Scan shift, test protocol, scan test
     - 8 chains of 1,448 to 1,463 flops, each fault fails
     - 8 chains of 1,464 to 1,472 flops, each fault fails
   * - Column runs and their faults
     -
     - every record of every copy, no unused slot, each of five fault runs fails for its cause
   * - Hold band, lane and PRU proofs and their faults
     - proved, each fault found
     - proved, each fault found
   * - Equivalence
     - proved (79 s in run 40, on the same RTL)
     - proved, the second step searched in 72 s
   * - Hand-off against the release before
     - equal to release 1.6's apart from the test protocol
     - abstract and pin file equal to release 1.6.1's, Liberty changed on 523 of 524 pins

Release 1.6
-----------

The record of release 1.6 (run 38) ran every check of the table on its routed layout, the views check and the pair at both periods, and the hand-off comparison against release 1.5's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.5 (run 34)
     - Release 1.6 (run 38)
   * - Farthest port register from its pin along the edge, west, east, north, south
     - 15.69, 51.94, 4.81, 13.90 um (110 beyond the limit)
     - 2.85, 2.56, 3.71, 3.99 um
   * - East clock to output at SS, 625 ps
     - +60.6 ps (``out_data[170]``)
     - +98.6 ps (``out_data[191]``)
   * - SLVT cells, hold cells
     - 11,280 (14.9%), 888
     - 9,271 (12.3%), 823
   * - Abutted setup at SS, views and flat, 625 ps
     - 294.5 and 295.4 ps
     - 300.7 and 301.7 ps
   * - Whole-pair setup at SS, flat, 625 ps
     - -6.0 ps (one adder of the upper copy, inputs timed as switching together)
     - +7.1 ps, inside a copy, equal in both copies
   * - Floorplan check on its faulty layouts
     - each of three fails with the expected line
     - each of four fails with the expected line
   * - Placement against the committed digest
     - equal to release 1.4's, 209,088 components
     - equal, 207,705 components
   * - Scan shift
     - 8 chains of 1,453 to 1,462 flops
     - 8 chains of 1,448 to 1,463 flops
   * - Hold band proof and its fault
     -
     - proved, 6 covers reached, fault found
   * - Equivalence
     - proved against the patched RTL
     - proved, the second step searched in 174 s
   * - Hand-off against release 1.5
     -
     - abstract and pin file equal, Liberty changed on 523 of 524 pins

Release 1.5
-----------

ECO 2's rules (``make eco2-check`` and the rest) stand at release 1.5's commit. Every check of the table ran on ECO 2's layout with the patched sources and the list of spares in use (``make eco2-check``, run 32), and again in the release run (run 34), with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.4 (run 30)
     - Release 1.5 (run 32)
   * - Insertion delay and skew, SS and FF
     - 273.1 ps, 25.7 ps and 166.4 ps, 15.8 ps
     - the same
   * - Mean register arrival, SS and FF
     - 260.3 ps, 157.9 ps
     - 260.4 ps, 158.0 ps
   * - SLVT cells, hold cells
     - 11,280 (14.9%), 888
     - the same cells
   * - Views against the flat block, SS, TT, FF
     - 0.7, 0.3, 0.4 ps at both periods
     - 0.7, 0.3, 0.4 ps at both periods
   * - Abutted setup at SS, views and flat
     - 294.5 and 295.4 ps at 625 ps, 349.5 and 350.4 ps at 680 ps
     - the same
   * - Spares in use, against the floorplan rules
     -
     - 44 listed (36 gates, 8 flops), rules held; every other spare as in release 1.4
   * - Floorplan check on its faulty layouts
     - each of three fails with the expected line
     - each of eight fails with the expected line (the three of release 1.4, a free spare joined to a live net, a listed output on another net, a listed input back on its tie net, a second chain successor, a list naming a pin that the gate lacks)
   * - Placement against the committed digest
     - equal, 209,088 components
     - equal to release 1.4's
   * - Count nets against the RTL
     -
     - 32 nets carry their bits
   * - Scan shift
     - 8 chains of 1,453 to 1,462 flops
     - the same chains, with the 8 flops in use
   * - Four-state reset, reset runs, pass-through in reset, feed points
     - pass
     - pass, on the patched sources
   * - Equivalence
     - proved
     - proved against the patched RTL, each flop in use paired with its register, and NOT-EQUIVALENT at ``select_valid[0]`` and ``select_valid[1]`` alone against release 1.4's RTL

``make eco2-count-nets`` was seen to fail with one count net named in place of another. The floorplan check's used-spare rules were also seen to fail on lists with a malformed line, a pin named twice, an unknown spare, the tie cell listed, a gate with a register and a flop without one, and on copies with a flop that lost its only chain successor, a flop's D back on its tie net and a used gate whose output has no load.

Release 1.4
-----------

The release run of release 1.4 (run 30) ran every check of the table on its routed layout, the views check and the pair at both periods, and the new checks of the spare array, the placement digest and the headroom by unit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.3 (run 26)
     - Release 1.4 (run 30)
   * - Insertion delay and skew, SS
     - 267.6 ps, 37.3 ps
     - 273.1 ps, 25.7 ps
   * - Insertion delay and skew, FF
     - 163.7 ps, 22.8 ps
     - 166.4 ps, 15.8 ps
   * - Mean register arrival, SS and FF
     - 250.4 ps, 152.0 ps
     - 260.3 ps, 157.9 ps
   * - SLVT cells
     - 8,544 of 75,387 (11.3%)
     - 11,280 of 75,934 (14.9%)
   * - Hold cells, on pins of scan inputs, flop D, SRAM inputs and others
     - 1,241 on 1,011 pins
     - 888 on 767 pins (84, 362, 378 and 64 cells)
   * - Workload power by class, total against sign-off
     - 106.271 mW at 625 ps, equal
     - 106.817 mW at 625 ps, equal
   * - Views against the flat block, SS, TT, FF
     - 0.8, 0.4, 0.5 ps at both periods
     - 0.7, 0.3, 0.4 ps at both periods
   * - Abutted setup at SS, views and flat
     - 274.2 and 275.2 ps at 625 ps, 329.2 and 330.2 ps at 680 ps
     - 294.5 and 295.4 ps at 625 ps, 349.5 and 350.4 ps at 680 ps
   * - Abutted hold at FF, views and flat
     - 63.9 and 63.6 ps
     - 52.2 and 51.9 ps
   * - Spare array: clusters, share of the cell area, largest distance to a site
     -
     - 108, 1.31%, 14.80 um
   * - Floorplan check on its three faulty layouts
     -
     - each fails with the expected line
   * - Placement against the committed digest
     -
     - equal, 209,088 components
   * - Scan shift
     - 8 chains of 1,440 to 1,448 flops
     - 8 chains of 1,453 to 1,462 flops, with the 108 spare flops
   * - Four-state reset, reset runs, pass-through in reset, feed points, hand-off against the layout
     - pass
     - pass
   * - Hand-off against the previous release
     - abstract and pin file equal, 523 of 524 Liberty pins changed
     - abstract and pin file equal, 523 of 524 Liberty pins changed
   * - Equivalence
     - proved
     - proved, with the free spares taken out of the routed copy

The floorplan check failed on release 1.3's layout, which holds no spare cells. Its spare rules were also seen to fail on a wrong threshold or size of a spare, a spare placed but not fixed, a missing spare, SE on a data net, SI joined before stitching, a cluster 8.5 um off its grid point, a spare QN left open on the routed layout and a spare CLK on a clock gate's output. The placement digest failed on a copy with one fill cell moved by a site and on a copy with one cell's master changed, and it stops on a digest file that it can't read.

Release 1.3
-----------

The release run of release 1.3 (run 26, commit fc29239) ran every check of the table on its routed layout, the views check and the pair at both periods.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.2 (run 22)
     - Release 1.3 (run 26)
   * - Insertion delay and skew, SS
     - 270.0 ps, 33.0 ps
     - 267.6 ps, 37.3 ps
   * - Insertion delay and skew, FF
     - 165.4 ps, 21.7 ps
     - 163.7 ps, 22.8 ps
   * - Mean register arrival, SS and FF
     - 261.7 ps, 160.0 ps
     - 250.4 ps, 152.0 ps
   * - SLVT cells
     - 10,738 of 74,615 (14.4%)
     - 8,544 of 75,387 (11.3%)
   * - Hold cells, on pins of scan inputs, flop D, SRAM inputs and others
     - 990 on 743 pins
     - 1,241 on 1,011 pins (55, 775, 326 and 85 cells)
   * - Workload power by class, total against sign-off
     - 102.701 mW at 680 ps, equal
     - 106.271 mW at 625 ps, equal
   * - Views against the flat block, SS, TT, FF
     - 1.0, 0.4, 0.6 ps
     - 0.8, 0.4, 0.5 ps at both periods
   * - Abutted setup at SS, views and flat
     - 343.6 and 344.5 ps
     - 274.2 and 275.2 ps at 625 ps, 329.2 and 330.2 ps at 680 ps
   * - Abutted hold at FF, views and flat
     - 57.3 and 57.6 ps
     - 63.9 and 63.6 ps
   * - Port registers in their bands, placed and routed
     -
     - 506 of 506, and the 16 chain ends
   * - Four-state reset, reset runs, scan shift, pass-through in reset, feed points
     - pass
     - pass
   * - Hand-off against the layout
     - pass
     - pass, with a functional SDC for each grade
   * - Hand-off against the previous release
     - abstract and pin file equal, 523 of 524 Liberty pins changed
     - abstract and pin file equal, 523 of 524 Liberty pins changed
   * - Equivalence
     - proved
     - proved

The floorplan check was seen to fail on a placed DEF with the ``rst_n`` capture register moved 4.3 um out of the west band, and on a routed DEF with a chain end moved 5.4 um out of the east band (run 24). ``make lane-constants`` was seen to fail on a lane whose constant row leaves out one Booth row's offset.

Release 1.2
-----------

The release run of release 1.2 (run 22, commit d1823a9) ran every check of the table on its routed layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.1 (run 16)
     - Release 1.2 (run 22)
   * - Insertion delay and skew, SS
     - 277.3 ps, 35.7 ps
     - 270.0 ps, 33.0 ps
   * - Insertion delay and skew, FF
     - 167.3 ps, 22.6 ps
     - 165.4 ps, 21.7 ps
   * - Mean register arrival, SS and FF
     - 261.5 ps, 157.7 ps
     - 261.7 ps, 160.0 ps
   * - SLVT cells
     - 20,117 (26.0%)
     - 10,738 of 74,615 (14.4%)
   * - Hold cells, on pins of scan inputs, flop D, SRAM inputs and others
     - 3,706 on 2,036 pins
     - 990 on 743 pins (67, 615, 229 and 79 cells)
   * - Workload power by class, total against sign-off
     - 105.846 mW, equal
     - 102.701 mW, equal
   * - Views against the flat block, SS, TT, FF
     - 0.8, 0.3, 0.4 ps
     - 1.0, 0.4, 0.6 ps
   * - Abutted setup at SS, views and flat
     - 303.2 and 303.8 ps
     - 343.6 and 344.5 ps
   * - Abutted hold at FF, views and flat
     - 76.0 and 75.9 ps
     - 57.3 and 57.6 ps
   * - Four-state reset, reset runs, scan shift, pass-through in reset, feed points
     - pass
     - pass
   * - Hand-off against the layout
     - pass
     - pass
   * - Hand-off against release 1.1
     -
     - abstract and pin file equal, 523 of 524 Liberty pins changed
   * - Equivalence
     - proved
     - proved

``hold-cells`` was seen to fail on release 1.1's routed DEF (3,706 cells) and on a DEF without components, and ``power-breakdown`` without the sign-off run's power folder (run 21). ``handoff-compare`` was seen to fail on an abstract with one line changed and on a Liberty view that names an undefined table template.

Routed layout and equivalence in CI
-----------------------------------

Two more checks run in CI after the flow. ``make check-route`` reads the routed database and fails on an unrouted signal net, a supply pin off its net, a macro outside the core or in an orientation other than R0 or MY, a router violation, and negative setup or hold slack in the flow's timing of the open timer's SPEF at SS and FF (``make timing``), unless ``signoff/pending`` lists the figure under ``flow_`` and its name. It was seen to fail on the routed layout of run 07 before the pending row existed (setup -0.9 ps). ``make equiv`` proves the netlist written from the routed database equal to the RTL in two steps, with ``scan_en`` held at 0, and only a proof of both passes. The routed netlist is first proved equal to the synthesized netlist gate to gate, with every register paired by name and the scan outputs left out, in about 15 s. The synthesized netlist is then proved equal to the RTL from a kept proof certificate (``tools/equiv_synth.cert.tar.xz``), which takes about 10 s to check. A direct proof of the routed netlist had no answer in 3,000 s, because the synthesized gain products of the PRU (``u_pru.low_i`` and ``low_q``) match no stage of the synthesis hints and the fallback search does not close on the routed structure. Where the certificate no longer fits, because the RTL, the synthesis or a tool changed, the second step searches for the proof again within 900 s and writes a new certificate under ``build/equiv`` to be committed. The proof passed on the routed layout of run 11 in 28 s. The certificate was renewed for the clock gates of release 1.2 after a search of 812 s, and each step of the proof took 12 s on the layout of run 22. A routed netlist with one gate changed fails as not equivalent in 7 s. Glitches on clocks and resets are not looked for in the first step.

ECO 1
-----

The ECO's stage, rules and configuration named in this section stand at the release 1.1 commit f172dc4. Since release 1.2 the clamp is part of the RTL, and the block is built from it by the flow alone.

Release 1.1 is signed off with its own configuration, ``signoff/hibiscus_prc_eco1.toml`` (name ``hibiscus_prc-eco1``). It includes the locked limits unchanged, names the patched design, testbench and model in ``build/eco1/src``, the ECO layout and the synthesis of the patched RTL, and freezes the ports, pins, pin order, outline, clock tree and placement of release 1.0's routed DEF. Its own goals are at most 128 cells added, twice the estimate of 64 written ahead of the first run, and no cell moved. These goals stand only in the project's configuration.

``make eco-check STEP=NAME`` runs each own check of the table above on the ECO layout and the patched sources, with the same limits. ``make signoff`` runs all of them after release 1.0's. Three checks belong to the ECO alone:

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - Target
     - Checks
     - Limit
   * - ``eco``
     - the layout stage stops unless every ``out_*`` port is driven by its register through one inverter and the port buffer, and unless the router's checker finds no violation
     - as stated
   * - ``handoff-compare`` (as at f172dc4)
     - the abstract and the pin file of the two releases line by line, then every pin whose Liberty differs against the nets on its five worst setup and hold paths in either layout
     - equal, and a net with new parasitics on the paths of every pin that differs
   * - ``eco-equiv``, ``eco-equiv-unpatched``
     - the routed ECO netlist against the patched RTL, and against the RTL of release 1.0
     - proved, and a proved difference at ``out_data``

The comparison was seen to fail on an abstract with a die 0.04 um wider and on a Liberty view with one value of ``in_data[191]`` changed by 1 ps, a pin with no changed net on its paths. ``eco-equiv-unpatched`` fails on a proof that passes and on a difference named at another port.

.. list-table:: Own checks of the two releases in run 16
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.0
     - Release 1.1
   * - Insertion delay and skew, SS
     - 277.3 ps, 35.6 ps
     - 277.3 ps, 35.7 ps
   * - Insertion delay and skew, FF
     - 167.3 ps, 22.5 ps
     - 167.3 ps, 22.6 ps
   * - SLVT share
     - 26.0%
     - 26.0%
   * - Routed setup at SS, hold at SS and FF (open timer's SPEF)
     - +6.4 ps, +17.1 ps, +6.4 ps
     - +6.3 ps, +17.1 ps, +6.4 ps
   * - Views against the flat block, SS, TT, FF
     - 0.8, 0.3, 0.4 ps
     - 0.8, 0.3, 0.4 ps
   * - Abutted setup at SS, views and flat
     - 303.2 and 303.8 ps
     - 303.2 and 303.8 ps
   * - Abutted hold at FF, views and flat
     - 76.0 and 75.9 ps
     - 76.0 and 75.9 ps
   * - Four-state reset, reset runs, scan shift, pass-through in reset
     - pass
     - pass, on the patched sources
   * - Hand-off
     - checked against the layout
     - checked against the layout, abstract and pin order equal to release 1.0's, 319 of 524 pins of the Liberty differ by at most 5.3 ps (SS), 4.1 ps (TT) and 3.2 ps (FF), each with a net of new parasitics on its paths
   * - Equivalence
     - proved
     - proved against the patched RTL, and a difference at ``out_data`` against release 1.0's RTL

What sign-off covers instead
----------------------------

The sign-off command extracts its own parasitics and times every mode and corner flat: setup, hold, the clock-pin slew, the spread of the registers on port paths, the electrical limits and the constraints themselves. It also runs the testbench on the RTL and the netlist, proves the netlist equal to the RTL with ``scan_en`` held at 0, and runs the layout and deck checks. It reports clock latency and skew as figures, but over registers only and with no limit of the Specification. It does not trace scan chains, and it does not judge the block's views against its layout nor the timing of abutted copies. The own checks above cover those points and nothing that the command already judges.

Known gaps
----------

* The failing case of ECO 2's proof takes the 8 spare flops in use out of its copy of the routed netlist and makes their outputs inputs of both copies, since release 1.4's RTL has no registers to pair them with. It shows that the proof finds the change at ``select_valid``'s D and nowhere else, but not what the flags compute; the proof against the patched RTL covers that.
* The floorplan check judges one DEF. It finds exactly one chain successor for each spare flop in use, but can't tell whether the change stitched a chain to another successor than release 1.4's. The scan shift simulation covers the chains' order.
* The own equivalence proof takes the free spare cells out of the routed copy and holds the free spare flops' outputs at 1, so it shows only that the spares in use keep the function. Sign-off's ``equiv`` and ``rtl`` compare the netlist with every spare in place.
* The placement digest covers the components alone. Nets, wires, pins and rows are not in it, and its kinds follow names (clock buffers, hold cells), so a cell renamed across kinds shows as a change of counts.
* The headroom figures are setup at SS in functional mode. The shift paths and hold are not in them.
* The rehearsal's sign-off left out lock, bench, gatesim, power, IR drop, LVS and the clock checks, and the DRC deck ran on 56 of the die's 276 windows, which are not known to hold the edit sites.
* The four-state check passes with a reset of a single cycle on both the RTL and the routed netlist. The reset runs from a random start (``reset-check``) show why the minimum is 2 cycles, but they run in two states, so they show no unknown value.
* The Python model takes resets of 4 cycles or more only; the shorter reset runs are checked against a 4-cycle reset that ends in the same cycle, with no beat, result or frame close in the cycles where the two differ.
* The pair timing joins the two copies with no wire between the abutted pins, and the flat timing leaves those joined nets partly without parasitics.
* The window limit is measured between centres along the edge. It does not bound the wire of a port register's other loads, which the copy drivers keep off the port's inverter but which still hang on the register's QN (``out_valid`` and the chain ends).
* The own timing's hold at FF on the input ports can't predict sign-off's to better than about 1 ps. The port budgets count from the register nearest the mean clock arrival, and the two timers pick different registers, whose early arrivals differ by up to 2 ps (Run 33, Hold at FF of releases 1.4 and 1.5).
* The flat pair times every gate's inputs one by one, for the whole pair. On release 1.5's layout at SS at 625 ps the timer's model of inputs that switch together gave the full adder ``u_pru._25136_`` of the upper copy 13.8 ps more delay from A to CON than the same adder of the lower copy, and the path into ``u_pru.c12_q[14]`` 14.1 ps less slack. Both copies have the same arrival windows, slews and parasitics at the adder's inputs, and no net of its input cones crosses between the copies. The gates that the model picks follow the copy's instance name: with the two names swapped the delay moved with the name ``u_upper``. Why the timer picks by name was not found, and the model was not tried at FF, at 680 ps or on hold paths.
* The proofs of release 1.3's RTL changes against release 1.2's RTL are decided by ``make lane-proof`` and ``make pru-proof``, which run in CI and ``make signoff``, while ``equiv-lane`` and ``equiv-pru`` stay undecided. Two steps are read or argued rather than proved by a tool: that each level of the lane's compressor passes every row on exactly once, and that the PRU's stages load one cycle apart for every valid item (Verification, Release 1.3).
* The hand-off comparison lists the Liberty changes but judges none of them. It interpolates each new table linearly at the old table's points and extrapolates beyond its last index, and its operating point of 20 ps and 10 fF is an assumed one, since the chip's slews and loads are not known here.
* Release 1.1's hand-off comparison with release 1.0 (at f172dc4) accepted a changed pin when any net on its five worst paths had new parasitics, so it showed where a change could come from more than it bounded the change.
* The failing case of the ECO proof ends in its first step, against the synthesized netlist of release 1.0, so its second step never runs against the released RTL.
* The ECO proof rests on a kept certificate of 6.5 MB, which fits only the patched synthesis. Any change to the ECO's sources or synthesis needs a new search of about 13 minutes.
