Run 14: ECO 1 on the routed layout of release 1.0
=================================================

``make eco eco-timing eco-gds`` ran the ECO stage ``eco/eco1/eco.tcl`` on ``build/hibiscus_prc/final.odb`` of release 1.0 (run 13's layout, rebuilt unchanged), at commit 3285ee8. The stage added the clamp of the 16 output samples after the rounding register, as 64 cells placed over fill, and routed the touched nets again. The estimate of 64 cells was written ahead of the run, in the ECO's notes and in the sign-off goals (at most 128).

.. code-block:: text

   eco: 64 cells added, 16 loads moved
   eco: 240 fill cells removed: FILLER_132_3030 (FILLER_ASAP7_75t_L), ...
   eco: 256 nets routed again
   eco: every out_* port is driven by its register through an inverter and its port buffer alone
   eco: cells_added 64, fill_removed 240, cells_net -176, nets_touched 256, router_drc 0, area_um2 16780, utilisation_pct 68
   timing: setup_wns_ps 6.3, setup_tns_ps 0.0, hold_wns_ss_ps 17.1, shift_hold_wns_ss_ps 17.1
   timing: hold_wns_ff_ps 6.4, shift_hold_wns_ff_ps 6.5

The sign-off command's layout checks of the ECO configuration (``--only frozen,placement,macros,grid,routing,antenna,structure,goals``) passed every item that they could judge. The goals on bench figures could not be judged without the bench, which that run left out.

.. code-block:: text

   PASS  frozen       6 of 6 items passed   (ports, pins, pin_order, outline, clock_tree, placement: 0 changes)
   PASS  routing      6 of 6 items passed   (0 of 83115 signal nets open, 0 violations, 0 shorts)
   goals: cells_added 64 (at most 128), cells_moved 0 (at most 0)
   figures: cells_added 64, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 276

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (release 1.0, run 13)
     - After (run 14)
   * - Setup WNS at SS (open timer's SPEF)
     - +6.4 ps
     - +6.3 ps
   * - Hold WNS at SS and FF
     - +17.1 ps, +6.4 ps
     - +17.1 ps, +6.4 ps
   * - Shift hold WNS at FF
     - +6.5 ps
     - +6.5 ps
   * - Cells added, removed, resized, moved
     -
     - 64, 0, 0, 0
   * - Nets rerouted (sign-off's count)
     -
     - 276, of which 256 were touched by the ECO
   * - Router violations
     - 0
     - 0
   * - Cell area
     - 16,773 um2
     - 16,780 um2

The least setup slack through the ECO cells is +94.3 ps at SS, on the path from ``u_outbuf.result[77]`` to ``u_outbuf.out_data[72]``, and the least hold slack through them is +28.3 ps at FF. The OA21 of sample 6 sits 14.7 um from the middle of its pins, the farthest of the 64, and carries that path.

Two first tries of the stage failed and were mended before this run. The output check first allowed only a port buffer between a register and an ``out_*`` port, and stopped on every output, since each register drives its port through the inverter after QN as well. The ECO's nets first had the names of their cells, which the sign-off command's structure check could not read as Verilog (a cell and a net of the same name). IR drop, power, DRC, LVS and gate-level simulation were not run here; run 15 covers them.
