Run 20: release 1.1's hand-off, built at its commit
===================================================

Release 1.2's hand-off is compared with release 1.1's, so release 1.1's hand-off was built once from its own sources. ``make handoff-compare`` makes it when ``build/handoff-1.1`` is missing. The rule exports commit f172dc4 (v1.1) with ``git archive`` into ``build/release-1.1`` and runs ``make handoff`` there, which rebuilds release 1.0 from its RTL to GDS, applies ECO 1 to the routed database and writes both hand-offs. The run started from an empty ``build/release-1.1`` at commit 7183665 and took 9 minutes on 8 threads.

Every check of release 1.1's ``make handoff`` passed: the abstract against the DEF, the pin order, the stand-alone constraints (largest gap 0.000 ps) and the comparison with release 1.0.

.. code-block:: text

   compare_handoff: hibiscus_prc.lef is equal (4326 lines)
   compare_handoff: hibiscus_prc.pins.csv is equal (526 lines)
   compare_handoff: hibiscus_prc_ss.lib: 319 of 524 pins differ, by up to 5.32 ps, 5 of them with a table of other indices
   compare_handoff: ss: every pin that differs has a net with new parasitics on its worst paths
   compare_handoff: PASS

The folder equals the hand-off of run 16, which was built from a clean clone of b65eed4 for the release of 1.1. Ten of its thirteen files are equal byte for byte. The three SPEF files differ only in the ``*DATE`` line of the header, and the GDS differs only in its time stamps, since KLayout's layout comparison finds the two layouts equal. The rebuild therefore stands for release 1.1's hand-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File of ``build/handoff-1.1``
     - SHA-256, first 16 digits
     - Against run 16
   * - ``hibiscus_prc.lef``
     - 28cd761f5577dc16
     - equal
   * - ``hibiscus_prc.pins.csv``
     - d71e677fbe866250
     - equal
   * - ``hibiscus_prc_ss.lib``
     - eadc9dab6cfda6be
     - equal
   * - ``hibiscus_prc_tt.lib``
     - fa8a435a2dad36a9
     - equal
   * - ``hibiscus_prc_ff.lib``
     - e6355e9036d35f5e
     - equal
   * - ``hibiscus_prc.v``
     - fe16df0250928cca
     - equal
   * - ``hibiscus_prc.func.sdc``, ``hibiscus_prc.shift.sdc``
     - 4c4c22ae09a4abd6, c2391dd85ef62a1f
     - equal
   * - ``README.rst``
     - 0550b3e814483b6f
     - equal
   * - ``hibiscus_prc_ss.spef`` (TT and FF are the same file)
     - 587d69bd07290c2c
     - equal but for the date
   * - ``hibiscus_prc.gds``
     - 2cb9d36697b76f99
     - same layout, other time stamps

The comparison of release 1.2 with this folder is in run 22.
