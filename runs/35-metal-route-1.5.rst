Run 35: a metal-only change to release 1.5 from its commit
===========================================================

Release 1.5's commit (9408083) holds release 1.4's cases in ``tests/cases`` and release 1.5's as ``eco/eco2/cases.patch``, while the locked cases are now release 1.5's. This run tried the route that the README gives for a metal-only change to release 1.5: a branch from 9408083, with the locked cases copied into ``tests/cases`` and ``cases.patch`` taken out, signing off the ECO configurations only.

On the branch ``signoff lock`` passed, and ``make eco2-src`` applied the bench, model and RTL patches. ``signoff run signoff/hibiscus_prc_fast_eco2.toml --only lock,design,bench`` then passed all three.

.. code-block:: text

   LOCK PASS
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        15 of 15 items passed, 20 s
   SIGNOFF PARTIAL hibiscus_prc_fast-eco2 (not signed off): 3 passed

The own case check failed on the branch, because ``cases.patch`` also carries the case generator's change, and the unpatched generator gives other gains for the frames case.

.. code-block:: text

   AssertionError: frames: frame 13 gains ['0x5f01', '0x6101', '0x6101', '0x6101', '0x6101', '0x6101', '0x5f01', '0x5f01']
   make: *** [eco/eco2/rules.mk:41: eco2-cases-check] Error 1

With ``cases.patch`` replaced by its generator part alone (the hunk of ``tests/gen_cases.py``, as ``generator.patch``), ``make eco2-cases-check`` and ``make eco2-model-test`` passed: "PASS: every case file matches the generator" and "17 tests, 0 failures". The README's route keeps the generator's part of the patch for that reason.

Not run: the rest of the ECO configurations' sign-off and own checks on the branch, since no change was made there.
