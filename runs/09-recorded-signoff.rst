Run 09: recorded sign-off
=========================

The same routed layout as run 08 (commit d61495e) was signed off again with the configuration of commit 8d76cd6, which holds the scan ports to the west and east budgets in functional mode, and with ``--record``, which wrote the main figures to ``runs/signoff.csv``. The verdict is open on the IR drop alone, which stands in the pending list.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 538 s
   PASS  sdc          20 of 20 items passed, 1699 s
   OPEN  ir           0 of 2 items passed, 1589 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hibiscus_prc (not signed off): 27 passed; open: ir

Every figure equals that of run 08: setup slack +1.9 ps at SS, hold slack +6.3 ps at FF, 105.5 mW, IR drop 3.11% on VDD and 3.68% on VSS. The IR drop has had a diagnosis (Run 08) and no fix yet.
