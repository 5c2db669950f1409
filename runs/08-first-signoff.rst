Run 08: first whole sign-off
============================

The routed layout of run 07 (commit d61495e, sign-off configuration of commit 6e577f7) had its first whole sign-off run in both modes, ``signoff run signoff/hibiscus_prc.toml``. It took 25 minutes. Every check of function, logic, timing, layout and decks passed except three.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1414 s
           fail drop/VDD: 3.1103 % (at most 2), 21.8 mV at u_coef.g_feed[1].u_ram.u_ram (84.824, 103.68)
           fail drop/VSS: 3.6774 % (at most 2), 25.7 mV at u_coef.g_feed[5].u_ram.u_ram (84.824, 12.576)
   FAIL  sdc          18 of 20 items passed, 1492 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
           fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hibiscus_prc: run once with --record, and commit it
   SIGNOFF FAIL hibiscus_prc (not signed off): 26 passed; failed: ir, sdc, record

The sdc failure is a gap in the limits: they name ``in_*`` and ``out_*`` but not the scan ports, which also sit on the west and east edges. The configuration now holds ``scan_in*`` and ``scan_out*`` to the west input and east output budgets in functional mode. The record failure only asks for a first recorded run.

The IR drop misses on both rails at the coefficient SRAMs along the north and south edges. The middle of the block drops 3 to 4 mV, the band within 20 um of the north edge up to 19 mV on VDD, and the band along the south edge as much on VSS. The assumed chip grid puts its last VDD strap 19 um below the north edge and its first VSS strap 21.6 um above the south edge, and the SRAMs there are fed only along the 0.544 um M7 straps. The item stands in the pending list. The next layout should widen the M7 straps or add M6 across the edge bands, and it has not been tried yet.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 08
     - Limit
   * - Setup slack, func SS
     - +1.9 ps
     - 0
   * - Hold slack, FF
     - +6.3 ps
     - 0
   * - Clock latency, skew (sign-off)
     - 259 ps, 26.6 ps
     - 380 ps, 60 ps
   * - Power (workload)
     - 105.5 mW, of which SRAMs 64.3 mW
     -
   * - IR drop VDD, VSS
     - 3.11%, 3.68%
     - 2%
   * - DRC, LVS, routing
     - 0, pass, 0 violations
     -
   * - Mutants, coverage
     - 28 of 30 and 18 of 20, 100% of lines
     - 26, 14, 90%

Checks not run in this record: the timing views and the pair, which are the project's own (Own sign-off checks).
