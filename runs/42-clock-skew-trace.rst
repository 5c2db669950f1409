Run 42: the clock skew of release 1.6
=====================================

``make check-clock`` gave 41.1 ps of skew at SS on release 1.6's routed layout (run 38), against 25.7 ps on release 1.5's (run 34). The tree reports of both layouts were read (``cts.log``, ``reports/cts``, the clock check's pin lists), every clock sink's path was walked back to the ``clk`` pin on the final and the tree-stage databases, and the paths that launch or capture at the SRAMs and the PRU slot registers were timed at SS at both periods and at FF. ``scripts/clock_groups.tcl`` (``make clock-groups``) prints the insertion by group and stops on a layout without a tree, as it did on ``place.odb``.

The registers alone spread over 25.6 ps in release 1.5 and 25.2 ps in release 1.6. The rise comes from the SRAM clock pins, which lay inside the registers' spread in release 1.5 (251.4 to 270.1 ps) and now start at 233.7 ps:

.. code-block:: text

   clock_groups: group                       sinks     min    mean     max cells
   clock_groups: register files, rclk            6   233.7   239.3   249.7 7-7
   clock_groups: register files, wclk            6   234.4   239.4   247.3 7-7
   clock_groups: history SRAM                    1   243.0   243.0   243.0 7-7
   clock_groups: coefficient SRAMs               8   234.0   254.6   266.9 7-8
   clock_groups: u_lane                       1912   249.6   262.2   270.9 8-8
   clock_groups: PRU slot registers           1536   257.5   264.6   274.8 8-8

An SRAM clock passes its gate and one BUFx16f (about 36 ps), a register group's clock its gate and two buffer levels (60 to 95 ps), so an SRAM gate must take the clock about one buffer after the register gates. In release 1.5 every SRAM gate had a buffer of its own ahead of it, and every SRAM pin lay 8 cells from ``clk``. In release 1.6 15 of the 21 SRAM gates (the 12 register-file gates, the history SRAM's and coefficient SRAMs 4 and 5) hang on leaf buffers shared with register gates, 7 cells from ``clk``. The register gates around them had moved: ``u_bcast.g_bank[0]``, ``[1]`` and ``u_stats.u_backoff_gate`` went from about (49, 61) to (35, 44) um, within 10 um of input buffer 0's gates.

.. list-table:: Read clock of ``u_inbuf.g_ram[0]`` at SS
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Driver of the gate
     - ``clkbuf_leaf_28`` (BUFx4, fanout 1)
     - ``clkbuf_leaf_8`` (BUFx12f, fanout 7)
   * - Arrival at the gate's input
     - 198.7 ps
     - 170.6 ps
   * - Arrival at the read clock pin
     - 259.7 ps
     - 233.7 ps

The flow, its hooks, the constraints and the delay-cell script are the same in both releases, and the settings differ only by the port windows. The tree builder stops at its skew bound of 40 ps, and reported 33.2 ps for release 1.6 and 28.4 ps for release 1.5. On the tree-stage database release 1.6's skew read 33.7 ps, with the SRAMs 13.7 ps below the registers, and routing widened it to 41.1 ps. The latest end moved by 1.7 ps only: the PRU slot group's latest register (``g_slot[0].g_feed[5]``, whose gate moved 9 um west) overtook ``u_pru.k10[0]``.

.. list-table:: Worst slack of the paths at these groups, release 1.5 and release 1.6
   :header-rows: 1

   * - Paths
     - SS, 625 ps
     - SS, 680 ps
     - FF, hold
   * - launched by a register file's read clock
     - 198.7, 212.1 ps
     - 253.7, 267.1 ps
     - 166.5, 150.2 ps
   * - captured at a register file's read clock
     - 49.2, 60.3 ps
     - 104.2, 115.3 ps
     - 16.6, 36.7 ps
   * - captured at a register file's write clock
     - 37.5, 18.2 ps
     - 92.5, 73.2 ps
     - 6.6, 5.4 ps
   * - launched by the PRU slot registers
     - 15.1, 19.0 ps
     - 70.1, 74.0 ps
     - 10.5, 8.8 ps
   * - captured at the PRU slot registers
     - 240.6, 160.5 ps
     - 295.6, 215.5 ps
     - 18.7, 22.1 ps

The early SRAM clocks cost setup on paths into the SRAMs: ``u_config.next_set[0]`` to ``u_inbuf.g_ram[0]`` write enable lost 19.3 ps, 17.4 ps of it from the clocks, and coefficient SRAM 4's address went from 21.7 to 13.5 ps at 625 ps. Both stay above the block's worst path (+7.1 ps in the own timing, +7.0 ps in sign-off), and hold gains from the earlier capture. The cause costs no figure that the block is signed off on, so the tree stays as it is.

Not checked: TT, fall edges and the shift mode, and why the tree builder gave every SRAM gate a buffer in release 1.5 and not in release 1.6 beyond its log lines.
