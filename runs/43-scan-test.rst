Run 43: test protocol and scan test on release 1.6's layout
===========================================================

``make stil``, ``make stil-faults``, ``make scan-test`` and ``make scan-test-faults`` on release 1.6's routed layout (run 40's, equal to the committed placement digest), at commits d69ac27 and b86336f.

The trace found the 8 chains in the routed netlist and wrote the test protocol in 3.9 s. The traced order equals the stitching list's on every chain. Repair had put buffers, hold delay cells and inverter pairs on the shift paths, and no clock inverter:

.. code-block:: text

   write_stil: chain 7: 1463 cells, 13 buffers, 2 hold cells, 12 inverters (12 INV, 0 CKINV), 0 links with an odd inverter count, inversion 1, expected 1
   write_stil: 11681 scan flops in 8 chains, 184 buffers, 85 hold cells, 148 INV and 0 CKINV on the shift paths
   stil_faults: two_chains fails as it must: write_stil: FAIL, chain 5: flop u_pru.g_slot[0].g_feed[5].entry[30]$_DFF_P_ is on chain 3 too
   stil_faults: no_chain fails as it must: write_stil: FAIL, 1 scan flop on no chain: spare_0_0_flop
   stil_faults: PASS, 9 faults, each failed with its own line

Every link between two flops passes an even number of inverters, so only chain 7 (1,463 flops) inverts end to end, and the Integration notes' Test section, which still gave release 1.4's lengths, was corrected.

The scan test loaded 12 patterns (one for each of the 11 bits of a cell's position, mixed per chain, and the complement of bit 0), applied ``capture_625`` after each and unloaded while the next one loaded:

.. code-block:: text

   scan_test: 19019 shift cycles, 24 capture edges, flops enabled 181684 and held 98660 over all edges
   scan_test: 140172 cells checked after load, 274572 captured bits predicted and checked, 136768 unloaded bits compared, 9176 unknown
   scan_test: PASS, 8 chains, 12 loads, every cell loaded, captured and unloaded as predicted
   scan_test_faults: swap fails as it must: ERROR unload of load 0, shift 727: chain_0 cell 734 u_bcast.g_lane[4].replica[1]$_DFF_P_ gives scan_out[0] 0, expected 1
   scan_test_faults: short fails as it must: ERROR load 0: chain_0 cell 732 u_bcast.g_lane[4].replica[18]$_DFF_P_ is 0, loaded 1
   scan_test_faults: inversion fails as it must: ERROR load 0: chain_0 cell 0 u_input.cap_data[0]$_DFF_P_ is 1, loaded 0
   scan_test_faults: scan_en fails as it must: ERROR capture of load 0, edge 1: chain_0 cell 2 u_inbuf.vector[52]$_DFF_P_ is 1, predicted 0

1,445 flops run on the ungated clock and 10,236 behind one of the 110 clock gates. At the launch edge 5,794 to 11,162 flops captured D per load, the rest held. ``capture_680`` gives the same figures, since the simulation has no delays. Both scan targets took 1 min 40 s together on 4 threads.

A first position code made load 0 alternate from cell to cell, which with one inversion per flop hid a chain one cell short until the last cell, so the code bits are mixed per chain. A first file called the macro ``test_setup`` with ``Call``, which IEEE 1450 keeps for procedures, and gave its pattern executions a ``Timing`` statement without a domain. It now uses ``Macro``, names no timing statement, and leaves the outputs unknown on the capture pulse.

Not checked: the 9,176 bits that depend on the coefficient SRAMs' read data, whose model gives an unknown after a write, the functional outputs, for which the file holds no expected data, and any timing, since the simulation runs without delays. The bench fills the SRAMs from a seed, which a tester would not.
