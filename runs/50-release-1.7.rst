Run 50: release 1.7
===================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 96de2c3, with an empty build folder, an empty HOME, the system's PATH and the locked limits beside the checkout. It rebuilt run 49's layout from the RTL, ran the sign-off command at both grades and every own check, and ended with all 38 steps passing after 55 min 28 s:

.. code-block:: text

   SIGNOFF PASS hibiscus_prc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hibiscus_prc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   placement_digest: PASS, the placement matches runs/hibiscus_prc.placement.digest (204911 components, 9 hashes)
   clock_tree: PASS SS insertion 273.6 ps (limit 380), skew 37.2 ps (limit 60)
   column: PASS run column, 115392 words in 4808 records, every empty slot used, chain empty in cycle 115549
   column: PASS run bursts, 19224 words in 801 records, every empty slot used, chain empty in cycle 49767
   column: PASS run offsets, 115392 words in 4808 records, every empty slot used, chain empty in cycle 115557
   write_stil: wrote build/checks/stil/hibiscus_prc.stil, 656728 bytes, sha256 43ab1034e51eb3ca085b0cf6215d0ad6f0f14047fda0b200ffcc5dca80e2ba89, in 2.1 s
   scan_test: PASS, 8 chains, 12 loads, every cell loaded, captured and unloaded as predicted
   compare_handoff: PASS
   equiv: PASS, .../build/equiv/in/routed.v equals the RTL (72 s)
   pru_proof: PASS, 26 of 26 parts proved after 95 s
   signoff: failed: none
   38 passed, 0 failed

Goals passed 6 of 6 at 625 ps and 3 of 3 at 680 ps, and the record items 20 of 20 and 19 of 19. Every figure equals run 49's: setup at SS +7.1 and +62.1 ps, hold at FF +5.9 ps, workload power at TT 107.13 and 102.36 mW, cell area 11,518.2 um2, static IR drop 1.42% and 1.32%, SLVT 12.1% and 724 hold cells. The power breakdown matched sign-off's total. The pictures written by the run equal the committed ones byte for byte, and the checkout was clean afterwards.

The column runs and their five fault runs, the floorplan check and its four faulty layouts, the scan shift, the test protocol with its nine faults and the scan test with its four, the views, the pair and the pair reset, the hand-off with its comparison against release 1.6.1's, the equivalence proof, and the hold band, lane and PRU proofs with their faults all passed.

CI on the same commit, ``.ci/run`` on a clean clone with an empty HOME and the system's PATH, gave "29 passed, 0 failed" in 23 min 49 s beside this run, with ``ci-equiv`` proved in 78 s, and a clean tree afterwards.

Not run: the equivalence jobs ``equiv-lane`` and ``equiv-pru``, which stay undecided. The DRC deck ran on the sign-off command's sample of 56 of the die's 276 windows.
