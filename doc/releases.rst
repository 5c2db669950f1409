Releases
========

Each release's targets and results against the release before it, from its own run records. The README gives the current release. Targets that name ``eco2-`` or ``eco-`` rules, and the change's README in ``eco/eco2``, stand at the release's commit.

Release 1.7
-----------

Every release 1.7 figure comes from run 49 (the layout and the record at both grades), which the release run 50 repeated from a clean checkout of commit 96de2c3 with SIGNOFF PASS for both grades at the release bars and every own check passing. Every release 1.6.1 figure comes from run 46, and the column figure of release 1.6.1 from ``make column-faults`` (``before_mend``, the send path of releases up to 1.6.1).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Release 1.6.1
     - Release 1.7 at 625 ps
     - Release 1.7 at 680 ps
     - Source
   * - Setup slack at SS 0.63 V 100 C, 5% OCV
     - at least 0
     - +7.0 ps, +62.0 ps at 680 ps
     - +7.1 ps
     - +62.1 ps
     - sign-off ``setup_slack_ns``
   * - Hold slack at FF (and SS, TT), every mode
     - at least 0
     - +5.4 ps
     - +5.9 ps
     - +5.9 ps
     - sign-off ``hold_slack_ns``
   * - Workload power at TT
     - goal at most 110.0 mW at 625 ps
     - 106.7 mW, 101.9 mW at 680 ps
     - 107.1 mW
     - 102.4 mW
     - sign-off ``power_mw``
   * - Cell area, spares included
     - goal at most 11,700 um2
     - 11,418 um2
     - 11,518 um2
     - the same layout
     - sign-off ``cell_area_um2``
   * - SLVT cells, hold cells
     - at most 28%, at most 2,400
     - 12.3%, 823
     - 12.1%, 724
     - the same layout
     - ``check-vt``, ``hold-cells``
   * - Spare array
     - about 1% and at most 2% of the cell area, every site within 15 um of a cluster
     - 108 clusters, 1.31%, 14.80 um
     - 108 clusters, 1.30%, 14.80 um
     - the same layout
     - ``check-floorplan``
   * - Port register to its pin along the edge
     - 8.64 um west and east, 10.8 um north and south
     - 3.99 um at most
     - 4.90 um at most (north)
     - the same layout
     - ``check-floorplan``
   * - East clock to output at SS
     - within the 300 ps budget
     - +98.6 ps, +153.6 ps at 680 ps
     - +109.3 ps
     - +164.3 ps
     - ``endpoint-slack``
   * - Insertion delay, skew over every register and SRAM clock pin
     - 380 ps, 60 ps
     - 274.8 and 41.1 ps at SS
     - 273.6 and 37.2 ps at SS
     - the same tree
     - ``check-clock``
   * - Static IR drop, 3 mW per SRAM
     - 2%
     - 1.14%, 1.06% at 680 ps
     - 1.42%
     - 1.32%
     - sign-off
   * - Mutants, coverage (main bench alone)
     - 26 of 30 and 14 of 20, 90%
     - 30 and 18, 100% of lines, 99.7% of branches
     - 30 and 18, 99.7% of lines, 99.3% of branches
     - the same
     - sign-off
   * - Telemetry of a column of eight at frames of 192 cycles
     - every record, no unused slot
     - the bottom copy loses 111 words in 600 frames
     - pass, each fault fails
     -
     - ``column``, ``column-faults``
   * - Liberty views against the block, abutted pair
     - within 10 ps, at least 0
     - 0.3 ps; +300.7 and +56.7 ps
     - 0.3 ps; +273.0 and +63.8 ps
     - +328.0 and +63.8 ps
     - ``check-views``, ``pair``

Release 1.7 changes the telemetry send path of the statistics unit (Specification, RTL freeze), and the block was laid out again with release 1.6's flow unchanged (Physical design notes, Release 1.7). The column runs (Verification, Column runs) join CI and the whole sign-off, and the hand-off is compared with release 1.6.1's (Hand-off views, Release 1.7 against release 1.6.1). Lines and branches fall to 99.7% and 99.3%, because the word buffer reduces a sum of index and step of 10 or more, which only the unused index codes give, so no run reaches that branch (Verification, Release 1.7).

Release 1.6
-----------

Every release 1.6 figure comes from run 38 (the record at both grades), which the release run 40 repeated from a clean checkout of commit 1896a23 with SIGNOFF PASS for both grades at the release bars and every own check passing. Every release 1.5 figure comes from run 34, unless the row names another run. Release 1.6.1 ships this layout, and its release run 46 repeated these figures (Release 1.7, above).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Release 1.5
     - Release 1.6 at 625 ps
     - Release 1.6 at 680 ps
     - Source
   * - Setup slack at SS 0.63 V 100 C, 5% OCV
     - at least 0
     - +2.9 ps, +57.9 ps at 680 ps
     - +7.0 ps
     - +62.0 ps
     - sign-off ``setup_slack_ns``
   * - Hold slack at FF (and SS, TT), every mode
     - at least 0
     - +3.6 ps
     - +5.4 ps
     - +5.4 ps
     - sign-off ``hold_slack_ns``
   * - Workload power at TT
     - goal at most 110.0 mW at 625 ps
     - 106.7 mW
     - 106.7 mW
     - 101.9 mW
     - sign-off ``power_mw``
   * - Cell area, spares included
     - goal at most 11,700 um2
     - 11,391.5 um2
     - 11,418 um2
     - the same layout
     - sign-off ``cell_area_um2``
   * - SLVT cells, hold cells
     - at most 28%, at most 2,400
     - 14.9%, 888
     - 12.3%, 823
     - the same layout
     - ``check-vt``, ``hold-cells``
   * - Spare array
     - about 1% and at most 2% of the cell area, every site within 15 um of a cluster
     - 108 clusters, 1.31%, 14.80 um
     - 108 clusters, 1.31%, 14.80 um
     - the same layout
     - ``check-floorplan``
   * - Port register to its pin along the edge
     - 8.64 um west and east, 10.8 um north and south
     - 51.94 um (east)
     - 3.99 um at most (south)
     - the same layout
     - ``check-floorplan``
   * - East clock to output at SS, 625 ps
     - within the 300 ps budget
     - +60.6 ps
     - +98.6 ps
     - +153.6 ps
     - ``endpoint-slack``
   * - Hand-off against release 1.5
     - abstract and pin order equal
     -
     - equal; 523 of 524 Liberty pins differ
     -
     - ``handoff-compare``
   * - Beam rate
     - goal at least 66.6 Msymbols/s at 625 ps
     - 66.67 Msymbols/s
     - 66.67 Msymbols/s
     - 61.27 Msymbols/s
     - sign-off
   * - Insertion delay, skew over every register and SRAM clock pin
     - 380 ps, 60 ps
     - 273.1 and 25.7 ps at SS
     - 274.8 and 41.1 ps at SS
     - the same tree
     - ``check-clock``
   * - Static IR drop, 3 mW per SRAM
     - 2%
     - 1.12%
     - 1.14%
     - 1.06%
     - sign-off
   * - Mutants, coverage (main bench alone)
     - 26 of 30 and 14 of 20, 90%
     - 30 and 18, 100% of lines
     - 30 and 18, 100% of lines, 99.7% of branches
     - the same
     - sign-off
   * - Hold band for every 16-bit count
     - proved, and seen to fail with group 3's flag stuck at 1
     - by the bench for bits 0 to 11
     - proved
     -
     - ``stats-proof``, ``stats-proof-fault``
   * - Equivalence of the routed netlist with the RTL
     - proved
     - proved
     - proved, free spares taken out
     -
     - sign-off, ``equiv``
   * - Liberty views against the block, abutted pair
     - within 10 ps, at least 0
     - 0.7 ps; +294.5 and +52.2 ps
     - 0.3 ps; +300.7 and +56.7 ps
     - +355.7 and +56.7 ps
     - ``check-views``, ``pair``
   * - Rehearsal of a metal-only change
     - frozen, routing, DRC, equivalence, setup and hold at both grades
     - pass (run 29)
     - pass (run 39)
     - pass
     - ``rehearsal-signoff``
   * - DRC on the sign-off command's sample of the die's windows (56 of 276, not the whole die), LVS, router violations
     - none
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0
     - sign-off

Run 36 built the folded RTL with release 1.4's flow. Run 37 split each port band into windows along its edge and gave the statistics unit's copy of ``out_data`` a driver of its own, since that copy had pulled the east registers up to 52 um from their pins. The placed trial gave +5.6 ps against +4.3 ps, and the east outputs gained 38 ps. The SRAM timing and power rest on the kit's typical-only SRAM views and are estimates, and DRC treats the SRAMs, which the kit ships without a layout, as black boxes.

Closed in release 1.6: the hold band in the RTL with its proof over every count, the port windows within their limit, both grades at every locked limit and goal on one layout, every own check at both periods, the hand-off against release 1.5's and the rehearsal on the new base. Open: nothing in ``signoff/pending``. Sign-off's hold figure at the input ports depends on which register the port budgets count from, within about 2 ps (run 33), and the sequential proofs of release 1.3's RTL changes against release 1.2's RTL stayed undecided until release 1.6.1 (Verification, Release 1.3).

Release 1.5
-----------

Every release 1.5 figure comes from run 34 and every release 1.4 figure from run 30, unless the row names another source.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Release 1.4 at 625 ps
     - Release 1.5 at 625 ps
     - Release 1.5 at 680 ps
     - Source
   * - Setup slack at SS 0.63 V 100 C, 5% OCV
     - at least 0
     - +6.7 ps (+61.7 ps at 680 ps)
     - +2.9 ps
     - +57.9 ps
     - sign-off ``setup_slack_ns``
   * - Hold slack at FF (and SS, TT), every mode
     - at least 0
     - +2.5 ps
     - +3.6 ps
     - +3.6 ps
     - sign-off ``hold_slack_ns``
   * - Cells added, removed, resized, moved
     - 0
     -
     - 0, 0, 0, 0 (91 nets rerouted)
     - the same layout
     - sign-off ``frozen``
   * - Spare cells in use
     - at most twice the estimate of 44
     -
     - 44 (36 gates, 8 flops)
     - the same layout
     - the change's list
   * - Placement of the changed layout
     - equal to release 1.4's digest
     -
     - equal
     - the same layout
     - ``make eco2-check STEP=digest``
   * - Workload power at TT
     - goal at most 110.0 mW at 625 ps
     - 106.8 mW
     - 106.7 mW
     - 102.0 mW
     - sign-off ``power_mw``
   * - Standard-cell area, spares included
     - goal at most 11,391.5 um2
     - 11,391.5 um2
     - 11,391.5 um2
     - the same layout
     - sign-off ``cell_area_um2``
   * - Changed masks
     - metal and via layers only
     -
     - M2 to M7, V1 to V6
     - the same layout
     - ``make eco2-gds-compare``
   * - Hand-off against release 1.4
     - abstract and pin order equal
     -
     - equal; of 524 Liberty pins only ``clk`` differs, by 3.95 ps of setup at SS
     -
     - ``eco2-handoff-compare``
   * - Equivalence with the patched RTL, and with release 1.4's
     - proved, and NOT-EQUIVALENT at ``select_valid[0]`` and ``[1]``
     -
     - proved, and NOT-EQUIVALENT at those two points alone
     -
     - ``eco2-equiv``, ``eco2-equiv-unpatched``, sign-off ``equiv``
   * - Mutants, coverage (main bench alone)
     - 26 of 30 and 14 of 20, 90%
     - 30 and 18, 100% of lines
     - 30 and 18, 100% of lines, 99.7% of branches
     - the same
     - sign-off
   * - Insertion delay, skew over every register and SRAM clock pin
     - 380 ps, 60 ps
     - 273.1 and 25.7 ps at SS
     - 273.1 and 25.7 ps at SS, 166.4 and 15.8 ps at FF
     - the same tree
     - ``check-clock``
   * - Liberty views against the block, abutted pair
     - within 10 ps, at least 0
     - 0.7, 0.3, 0.4 ps; +294.5 and +52.2 ps
     - 0.7, 0.3, 0.4 ps; +294.5 and +52.2 ps
     - +349.5 and +52.2 ps
     - ``check-views``, ``pair``
   * - Static IR drop, 3 mW per SRAM
     - 2% per rail
     - 0.92% VDD, 1.12% VSS
     - 0.92% VDD, 1.12% VSS
     - 0.85% VDD, 1.03% VSS
     - sign-off
   * - DRC, LVS, router violations
     - none
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0
     - sign-off


Run 31 was the first trial, with the survey of the base and the estimate written ahead of it in ``eco/eco2/README.rst``: the new paths passed, but the taps on the count nets took lane 1's budget comparison to -5.2 ps at 625 ps. Run 32 took the tap gates most critical net first, each by its net's driver, which left +2.9 ps, and run 33 recorded the figures of both grades. The worst path of release 1.5 is that comparison, through bit 0 of lane 1's count. The change's README gives the gates, the nets that they join, the spares that they take and the estimate against the result, and the Physical design notes (Release 1.5) and the Hand-off views (Release 1.5 against release 1.4) the rest. The SRAM timing and power rest on the kit's typical-only SRAM views and are estimates, and DRC treats the SRAMs, which the kit ships without a layout, as black boxes.

.. image:: images/layout_eco2.png
   :width: 640
   :alt: release 1.5 floorplan: SRAMs, placement blockages, M7 straps, the port bands, the 108 spare clusters as bars, and in yellow the 44 spares in use, 8 flops and 36 gates, between 54 and 102 um east and 64 and 92 um north


Closed in this release: the hold band at every locked limit and goal of both grades, with no cell added, removed, resized or moved, the placement equal to release 1.4's, 44 spares against the estimate of 44, and every own check of release 1.4 on the change. Open: nothing in ``signoff/pending``. The 1.6 GHz grade has 2.9 ps of setup slack, against 6.7 ps in release 1.4, because the taps load lane 1's budget comparison. The simulated cases reach the zero test of count bits 0 to 11 only, since a count of 0x1000 needs 2,048 vectors in a frame, and the proof covers bits 12 to 15 (Verification, Release 1.5).

Release 1.4
-----------

Every release 1.4 figure comes from run 30 and every release 1.3 figure from run 26, unless the row names another source.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Release 1.3 at 625 ps
     - Release 1.4 at 625 ps
     - Release 1.4 at 680 ps
     - Source
   * - Setup slack at SS 0.63 V 100 C, 5% OCV
     - at least 0
     - +6.7 ps (+61.7 ps at 680 ps)
     - +6.7 ps
     - +61.7 ps
     - sign-off ``setup_slack_ns``
   * - Hold slack at FF (and SS, TT), every mode
     - at least 0
     - +5.9 ps
     - +2.5 ps
     - +2.5 ps
     - sign-off ``hold_slack_ns``
   * - Workload power at TT
     - goal at most 110.0 mW at 625 ps
     - 106.3 mW
     - 106.8 mW
     - 102.1 mW
     - sign-off ``power_mw``
   * - Standard-cell area, spares included
     - goal at most 11,700 um2
     - 11,309 um2
     - 11,391 um2
     - the same layout
     - sign-off ``cell_area_um2``
   * - Spare array
     - about 1% and at most 2% of the cell area, every site within about 15 um of a cluster
     - none
     - 108 clusters, 149.6 um2 (1.31%), 14.80 um at most
     - the same layout
     - ``make check-floorplan``
   * - SLVT cells
     - at most 28%
     - 8,544 (11.3%)
     - 11,280 (14.9%)
     - the same layout
     - ``make check-vt``
   * - Hold cells
     - at most 2,400
     - 1,241
     - 888
     - the same layout
     - ``make hold-cells``
   * - Beam rate
     - goal at least 66.6 Msymbols/s at 625 ps
     - 66.67 Msymbols/s
     - 66.67 Msymbols/s
     - 61.27 Msymbols/s
     - sign-off ``beam_rate_msps`` at 625 ps
   * - Insertion delay, skew over every register and SRAM clock pin
     - 380 ps, 60 ps
     - 267.6 and 37.3 ps at SS
     - 273.1 and 25.7 ps at SS, 166.4 and 15.8 ps at FF
     - the same tree
     - ``check-clock``
   * - Static IR drop, 3 mW per SRAM
     - 2% per rail
     - 0.87% VDD, 1.23% VSS
     - 0.92% VDD, 1.12% VSS
     - 0.85% VDD, 1.04% VSS
     - sign-off
   * - Liberty views against the block
     - within 10 ps
     - 0.8, 0.4, 0.5 ps
     - 0.7, 0.3, 0.4 ps at SS, TT, FF
     - the same
     - ``check-views``
   * - Abutted pair, SS setup and FF hold, views and flat
     - at least 0
     - +274.2 and +275.2 ps, +63.9 and +63.6 ps
     - +294.5 and +295.4 ps, +52.2 and +51.9 ps
     - +349.5 and +350.4 ps, +52.2 and +51.9 ps
     - ``pair``
   * - DRC, LVS, router violations
     - none
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0
     - sign-off
   * - Equivalence of the routed netlist with the RTL
     - proved
     - proved
     - proved, spares in place
     -
     - sign-off, ``equiv``
   * - Placement against the committed digest
     - equal
     -
     - equal
     -
     - ``make digest``
   * - Hand-off against release 1.3
     - abstract and pin order equal
     -
     - equal; 523 of 524 Liberty pins differ
     -
     - ``handoff-compare``
   * - Rehearsal of a metal-only change
     - frozen, routing, DRC, equivalence, setup and hold at both grades
     -
     - pass; a spare pair costs 35 to 36 ps
     -
     - run 29


Run 27 holds the trial of the array, on which equivalence, the RTL comparison, the structure check and power read the spare cells with no setting. Run 28 recorded the figures, and run 29 rehearsed a metal-only change on a copy of the layout: two spare inverter pairs cut into live nets, with no cell moved and sign-off's frozen check passing. The Physical design notes derive the pitch and count, give the headroom by unit for a later fix, and tell a block owner how to make a metal-only change (Spare cells, Release 1.4, Metal-only changes). The SRAM timing and power rest on the kit's typical-only SRAM views and are estimates, and DRC treats the SRAMs, which the kit ships without a layout, as black boxes.


Closed in this release: the spare array at its count, share and reach, every locked limit and goal of both grades on the one layout, every own check at both periods, the placement digest and the rehearsal. Open: nothing in ``signoff/pending``. A fix of one spare gate keeps the 1.47 GHz grade in every unit, and the 1.6 GHz grade only on a path with the slack that the spare costs, 35 to 36 ps for the rehearsal's inverter pairs 7 to 9 um away and about 50 ps at 15 um. At 625 ps, 58.8% of the lanes' endpoints and 85.1% of the PRU's have 50 ps (Physical design notes, Headroom for a fix). Hold at FF fell from +5.9 to +2.5 ps. The sequential proofs of release 1.3's RTL changes against release 1.2's RTL stay undecided (Verification, Release 1.3).

Release 1.3
-----------

Every release 1.3 figure comes from run 26 and every release 1.2 figure from run 22, unless the row names another source. Release 1.2 was signed off at 680 ps only.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Release 1.2 (680 ps)
     - Release 1.3 at 625 ps
     - Release 1.3 at 680 ps
     - Source
   * - Setup slack at SS 0.63 V 100 C, 5% OCV
     - at least 0
     - +8.2 ps
     - +6.7 ps
     - +61.7 ps
     - sign-off ``setup_slack_ns``
   * - Hold slack at FF (and SS, TT), every mode
     - at least 0
     - +5.2 ps
     - +5.9 ps
     - +5.9 ps
     - sign-off ``hold_slack_ns``
   * - Workload power at TT
     - goal at most 110.0 mW at 625 ps
     - 102.7 mW
     - 106.3 mW
     - 101.6 mW
     - sign-off ``power_mw``
   * - Standard-cell area
     - goal at most 11,700 um2
     - 11,164 um2
     - 11,309 um2
     - the same layout
     - sign-off ``cell_area_um2``
   * - SLVT cells
     - at most 28%
     - 10,738 (14.4%)
     - 8,544 (11.3%)
     - the same layout
     - ``make check-vt``
   * - Hold cells
     - at most 2,400
     - 990
     - 1,241
     - the same layout
     - ``make hold-cells``
   * - Beam rate
     - goal at least 66.6 Msymbols/s at 625 ps
     - 61.25 Msymbols/s
     - 66.67 Msymbols/s
     - 61.27 Msymbols/s
     - sign-off ``beam_rate_msps`` at 625 ps, the period and interval at 680 ps
   * - Vector interval, latency
     - at most 24 and 88 cycles
     - 24, 88
     - 24, 88 on every vector
     - 24, 88
     - bench
   * - Insertion delay, skew over every register and SRAM clock pin
     - 380 ps, 60 ps
     - 270.0 and 33.0 ps at SS
     - 267.6 and 37.3 ps at SS, 163.7 and 22.8 ps at FF
     - the same tree
     - ``check-clock``
   * - Port registers in the edge bands
     - every one
     - not held
     - 506 of 506, with the scan chain ends
     - the same layout
     - ``check-floorplan``, ``check-route``
   * - East clock to output within the 300 ps budget
     - at least 0
     - +23.9 ps
     - +41.5 ps
     - +96.5 ps
     - ``scripts/endpoint_slack.tcl`` (run 25)
   * - Static IR drop, 3 mW per SRAM
     - 2% per rail
     - 0.70% VDD, 1.04% VSS
     - 0.87% VDD, 1.23% VSS
     - 0.81% VDD, 1.13% VSS
     - sign-off
   * - Liberty views against the block
     - within 10 ps
     - 1.0, 0.4, 0.6 ps
     - 0.8, 0.4, 0.5 ps at SS, TT, FF
     - the same
     - ``check-views``
   * - Abutted pair, SS setup and FF hold, views and flat
     - at least 0
     - +343.6 and +344.5 ps, +57.3 and +57.6 ps
     - +274.2 and +275.2 ps, +63.9 and +63.6 ps
     - +329.2 and +330.2 ps, +63.9 and +63.6 ps
     - ``pair``
   * - DRC, LVS, router violations
     - none
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0
     - sign-off
   * - Mutants, coverage (main bench alone)
     - 26 of 30 and 14 of 20, 90%
     - 28 and 18, 100% of lines
     - 30 and 18, 100% of lines, 99.7% of branches
     - the same
     - sign-off
   * - Equivalence of the routed netlist with the RTL
     - proved
     - proved
     - proved
     -
     - sign-off, ``equiv``
   * - Reset at 2 to 4 cycles from a random start, and at 1 cycle
     - every run passes, every 1-cycle run fails
     - 72 pass, 16 fail
     - 72 pass, 16 fail
     -
     - ``reset-check``
   * - Hand-off against release 1.2
     - abstract and pin order equal
     -
     - equal
     -
     - ``handoff-compare``


Run 23 holds the trial of release 1.2's RTL at 625 ps and the estimate of each measure, written before the first RTL change, and runs 24 and 25 the measures: the lane's product in carry-save form, the PRU's work moved between its stages, every port register held in a band along its edge, and a recovery stage that keeps to the slew and load limits. The figures were recorded by run 25.

Closed in release 1.3: the 1.6 GHz grade at every locked limit and goal, the 1.47 GHz grade's locked limits on the same layout, and every own check at both periods. The sequential proofs of the two RTL changes against release 1.2's RTL are undecided (``make lane-proof``, ``make equiv-lane``, ``make equiv-pru``), and the changes are shown by the locked testbench and the proof of the routed netlist against the new RTL (Verification, Release 1.3). The east edge gained less than estimated, because a band holds a register's depth from the edge and not its place along it (Physical design notes, Release 1.3).

Release 1.2
-----------

Every release 1.2 figure comes from run 22, and every release 1.1 figure from run 16, unless the row names another source.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Release 1.1
     - Release 1.2
     - Source
   * - Workload power at TT
     - goal at most 103.0 mW
     - 105.8 mW
     - 102.7 mW
     - sign-off ``power_mw``
   * - Hold cells
     - goal at most 2,400
     - 3,706
     - 990
     - ``make hold-cells``
   * - Standard-cell area
     - goal at most 11,250 um2
     - 11,370 um2
     - 11,164 um2
     - sign-off ``cell_area_um2``
   * - Setup slack at SS 0.63 V 100 C, 5% OCV, 680 ps
     - goal at least +6.3 ps
     - +6.3 ps
     - +8.2 ps
     - sign-off ``setup_slack_ns``
   * - SLVT cells
     - goal at most 20,117 and 26.0%, limit 28%
     - 20,117 (26.0%)
     - 10,738 (14.4%)
     - ``make check-vt``
   * - Hold slack at FF (and SS, TT)
     - 0
     - +6.5 ps
     - +5.2 ps
     - sign-off
   * - Insertion delay, skew over every register and SRAM clock pin
     - 380 ps, 60 ps
     - 277.3 and 35.7 ps at SS, 167.3 and 22.6 ps at FF
     - 270.0 and 33.0 ps at SS, 165.4 and 21.7 ps at FF
     - ``check-clock``
   * - Vector interval, latency
     - at most 24 and 88 cycles
     - 24, 88 on every vector
     - 24, 88 on every vector
     - bench
   * - Cells
     - planned 68,000 (limit 160,000)
     - 67,261 synthesized, 77,390 placed
     - 67,982 synthesized, 74,615 placed
     - sign-off
   * - Outline, utilisation
     - 228.96 x 114.48 um, 64% at the start
     - 67.8% routed
     - 67.0% routed
     - sign-off
   * - Static IR drop, 3 mW per SRAM
     - 2% per rail
     - 0.85% VDD, 1.07% VSS
     - 0.70% VDD, 1.04% VSS
     - sign-off
   * - DRC, LVS, router violations
     - none
     - pass, pass, 0
     - pass, pass, 0
     - sign-off
   * - Mutants, coverage (main bench alone)
     - 26 of 30 and 14 of 20, 90%
     - 28 and 18, 100% of lines, 99.7% of branches
     - 28 and 18, 100% of lines, 99.7% of branches
     - sign-off
   * - Equivalence of the routed netlist with the RTL
     - proved
     - proved
     - proved
     - sign-off, ``equiv``
   * - Liberty views against the block
     - within 10 ps
     - 0.8, 0.3, 0.4 ps at SS, TT, FF
     - 1.0, 0.4, 0.6 ps
     - ``check-views``
   * - Abutted pair, SS setup and FF hold, views and flat
     - at least 0
     - +303.2 and +303.8 ps, +76.0 and +75.9 ps
     - +343.6 and +344.5 ps, +57.3 and +57.6 ps
     - ``pair``
   * - Reset at 2 to 4 cycles from a random start, and at 1 cycle
     - every run passes, every 1-cycle run fails
     - 72 pass, 16 fail
     - 72 pass, 16 fail
     - ``reset-check``
   * - Hand-off against release 1.1
     - abstract and pin order equal
     -
     - equal; 523 of 524 Liberty pins differ, clock-to-output at SS by -53.8 to +141.6 ps at 20 ps and 10 fF
     - ``handoff-compare``


Run 17 holds the power breakdown of release 1.1 and the estimate written before any change, and run 18 the measures: one delay cell a hold pin, clock gates for the rarely loaded registers of the statistics unit and the scheduler, and a recovery stage on the routed layout that sizes cells down and moves SLVT cells to LVT. The figures were recorded by run 21. The SRAM timing and power rest on the kit's typical-only SRAM views and are estimates, and DRC treats the SRAMs, which the kit ships without a layout, as black boxes.

Closed in this release: the five targets of the power and area recovery, with every locked limit and every own check as for release 1.1, and the hand-off compared with release 1.1's. Open: nothing in ``signoff/pending``. The SRAM clock was not advanced and the M7 strap pitch was not widened, for the reasons in the Physical design notes (Release 1.2). The timing views change for the chip as the Integration notes (Release 1.2) give, and the points left open are listed in the Physical design notes (Release 1.2) and the Own sign-off checks and Verification pages (Known gaps).

Release 1.1
-----------

Every figure comes from run 16 on the routed layout of release 1.1 (ECO 1), unless the row names another source. Release 1.0's own figures in the same run equal those of run 13.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Source
   * - Clock period, SS 0.63 V 100 C, 5% OCV
     - 680 ps
     - setup slack +6.3 ps
     - sign-off
   * - Hold, FF (and SS, TT)
     - 0
     - +6.5 ps
     - sign-off
   * - Insertion delay, skew over every register and SRAM clock pin
     - 380 ps, 60 ps
     - 277.3 ps and 35.7 ps at SS, 167.3 ps and 22.6 ps at FF
     - ``check-clock``
   * - Vector interval
     - at most 24 cycles
     - 24
     - bench ``workload``
   * - Latency, constant
     - at most 88 cycles
     - 88 on every vector
     - bench, every run
   * - Output range
     - -2047 to +2047
     - no 0x800 in any run; -2049, -2048 and below leave as -2047 on every feed, I and Q
     - bench ``overflow``
   * - Cells
     - planned 68,000 (limit 160,000)
     - 67,261 synthesized from the patched RTL, 77,390 placed
     - sign-off
   * - ECO
     - at most 128 cells added (twice the estimate of 64), none moved
     - 64 added, 0 removed, 0 resized, 0 moved, 276 nets rerouted
     - sign-off
   * - Outline
     - 2:1, wider east-west, die at most 26,250 um2
     - 228.96 x 114.48 um, 26,211 um2
     - sign-off
   * - Starting utilisation
     - 64%
     - 63.3% planned, 65.3% placed (release 1.0), 67.8% routed
     - ``check-floorplan``, sign-off
   * - Routing layers
     - M1 to M7
     - M2 to M7, M8 and M9 free
     - sign-off
   * - SLVT share
     - at most 28% of cells
     - 26.0%
     - ``check-vt``
   * - Static IR drop, 3 mW per SRAM
     - 2% per rail
     - 0.85% VDD, 1.07% VSS
     - sign-off
   * - Power, workload at TT
     -
     - 105.8 mW, SRAMs 64.3 mW
     - sign-off
   * - DRC, LVS, router violations
     - none
     - pass, pass, 0
     - sign-off
   * - Mutants, coverage of the patched RTL (main bench alone)
     - 26 of 30 and 14 of 20, 90%
     - 28 and 18, 100% of lines, 99.7% of branches
     - sign-off
   * - Equivalence of the routed netlist with the patched RTL
     - proved
     - proved in two steps; the same proof against the RTL of release 1.0 fails at ``out_data``, as it must
     - ``eco-equiv``, ``eco-equiv-unpatched``
   * - Liberty views against the block
     - within 10 ps
     - 0.8 ps SS, 0.3 ps TT, 0.4 ps FF
     - ``check-views``
   * - Abutted pair, SS setup and FF hold, views and flat
     - at least 0
     - +303.2 and +303.8 ps, +76.0 and +75.9 ps
     - ``pair``
   * - Reset at the minimum of 2 cycles, from a random start
     - every run
     - 72 runs pass, 16 runs at 1 cycle fail as they must
     - ``reset-check``
   * - Hand-off against release 1.0
     - abstract and pin order equal
     - equal; the Liberty of 319 of 524 pins differs by at most 5.3 ps, each pin traced to a net with new parasitics
     - ``handoff``


The SRAM timing and power rest on the kit's typical-only SRAM views and are estimates. DRC treats the SRAMs, which the kit ships without a layout, as black boxes.

Closed in release 1.1: the symmetric output range as a functional ECO, signed off at both configurations, with its own configuration, frozen start, goals, proof and failing case, and the own checks and hand-off of the ECO layout.
