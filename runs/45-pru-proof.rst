Run 45: the PRU against release 1.2's PRU
=========================================

``make pru-proof`` and ``make pru-proof-faults`` at commit 1d8d356. Release 1.3 moved work between the PRU's stages, and the proof from reset against release 1.2's PRU (``make equiv-pru``) gave no answer in 300 s, or 900 s by hand. The PRU is now compared stage by stage with open tools: the control by k-induction, and the data at each boundary where both units meet, with the stages of moved work made transparent.

.. code-block:: text

   pru_proof: PASS, 26 of 26 parts proved after 106 s
   pru_proof: PASS, rtl/hib_pru.sv equals release d1823a9's PRU in control and in every part of the data
   pru-proof-faults: PASS, each fault fails its part

The clock gates were compared first: 93 registers that both units hold load on the same gate in each, and the 22 registers of one unit alone all lie in stage 2, 7, 9 or 11. The control proof took 3 s. Stages 4, 5, 6 and 13, the banks, the x store, the outputs and 40 gate enables took up to 0.2 s each.

The 32 by 16 products of stages 2 and 3 in pass 0 took four attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - whole products from stage 0, Yices
     - no answer in 300 s
   * - exact byte products shared by both units, Yices
     - no answer in 400 s
   * - byte products cut to free values, on the two units directly
     - no answer in 120 to 900 s with Yices and in 600 s with Z3
   * - each unit against a written reference, then the reference's two forms against each other
     - 0.0 s for each unit, 15 s for the reference

The last result depends on how the problem is written: a near-identical reference took more than 120 s, and a change of Yosys or Yices could leave it without an answer, in which case the target fails. Stages 9 to 10 with whole products, enumerated over ``t8[29:14]``, took about 60 s a case for 65,536 cases, so K is swept instead: every ``q8``, ``t8[29:14]`` and ``t8[13:0] != 0``, 8,589,934,592 runs in 18 s. Stages 11 to 12 first failed on a cut map whose operands were already sign-extended to the product width, which was a fault of the map, and passed at 90 s each for I and Q once the operands were narrowed. One run printed unsat in 0.09 s that could not be repeated, and was not used.

Each of six faulty copies failed its own part: the stage 3 rounding constant, ``t_low7`` cut to 20 bits, K's constant, the round-up bit of stage 9, a sign term of the chunk map and the x-store gate's enable. A first ``t_low7`` fault of 21 bits was proved equal, correctly, since the largest low row is 63 x 31,776 = 2,001,888, below 2^21.

Not checked by a tool: the join of the parts, which rests on the same gates and the control proof's same enables, and the product maps at the PRU's own widths, which were checked at chunks of 2 and 3 bits. Registers that no item has written since reset can differ between the units, as between two copies of release 1.2.
