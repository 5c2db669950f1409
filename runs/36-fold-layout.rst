Run 36: release 1.6's RTL on release 1.4's flow
================================================

``make gds`` on commit a62a490, the first commit of release 1.6, which folds ECO 2's hold band into ``rtl/hib_stats.sv``. The flow is release 1.4's, with its bands, spare array, clock tree and recovery stage. The run took 4 min 27 s on 8 threads, and its placement digest (205,440 components, against release 1.4's 209,088) was committed with the fold, so that CI compares with the layout that main builds.

.. code-block:: text

   place: setup_wns_ps 4.3
   cts: setup_wns_ps -6.5
   route: after repair, setup WNS -7.8 ps, hold WNS 5.6 ps
   recover: before, setup WNS 1.4 ps, hold WNS 0.1 ps, 75144 cells, 11524.0 um2, 12046 SLVT
   recover: routed the edits, overflow 8.0 edges 8 violations 0
   timing: setup_wns_ps 7.6, setup_tns_ps 0.0, hold_wns_ss_ps 18.9, shift_hold_wns_ss_ps 18.9
   timing: hold_wns_ff_ps 6.0, shift_hold_wns_ff_ps 6.0

The own timing gives +7.6 ps at 625 ps after recovery, at ``u_pru.result_select[1]`` to ``u_outbuf.result[84]``, and every other unit's worst path lies between 8.1 and 8.2 ps. The recovery stage took 3,037 cells out of SLVT (12,046 to 9,009) and the cell area to 11,475.2 um2. The area is 83.7 um2 above release 1.4's, mostly the 8 hold band flops and their logic with the repair around them.

This layout was not signed off. Run 37 changed the port bands before any sign-off.
