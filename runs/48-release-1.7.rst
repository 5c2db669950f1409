Run 48: release 1.7, first release run
======================================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 1a15af9, with an empty build folder, an empty HOME, the system's PATH and the locked limits beside the checkout. It rebuilt run 47's layout from the RTL, ran the sign-off command at both grades and every own check, and ended after 69 min 48 s with 37 of its 38 steps passing:

.. code-block:: text

   SIGNOFF PASS hibiscus_prc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hibiscus_prc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   placement_digest: PASS, the placement matches runs/hibiscus_prc.placement.digest (204393 components, 9 hashes)
   clock_tree: PASS SS insertion 290.8 ps (limit 380), skew 38.1 ps (limit 60)
   column: PASS run column, 115392 words in 4808 records, every empty slot used, chain empty in cycle 115549
   column: PASS run bursts, 19224 words in 801 records, every empty slot used, chain empty in cycle 49767
   column: PASS run offsets, 115392 words in 4808 records, every empty slot used, chain empty in cycle 115557
   write_stil: wrote build/checks/stil/hibiscus_prc.stil, 656728 bytes, sha256 a005f750d2a64c1ec70a9b3772002b03596c7af428d391dbfc038b6168e610ed, in 1.8 s
   scan_test: PASS, 8 chains, 12 loads, every cell loaded, captured and unloaded as predicted
   compare_handoff: PASS
   equiv: routed against synthesized: PASS (5 s)
   equiv: eqcheck: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 682 s; no-proof no relation between the registers was found
   equiv: FAIL, synthesized against the RTL: no answer within the budget (699 s)
   pru_proof: PASS, 26 of 26 parts proved after 95 s
   signoff: failed: equiv
   37 passed, 1 failed

Goals passed 6 of 6 at 625 ps and 3 of 3 at 680 ps, and the record items 20 of 20 and 19 of 19. Every figure equals run 47's: setup at SS +7.5 and +62.5 ps, hold at FF +5.6 ps, workload power at TT 107.65 and 102.84 mW, cell area 11,514.9 um2, static IR drop 1.15% and 1.07%, SLVT 12.3% and 828 hold cells. The power breakdown matched sign-off's total (107.649 mW). The pictures written by the run equal the committed ones byte for byte, and the checkout was clean afterwards.

The column runs and their five fault runs, the floorplan check and its four faulty layouts, the scan shift, the test protocol with its nine faults and the scan test with its four, the views, the pair and the pair reset, the hold band, lane and PRU proofs with their faults, and the hand-off with its comparison against release 1.6.1's all passed. The test protocol has 8 chains of 1,465 to 1,472 flops, with 236 inverters, 209 buffers and 106 hold cells on the shift paths; chains 0, 2 and 4 invert end to end.

The own equivalence step failed. Its first step, the routed netlist against the synthesized one, passed. Its second, the synthesized netlist against the RTL, found no relation between the registers within its search budget of 900 s on 8 threads, where release 1.6's synthesis took 79 s (run 40). The sign-off command's own ``equiv`` (6 of 6) and ``rtl`` checks passed at both grades, the latter with 467 of 36,810 compare points resting on 20,000 random cycles. The same job with a search budget of 3,600 s on run 47's netlist also ended without a relation, after 2,299 s of search.

The cause lies in the RTL. The read index of the five-entry word buffer has 3 bits, and its three unused codes read past the last entry of the buffer arrays, which the reference gives as x. A relation by register names then fails in those unreachable states, and the search found no invariant that excludes them. Two trial syntheses on scratch copies were each proved in under 90 s on 7 threads: one with every index reduced modulo 5 (88 s), and one with the earlier RTL and a four-entry buffer (89 s). Commit 43f45dd takes the first, and run 49 built the layout again, so release 1.7 is not this run's layout.

Not run: the equivalence jobs ``equiv-lane`` and ``equiv-pru``, which stay undecided. The DRC deck ran on the sign-off command's sample of 56 of the die's 276 windows.
