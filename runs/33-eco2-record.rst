Run 33: ECO 2 record
====================

Whole sign-off of ECO 2's layout of run 32 at both grades with ``--record``, one after the other (commit 2e03135; the commits after it change no input of the layout or of sign-off): ``make eco2-signoff-run-fast SIGNOFF_ARGS=--record`` and ``make eco2-signoff-run SIGNOFF_ARGS=--record``. The rows of ``hibiscus_prc_fast-eco2`` and ``hibiscus_prc-eco2`` in ``runs/signoff.csv`` come from this run.

.. code-block:: text

   SIGNOFF PASS hibiscus_prc_fast-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hibiscus_prc-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================ ================= =================
Figure                           625 ps            680 ps
================================ ================= =================
Setup slack at SS                +2.9 ps           +57.9 ps
Hold slack at FF                 +3.6 ps           +3.6 ps
Workload power at TT             106.681 mW        101.953 mW
Cell area                        11,391.5 um2      11,391.5 um2
Cells added, removed, resized,   0, 0, 0, 0        0, 0, 0, 0
moved
Nets rerouted                    91                91
Static IR drop, VDD and VSS      0.92%, 1.12%      0.85%, 1.03%
Wire length                      497,110 um        497,110 um
================================ ================= =================

Every goal passed: no cell added, removed, resized or moved, power at most 110.0 mW and cell area at most 11,391.5 um2. The bench ran the 12 main runs and the 8 extra ones, of which ``hold_counts``, ``hold_floor``, ``budget_zero``, ``hold_settle`` and ``hold_wide`` are new. Mutants: 30 of 30 and 18 of 20 control mutants caught, with the survivors 99 (``u_sched.snap_pass``) and 104 (``close_prologue`` stuck at 0) of release 1.4. Coverage: 100% of lines and 99.7% of branches. ``make eco2-check STEP=power-breakdown`` on the 625 ps run gave 106.681 mW, equal to sign-off's.

The workload power is 0.14 mW below release 1.4's at 625 ps. The workload case changed with the rule, and the difference was not traced further.

Not covered: the DRC deck ran on 56 of the die's 276 windows, which are not known to hold the edit sites; the router's checker found no violation on the whole layout after the change.
