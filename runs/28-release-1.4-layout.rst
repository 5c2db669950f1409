Run 28: release 1.4 layout, record runs and own checks
=====================================================

The layout of the flow of commit 43245ce (spare array, recovery stage with its slew margin) was built to GDS from release 1.3's synthesized netlist, and signed off once for each grade with ``--record``, which wrote the figures of both configurations into ``runs/signoff.csv``. Every own check of make signoff then ran on the same layout, and ``make digest-update`` wrote the placement digest from its final DEF.

.. code-block:: text

   SIGNOFF PASS hibiscus_prc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: cell_area_um2=11391 wire_length_um=4.9613e+05 power_mw=106.82 period_ns=0.625 setup_slack_ns=0.006691 hold_slack_ns=0.002512 beam_rate_msps=66.667
   SIGNOFF PASS hibiscus_prc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: cell_area_um2=11391 wire_length_um=4.9613e+05 power_mw=102.08 period_ns=0.68 setup_slack_ns=0.061691 hold_slack_ns=0.002512

.. code-block:: text

   figure                              release 1.3 (run 26)     release 1.4 layout
   setup at SS, 625 / 680 ps             +6.7 / +61.7 ps         +6.7 / +61.7 ps
   hold at FF                            +5.9 ps                 +2.5 ps (in_data[59])
   power at TT, 625 / 680 ps             106.27 / 101.57 mW      106.82 / 102.08 mW
   cell area                             11,308.9 um2            11,391.5 um2
   IR drop VDD / VSS at 625 ps           0.87 / 1.23%            0.92 / 1.12%
   hold cells                            1,241                   888
   SLVT cells                            8,544 (11.3%)           11,280 (14.9%)
   clock at SS, insertion / skew         267.6 / 37.3 ps         273.1 / 25.7 ps
   clock at FF, insertion / skew         163.7 / 22.8 ps         166.4 / 15.8 ps
   views, largest gap SS / TT / FF       0.8 / 0.4 / 0.5 ps      0.7 / 0.3 / 0.4 ps
   pair setup at SS, views / flat        274.2 / 275.2 ps        294.5 / 295.4 ps
   pair hold at FF, views / flat         63.9 / 63.6 ps          52.2 / 51.9 ps
   scan chains                           1,440 to 1,448          1,453 to 1,462

The power breakdown counts 9.29 mW on the flops' clock pins and 6.88 mW in the clock tree's buffers, against 9.17 and 6.38 mW in release 1.3, so the spare flops cost about 0.6 mW of clock power at 625 ps. The floorplan check reads 108 clusters, a largest distance of 14.80 um from a site to a cluster and 1.31% of the cell area. The faults target failed the check on each of its three faulty layouts. The hand-off against release 1.3's, built from fc29239, has the abstract (4,326 lines) and the pin file (526 lines) equal. The headroom by unit is in the Physical design notes.

The equivalence proof of the routed netlist against the RTL first had no answer, because the 108 spare flops have no partner in the synthesized netlist. The own proof now takes the free spares out of the routed copy (4a4f544). Sign-off's own ``equiv`` and ``rtl`` needed no setting.
