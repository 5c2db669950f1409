Run 05: clock tree and hold repair with scan_en free
====================================================

The clock tree is built from the ``clk`` pin over all 11,041 sinks (11,026 scan flops and 15 SRAM clock pins), with the 106 clock gates balanced inside the tree. The SRAM clock pins sit behind their own clock gates, so they hang on the register tree without being taken off it first. They still arrive first, about 40 ps ahead of the latest flop.

.. code-block:: text

   [INFO CTS-0901]  Latency 262.2 - 300.1 ps, skew 37.9 ps, largest slew at a register 35.0 ps, wire 24363 um
   [INFO CTS-0010]  Clock net "clk" has 11047 sinks.
   [INFO CTS-0018]     Created 669 clock buffers.

Hold is repaired at FF with ``scan_en`` left free, so the shift paths from each QN to the next SI are timed with the functional ones. The chains are stitched by location before the tree exists, so neighbours in a chain often lie on different gated branches, and a direct QN to SI connection then misses hold by up to 24 ps. With ``scan_en`` held at 0 only 47 endpoints missed hold. With it free, 2,366 did.

.. code-block:: text

   [INFO RSZ-0046] Found 2366 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5088 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS at SS
     - -32.1 ps
     - -1.9 ps
   * - Hold WNS at FF (scan_en free)
     - -39.9 ps
     - 5.4 ps
   * - Insertion at SS, late derate
     - 275 to 315 ps
     - 275 to 315 ps

Cells and macros grew from 16,178 um2 at placement to 16,941 um2, and the SLVT share of the cells fell from 26.7% to 25.0%, since the hold buffers are LVT. The hold buffers cost about 3 points of utilisation. Reordering the chains after the tree, so that each flop feeds one on the same or an earlier branch, would save most of them. This was not tried.
