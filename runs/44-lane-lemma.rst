Run 44: the lane's product lemma and the lane proof's covers
============================================================

``make lane-lemma``, ``make lane-proof``, ``make lane-proof-fault`` and ``make lane-lemma-faults`` on the lane of releases 1.3 to 1.6 (``rtl/hib_lane.sv``), at commit 06affb8. Release 1.3 left the lane's proof against release 1.2 with its product lemma assumed, and the ``split`` task had no cover point, so a false lemma would have pruned every trace and left it passing.

The lemma check passed in 84 s:

.. code-block:: text

   lane_lemma: sweep i_first PASS, 268435456 cases in 36 s
   lane_lemma: sweep i_second PASS, 268435456 cases in 39 s
   lane_lemma: sweep q_first PASS, 268435456 cases in 36 s
   lane_lemma: sweep q_second PASS, 268435456 cases in 34 s
   lane_lemma: proof rows PASS in 1 s (exit 0), see build/lane-lemma/proof/rows.log
   lane_lemma: proof constant_row PASS in 0 s (exit 0), see build/lane-lemma/proof/constant_row.log
   lane_lemma: proof compress PASS in 1 s (exit 0), see build/lane-lemma/proof/compress.log
   lane_lemma: proof trees PASS in 1 s (exit 0), see build/lane-lemma/proof/trees.log
   lane_lemma: PASS in 84 s, the product lemma holds for every coefficient and sample of rtl/hib_lane.sv

A sweep pairs one coefficient with one sample, which meet in one tree only, so four sweeps of 2^28 are needed for the four positions, not two. Each sweep reads both trees, and the other tree must give 0.

The proof of ``compress`` as a whole gave no answer: the sum of the whole tree ran out at 600 s with yices and at 300 s with ABC's ``iprove``, and one level (13 rows into 9) at 300 s. The proof therefore shows that each 3:2 group keeps its sum and that ``compress`` equals an explicit table of groups, and that each level of the table passes every row on exactly once is read from it.

The lane proof then passed in 160 s with the lemma checked first:

.. code-block:: text

   lane_proof: split passed in 56 s
   lane_proof: split_cover: lane_proof.sv:103 reached in step 9
   lane_proof: split_cover: lane_proof.sv:104 reached in step 9
   lane_proof: split_cover: lane_proof.sv:105 reached in step 11
   lane_proof: split_cover passed in 3 s
   lane_proof: PASS, every task passed on rtl/hib_lane.sv (split split_cover)

On a lane whose constant row is 1 too large the induction still passed in 10 s, as the vacuity that the covers are for, and no cover point was reached (``split_cover FAIL after 7 s ... 0 cover points reached, 3 not``). With row 0's offset left out, both tasks ran out at 600 s by hand, because deciding that no trace meets the assumption is as hard as the multiplier itself, so the fault target uses the other lane.

.. list-table:: Faulty lanes (``make lane-lemma-faults``, 511 s)
   :header-rows: 1

   * - Fault
     - First part that failed
   * - row 0's offset left out
     - every sweep at zero inputs (``tree_i gives 0x00010000``)
   * - row 9's +1 without ``^ minus_b``
     - every sweep at zero inputs (``0xfffffff0``)
   * - ``rows[12][10]`` as an OR
     - sweeps ``i_first`` and ``q_second`` (``0x00000400`` at a sample of -2048), and the constant row proof
   * - ``rows[2][12]`` coupled to both products' digit 5
     - the row proof alone
   * - ``sum3`` bit 20 giving 0 for three ones
     - every sweep, and the group proof
   * - third level, first group, sum bit 15 as an OR
     - every sweep (sample 170), and the table proof
   * - ``rows_i`` with ``minus_b`` at 0
     - sweep ``i_second``, and the tree proof

Not checked: the step of the table read by eye, and that release 1.2's ``29'(coef_i * sample_i)`` forms the product in 29 bits, which is the reading of the language standard that the lemma's comparison rests on. ``make lane-lemma`` repeats the constant bit proof of ``make lane-constants`` (42 s).
