Run 02: taps beside the blocked channels
========================================

Run 01 placed the full design at -12.5 ps, but the early sign-off run failed its tap rule. The pdn stage had removed every tap that fell under a placement blockage, and so took away the first tap of each row piece east of the input-buffer column and around the output buffer. Cells in those rows then lay over 30 um from a tap.

.. code-block:: text

   fail tapped_rows: 3.0787 % (at most 2), of the rows lie over 30 um from a tap, as a row at (25.65, 2.16)
   fail taps: 1618 cells lie over 30 um from a tap: _5376_ at (27.891, 92.34), ...

The pdn stage now cuts the rows under every blockage before the taps are placed, so each piece of row begins with a tap. The early run then passed.

.. code-block:: text

   PASS  placement    2 of 2 items passed, 13 s
   PASS  sdc          20 of 20 items passed, 168 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 01
     - Run 02
   * - Cells over 30 um from a tap
     - 1,618
     - 0
   * - Setup WNS
     - -12.5 ps
     - -33.7 ps
   * - Setup TNS
     - -20.8 ps
     - -428.6 ps

The new rows moved the placement, and the worst path became lane 3's accumulator into the output adder (``g_lane[3].u_lane.acc_i[24]`` to ``u_outbuf.result[73]``). Its flop drives 14.7 fF with a slew of 193 ps, which is within the library's limit, so repair_design left it alone. Run 04 deals with that.
