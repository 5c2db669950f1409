Run 41: the flat pair's joint-input asymmetry
=============================================

The flat pair of ``make pair`` (``scripts/pair.tcl``) was timed again with the timer's model of inputs that switch together left on, on the routed layouts of releases 1.4, 1.5 and 1.6, at SS at 625 ps. The pages gave two figures for one asymmetry (13.8 ps in the Integration notes and Own sign-off checks, 14.1 ps in the Tools page), and the cause was not known.

On release 1.5's layout the whole pair reads -6.0 ps inside ``u_upper`` and 2.6 ps at the lower copy's worst end. Both figures come from the full adder ``u_pru._25136_`` (FAx1, SLVT):

.. code-block:: text

   u_upper/u_pru._25136_  A ^ -> CON v   36.2 ps   (13.156 ps added for joint inputs, x 1.05 late derate = 13.81 ps)
   u_lower/u_pru._25136_  A ^ -> CON v   22.4 ps
   u_upper/u_pru.c12_q[14]/D  arrival 856.75 ps, slack -6.01 ps
   u_lower/u_pru.c12_q[14]/D  arrival 842.60 ps, slack +8.14 ps

So 13.8 ps is the arc and 14.1 ps the path's slack, which also carries the slower CON fall slew (70.0 against 67.1 ps). Release 1.4's layout gives the same numbers to 0.01 ps. With the model off the path reads 8.6 ps in both copies and the whole pair +3.0 ps on release 1.5's layout and +6.7 ps on release 1.4's.

The adder's inputs were compared between the copies. The early and late arrival windows, rise and fall, and the slews at A, B and CI are equal to 0.01 ps, and all three windows overlap pairwise in both copies. The input nets and their fan-in cones (286, 5 and 5 pins) lie inside each copy, so no joined net feeds the adder, and no driver in those cones lacks parasitics. The drivers without parasitics differ between the copies only at the ports (the lower copy's 206 input ports, 252 output buffers and 8 scan-out buffers, the upper copy's 58 south output buffers).

Reading the parasitics in the other order, for one copy only or not at all, declaring the lower copy first and changing the thread count all left the delay on ``u_upper``. Swapping the two instance names moved it with the name. Among other names, ``u_a``, ``u_d``, ``x`` and ``y`` got it, and ``u_b``, ``u_c``, ``top``, ``bottom``, ``u_upper2``, ``u_lower2`` and the block alone did not. The model picks its gates by the instance's name, not by the layout, so the pair keeps it off (``time_inputs_apart``).

On release 1.6's layout the worst ends show no asymmetry with the model on (+7.1 ps in each copy). Three register ends still differ by up to 2.5 ps, at ``u_stats.square_i[22]``, where the lower copy's XNOR2 ``u_stats._23014_`` gains 2.1 to 2.3 ps, as it does in the block alone.

Not checked: FF, 680 ps and hold paths with the model on, how many gates the model picks across the block, and why the timer picks by name.
