Run 37: port windows, placed trial
==================================

The first layout with the port windows (Physical design notes, Port windows). Each band is split along its edge into windows of 8 pins on the west and east edges and 29 pins on the north and south edges, and each port register is held in its own pin's window. The statistics unit's copy of ``out_data`` gets a driver of its own, so that the port's last inverter drives the port alone. The RTL is release 1.6's, as in run 36.

Expected before the run
-----------------------

Release 1.5 signed off at +2.9 ps at 625 ps (SS) on lane 1's budget comparison, which runs through an ECO spare, and release 1.4 at +6.7 ps. On run 36's layout the own timing gives +7.6 ps at 625 ps after recovery, and every unit's worst path lies between 7.6 and 8.2 ps, because the recovery stage spends all slack above its 8 ps margin on size and threshold. Run 36's placement gave +4.3 ps before the tree.

The windows hold 506 port registers in 56 regions, against 4 bands. Run 24 lost about 14 ps at 625 ps to a change of the band regions, in the paths of the cells around them. The expected effect is a placement figure of -10 to 0 ps, recovered by the repair stages at the cost of a higher SLVT share, and a sign-off margin at 625 ps of +3 to +7 ps, as in releases 1.4 and 1.5. The east outputs should gain the wire between the port register and its pin, up to 50 um for ``out_data[179]`` in release 1.3, and no port register should lie further along its edge than the window limit.

The trial is judged at placement, before the tree and routing: setup at SS at 625 ps, the distance of each port register from its pin, and the congestion report.

Result
------

The placed trial (``make place`` on commit 15e7fe2) gave +5.6 ps at SS at 625 ps with ideal clocks, against +4.3 ps for run 36, with no crowded place in the congestion report. Every port register lay within 4 um of its pin along the edge. The trial was then routed with ``make gds``.

.. code-block:: text

   place: 193 output inverters' other loads moved to drivers of their own
   place: 196 port registers in 26 windows of the west band, 2.16 um deep
   place: 194 port registers in 26 windows of the east band, 2.16 um deep
   place: 58 port registers in 2 windows of the north band, 2.16 um deep
   place: 58 port registers in 2 windows of the south band, 2.16 um deep
   place: setup_wns_ps 5.6
   cts: setup_wns_ps -13.6
   route: after repair, setup WNS -16.0 ps, hold WNS 6.1 ps
   recover: before, setup WNS -10.6 ps, hold WNS 0.2 ps, 75102 cells, 11443.4 um2, 11442 SLVT
   timing: setup_wns_ps 7.1, setup_tns_ps 0.0, hold_wns_ss_ps 19.2, shift_hold_wns_ss_ps 19.2
   timing: hold_wns_ff_ps 5.4, shift_hold_wns_ff_ps 5.4

The tree and routing stages read 7 to 8 ps worse than in run 36, and the recovery stage started from -10.6 ps in place of +1.4 ps. It repaired to its 8 ps margin, and the own timing after recovery gives +7.1 ps at 625 ps against run 36's +7.6 ps. The recovery stage ended with less area (11,395.9 against 11,475.2 um2) and 262 more SLVT cells (9,271 against 9,009).

.. list-table:: Distance from port register to pin along the edge
   :header-rows: 1

   * - Edge
     - Release 1.5 (farthest, registers beyond the limit)
     - Run 37 (farthest)
     - Limit
   * - West
     - 15.69 um (``in_valid``), 9
     - 2.85 um
     - 8.64 um
   * - East
     - 51.94 um (``out_data[173]``), 95
     - 2.56 um
     - 8.64 um
   * - North
     - 4.81 um, 0
     - 3.71 um
     - 10.8 um
   * - South
     - 13.90 um (``south_tmg[0]``), 6
     - 3.99 um
     - 10.8 um

The release 1.5 figures come from the floorplan check of this commit on release 1.5's routed DEF, which fails with 110 registers beyond the limit. ``make endpoint-slack`` gives the east clock to output at SS at 625 ps as +60.6 ps on release 1.5 (``out_data[170]``, whose output inverter's net ran 52.9 um to the statistics copy and on to the port buffer) and +98.6 ps on this layout (``out_data[191]``). So the windows and the copy drivers together gained 38 ps on the east edge. The expectation of the sign-off margin (+3 to +7 ps) held: run 38 signed off at +7.0 ps.

The floorplan check first failed on this placement at ``spare_1_0_flop``, whose scan enable came through a pair of inverters in the ``scan_en`` tree, the second a CKINVDCx16. The check took only BUF, HB and INV masters on that path, so it now takes CKINV too and counts it as an inversion (commit 54b03e2). A copy with the flop moved onto the pair's middle net fails as ``scan_en`` inverted.

The settings' two new dictionaries were then written as plain lists for the floorplan check to read (commit 572828e). The flow reran from the floorplan and gave the same placement, by the placement digest, so the layout of run 37 is the layout of the record.
