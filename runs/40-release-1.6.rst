Run 40: release 1.6
===================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 1896a23, with an empty ``build/``, an empty home folder, a system ``PATH`` and the locked limits beside the clone. It rebuilt the block from the RTL, signed off both grades with the release bars, ran every own check, and built release 1.5's hand-off from its commit for the comparison. It exited 0 after 39 minutes.

.. code-block:: text

   SIGNOFF PASS hibiscus_prc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hibiscus_prc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   placement_digest: PASS, the placement matches runs/hibiscus_prc.placement.digest (207705 components, 9 hashes)
   check_floorplan: east window: farthest register 2.56 um along the edge from its pin, ... limit 8.64 um, 0 beyond
   east clock to output                          98.6  u_outbuf.out_data[191]$_DFF_P_/QN -> out_data[191]
   scan_shift: PASS, 8 chains, every bit through
   compare_handoff: hibiscus_prc.lef is equal (4326 lines)
   compare_handoff: hibiscus_prc.pins.csv is equal (526 lines)
   equiv: PASS, .../build/equiv/in/routed.v equals the RTL (79 s)
   stats_proof: PASS, hold band proved by induction and every cover reached on rtl/hib_stats.sv
   stats_proof: PASS, the proof fails on the stuck flag
   27 passed, 0 failed

The release bars applied to both configurations. Goals passed 6 of 6 for the 1.6 GHz grade and 3 of 3 for the 1.47 GHz grade, and the record check 20 of 20 and 19 of 19 against the figures of run 38. The figures equal run 38's: +7.0 and +62.0 ps of setup at SS, +5.4 ps of hold at FF, 106.66 and 101.93 mW, 11,418 um2 of cells and 67,653 synthesized cells. The rebuilt placement equals the committed digest, and the layout and placement pictures equal the committed ones byte for byte, so the clone's tree was clean after the run.

CI (``.ci/run``) on a clean clone of the same commit, with an empty home folder and a system ``PATH``, beside the release run: "19 passed, 0 failed" in 12 minutes.

The commits after 1896a23 change only documents and run records. Tag v1.6 marks 1896a23.
