Run 46: release 1.6.1
=====================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 1d8d356, with an empty build folder, an empty HOME, the system's PATH and the locked limits beside the checkout. It rebuilt release 1.6's layout from the RTL, ran the sign-off command at both grades and every own check, and ended with all 36 steps passing after 58 min 17 s:

.. code-block:: text

   SIGNOFF PASS hibiscus_prc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hibiscus_prc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   placement_digest: PASS, the placement matches runs/hibiscus_prc.placement.digest (207705 components, 9 hashes)
   write_stil: wrote build/checks/stil/hibiscus_prc.stil, 652728 bytes, sha256 90e12bbedc11ee9ae118786350b1cb422cc9221ec96e9b19aadc33e40d7608b7, in 2.2 s
   scan_test: PASS, 8 chains, 12 loads, every cell loaded, captured and unloaded as predicted
   compare_handoff: PASS, every file but hibiscus_prc.stil and README.rst is equal
   lane_proof: PASS, every task passed on rtl/hib_lane.sv (split split_cover)
   pru_proof: PASS, 26 of 26 parts proved after 118 s
   pru-proof-faults: PASS, each fault fails its part
   signoff: failed: none
   36 passed, 0 failed

Goals passed 6 of 6 at 625 ps and 3 of 3 at 680 ps, and the record items 20 of 20 and 19 of 19. Every figure equals run 40's: setup at SS +7.0 and +62.0 ps, hold at FF +5.4 ps, workload power at TT 106.66 and 101.93 mW, cell area 11,417.8 um2, static IR drop 1.14% and 1.06%, SLVT 12.3% and 823 hold cells. The clock tree check gave 274.8 ps of insertion and 41.1 ps of skew at SS (run 42 gives the cause). The pictures written by the run equal the committed ones byte for byte, and the checkout was clean afterwards.

The hand-off folder equals release 1.6's, built by ``make handoff`` at 1896a23 in the same run, in every file but the test protocol and the README: the abstract without its writer's line, the three SPEF files without their ``*DATE`` line, the GDS with the dates of its 226 library and cell headers set aside, and the constraints, netlist, Liberty views and pin file byte for byte.

The new steps of the release all passed: the chain trace and its nine faults, the scan test and its four faults, the lane proof with its lemma and covers, the cover fault, the seven faulty lanes of the lemma check, and the PRU proof with its six faults.

A first release run on commit 5c569e1, before the PRU proof joined the steps, also passed all its 34 steps, in 53 min 33 s, with the same figures. CI on commit cbb490f (the code of 1d8d356 and documents) gave 27 passed and 0 failed in 24 min 18 s, while this run was going on beside it.

Not run: the equivalence jobs ``equiv-lane`` and ``equiv-pru``, which stay undecided. The DRC deck ran on the sign-off command's sample of 56 of the die's 276 windows.
