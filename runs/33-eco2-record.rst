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

Hold at FF of releases 1.4 and 1.5
----------------------------------

Added with release 1.6. Sign-off gave +2.512 ps of hold at FF for release 1.4 (run 30) and +3.573 ps for release 1.5, while the own timing gives +2.6 ps on both layouts. The worst path is the same in both: ``in_data[59]`` through its port buffer (11.1 ps) and a delay cell (34.4 ps) to ``u_input.cap_data[59]``, 46.40 ps of data, captured with a late clock of 176.79 ps. Only the launch side moved.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - Release 1.4
     - Release 1.5
   * - Register that the port budgets count from
     - ``u_pru.g_slot[1].g_feed[0].entry[59]``
     - ``u_stats.select_min[1][15]``
   * - Its early clock arrival at FF
     - 145.55 ps
     - 146.61 ps
   * - Mean register arrival at FF
     - 157.9085 ps
     - 157.9210 ps
   * - Worst hold at FF
     - +2.512 ps
     - +3.573 ps

The constraints set every port budget from ``at_mean_arrival clk``, which names the register whose clock arrival, midway between early and late, lies nearest the mean over all 11,673 registers. ECO 2 rerouted no clock net, but 70 clock nets gained up to 0.4 fF from the new wires beside them, which moved the arrival of 3,936 registers by up to 0.43 ps and the mean by 12.5 fs. That was enough to change the nearest register, and the hold figure moved by the difference of the two registers' early arrivals (1.06 ps), though neither register's own arrival changed. In release 1.4, 47 registers lie within 0.01 ps of the mean, with early arrivals from 145.24 to 147.23 ps, so this figure can land anywhere in a band of about 2 ps. At SS and TT sign-off also took another register on each layout, which moved hold there from 15.9 to 13.6 ps and from 5.7 to 5.6 ps.

The inputs of the two sign-off configurations were compared item by item. Both include the same locked limits and power file, read the same SDC files with the same mode variables (``CLOCK_PERIOD_PS`` = 625), the same Liberty files and derates, and extract the parasitics by the same script. The release 1.5 configuration adds the frozen table, the extra hold cases and the cell change goals, and names the patched sources, none of which feeds timing. The DEF is the only timing input that differs, and the timing scripts that sign-off wrote for the two runs are the same once their paths are made equal.

The own timing gives +2.6 ps on both layouts because its timer picks other registers for the budgets (``g_lane[2].u_lane.coef_next[19]`` and ``u_stats.g_bank[1].bank_events[5][6]``). With the same SPEF, SDC and derates, the two timers' register arrivals differ by -0.016 to +0.078 ps, more than the femtoseconds that decide the nearest register. With the reference register fixed by hand in the open timer, each layout gives each register's figure to the femtosecond (2.5116 ps with ``entry[59]`` and 3.5730 ps with ``select_min[1][15]`` on both). That timing script was run by hand and is not kept. The own hold figure at FF on the input ports therefore can't predict sign-off's to better than about 1 ps, and the Own sign-off checks list it as a known gap.
