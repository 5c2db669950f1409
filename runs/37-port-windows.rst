Run 37: port windows, placed trial
==================================

The first layout with the port windows (Physical design notes, Port windows). Each band is split along its edge into windows of 8 pins on the west and east edges and 29 pins on the north and south edges, and each port register is held in its own pin's window. The statistics unit's copy of ``out_data`` gets a driver of its own, so that the port's last inverter drives the port alone. The RTL is release 1.6's, as in run 36.

Expected before the run
-----------------------

Release 1.5 signed off at +2.9 ps at 625 ps (SS) on lane 1's budget comparison, which runs through an ECO spare, and release 1.4 at +6.7 ps. On run 36's layout the own timing gives +7.6 ps at 625 ps after recovery, and every unit's worst path lies between 7.6 and 8.2 ps, because the recovery stage spends all slack above its 8 ps margin on size and threshold. Run 36's placement gave +4.3 ps before the tree.

The windows hold 506 port registers in 56 regions, against 4 bands. Run 24 lost about 14 ps at 625 ps to a change of the band regions, in the paths of the cells around them. The expected effect is a placement figure of -10 to 0 ps, recovered by the repair stages at the cost of a higher SLVT share, and a sign-off margin at 625 ps of +3 to +7 ps, as in releases 1.4 and 1.5. The east outputs should gain the wire between the port register and its pin, up to 50 um for ``out_data[179]`` in release 1.3, and no port register should lie further along its edge than the window limit.

The trial is judged at placement, before the tree and routing: setup at SS at 625 ps, the distance of each port register from its pin, and the congestion report.
