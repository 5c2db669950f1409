hibiscus-prc specification
==========================

hibiscus-prc is one copy of the gateway precoder. For every symbol period it maps a cluster of eight beam symbols onto eight feed samples with a precoding matrix, projects each feed onto its power limit, clips the feed amplitude, and refines the result with two rounds of clipping-noise feedback. Eight copies are arrayed in a column on the modulator chip, 64 beams in all, and the feeds drive satellite amplifiers that compress on peaks. The block is hardened as one ASAP7 macro with 15 SRAMs. Since release 1.3 one layout is closed at 1.6 GHz (625 ps) and signed off for two speed grades, 1.6 GHz and 1.47 GHz (680 ps).

The ports, the configuration words and the rules that you can observe at the pins are in the Interface page. This page gives the arithmetic, the schedule inside the block, the memories, reset and test, and the floorplan and clocking.

Function
--------

A vector is eight complex beam symbols s(j), 12-bit Q1.11 I and Q. A coefficient set is a precoding matrix P and a feedback matrix F, each 8 x 8 complex in 16-bit Q2.14. For every feed *f* the block computes:

.. list-table::
   :header-rows: 1
   :widths: 28 47 25

   * - Step
     - Computed
     - Unit
   * - Backoff
     - s'(j) = b(j) s(j)
     - ``hib_bcast``
   * - Pass 0
     - z0 = P s'
     - ``hib_lane``
   * - Projection and clip 0
     - x0 = g(f) z0, e0 = clip(x0, A(f)) - x0
     - ``hib_pru``
   * - Pass 1
     - w1 = F e0
     - ``hib_lane``
   * - Clip 1
     - x1 = x0 + w1, e1 = clip(x1, A(f)) - x1
     - ``hib_pru``
   * - Pass 2
     - w2 = F e1
     - ``hib_lane``
   * - Output
     - y = round(x1 + w2), saturated to -2047 to +2047 in Q1.11
     - ``hib_outbuf``

The final pass is not clipped. Every step is exact integer arithmetic on the raw two's complement values, as below, and the Python reference model follows it bit for bit. ``>>`` is an arithmetic shift right (floor), and sat\ :sub:`n` clamps to the *n*-bit signed range.

Backoff
   s'(j) = (b(j) s(j) + 2\ :sup:`14`) >> 15 for I and Q, with b(j) unsigned Q1.15 and at most 0x8000. The result fits Q1.11 without saturation.

Lanes
   z(f) = sum over *j* of c(f, j) u(j), complex, where u is s' in pass 0 and the noise e in passes 1 and 2, and c is P or F. Each product is 12 x 16 bits and the sum of eight is held exactly in 32 bits (Q7.25). It cannot overflow: every term is below 2\ :sup:`27` in magnitude.

Projection
   x0 = (g z0 + 2\ :sup:`14`) >> 15 for I and Q, with g = min(``gain[f]``, 0x8000). Because g is at most 1.0, \|x0\| stays below 32 and x1 = x0 + w1 below 64, and both fit 32 bits.

Clip
   For x = x0 or x1 (32-bit I and Q) and the threshold A (unsigned Q1.15):

   1. a = x >> 12 for I and Q (20 bits, units of 2\ :sup:`-13`), and m = a\ :sub:`I`\ :sup:`2` + a\ :sub:`Q`\ :sup:`2` (40 bits).
   2. The feed clips when 16 m > A\ :sup:`2`. Otherwise e = 0.
   3. sh is the even number 2 floor(lz / 2), where lz counts the leading zeros of m in 40 bits, and mn = m << sh, so mn lies in [2\ :sup:`38`, 2\ :sup:`40`).
   4. idx = mn >> 34 (16 to 63). The seed table gives y0 = round(2\ :sup:`17` / sqrt(idx + 1/2)) and y0sq = round(y0\ :sup:`2` / 2\ :sup:`15`).
   5. Newton step with A folded in: t = (mn >> 24) y0sq, u = 3 x 2\ :sup:`29` - t, q = A y0, and K = ((q >> 15)(u >> 14)) >> 16. K is A / sqrt(mn / 2\ :sup:`38`) in Q1.15.
   6. Scale: c = (a K) >> (21 - sh / 2) for I and Q, the clipped value in units of 2\ :sup:`-13`.
   7. Noise: e = sat\ :sub:`12`\ ((c - a + 2) >> 2) for I and Q, in Q1.11, the symbols' format, so one multiplier format serves every pass.

Output
   v = x1 + w2 in 33 bits (Q8.25), then r = sat\ :sub:`12`\ (round half to even of v / 2\ :sup:`14`) for I and Q. The sum reaches about 88 at the format limits, past the 32-bit range, so the add is 33 bits. The output is y = max(r, -2047), so a rounded value of -2048 or below leaves the block as -2047 (0x801) and code 0x800 never appears on ``out_data``. The modulator can then negate or conjugate any sample without overflow.

   The symmetric range belongs to release 1.1, whose layout is ECO 1 on the routed layout of release 1.0. Release 1.0 gives y = r, with -2048 (0x800) where release 1.1 gives -2047. The clamp acts on the output of the rounding register, ahead of the output SRAMs and the output register, so the schedule and the latency of 88 cycles are those of release 1.0. The noise samples e keep the full range of sat\ :sub:`12`. The frame power in telemetry is summed from the samples as they leave the block, so it counts 2047\ :sup:`2` for a clamped part.

The seed table has 48 entries (idx 16 to 63) and is generated from the formula in step 4 by the model's table generator. With a seed within 1.6% of 1/sqrt, one Newton step leaves the clipped magnitude within about 0.05% of A for A of 0x8000 and above. For smaller A the steps of K and c dominate, about 0.1% at 0x2000 and 0.4% at 0x0800.

Schedule
--------

The block has eight lanes (``LANES`` = 8), one for each feed. The first full synthesis at eight lanes, with every register kept by name, gave 67,834 cells (commit 3ac56a0, unit counts in the Physical design notes), so the planned size is about 68,000 cells and 15 SRAMs, not 80,000. Four lanes would remove about a third of the cells and move further from 80,000, so eight lanes stay. A four-lane build would need two feeds in each lane and a 48-cycle vector period, and the RTL does not support it. A pass over one vector takes a window of 8 cycles, in which beam or noise sample *j* is broadcast to every lane in cycle *j* of the window. A vector needs three passes, so the vector period is 24 cycles. In every period the lanes run pass 0 of one vector, pass 1 of a second and pass 2 of a third, one window each. A vector keeps its window offset for all three passes, so its passes start exactly 24 cycles apart and the recirculation loop has a fixed length.

The window grid runs from the end of reset. Windows start in the cycles *E* + 8i (i >= 1), where *E* is the first cycle after reset in which a beat can be accepted. A vector accepted in cycle *a* is assigned the start *T*, the cycle in which beam 0 of its pass 0 is in the lane input registers:

   *T* = the first grid start at or after *a* + 6 that is not *T*\ :sub:`v`, *T*\ :sub:`v` + 24 or *T*\ :sub:`v` + 48 for an earlier vector *v*.

Vectors come at least 24 cycles apart, so only the two previous vectors can hold a window, and one of the three grid starts from the first one on is always free. The wait *T* - (*a* + 6) is therefore 0 to 23 cycles.

.. list-table:: Latency, vector accepted in cycle *a* with wait *w*
   :header-rows: 1
   :widths: 55 15 30

   * - Step
     - Cycles
     - Register loaded for cycle
   * - Input capture
     - 1
     - *a* + 1
   * - Input buffer write, read address
     - 1
     - *a* + 2 (read no earlier)
   * - SRAM read data, vector register
     - 2
     - *T* - 2
   * - Backoff multiply
     - 1
     - *T* - 1
   * - Lane input registers, beam 0 of pass 0
     - 1
     - *T* = *a* + 6 + *w*
   * - Passes 0 and 1 with their recirculation
     - 48
     - *T* + 48
   * - Pass 2, beams 1 to 7
     - 7
     - *T* + 55
   * - Lane multiply and accumulate
     - 2
     - *T* + 57
   * - Output add, round and saturate
     - 1
     - *T* + 58
   * - Output register
     - 24 - *w*
     - *a* + 88

``LAT`` is 88, the requirement's limit. The vector with the longest wait (23) reaches the output register straight from the rounding register, and a result with a wait of 22 passes one holding register. Every other result waits in the output buffer SRAM, which is written at least two edges before it is read. The register after the input buffer read is kept because the SRAM's clock-to-output leaves too little of the cycle for the beam select and the backoff multiplier.

Each lane multiplies in one stage and accumulates in the next. The multiply stage forms each of the real and imaginary products from 13 rows: six radix-4 Booth rows of the coefficient for each of its two 12 x 16 terms, and one constant row that collects the offsets of the rows' sign bits. A tree of 3:2 compressors in five levels reduces the 13 rows to two, and no carry is propagated in this stage. The two rows of each product, a sum row and a carry row, add up to the product modulo 2\ :sup:`32`. For every coefficient and sample, bits 31 to 28 of the sum row are 1 and bits 31 to 29 and 2 to 0 of the carry row are 0. Only the constant row has ones above bit 26, and they reach the sum row without meeting another one, while the carries of the tree rise no higher than bit 28. At the low end, the last level never holds two ones in bit 0 or bit 1. The product register therefore holds only the other 54 bits of each product, and the accumulate stage puts the constant bits back as literals. The accumulate stage compresses the accumulator with the two rows and adds the result in 32 bits. The first product of a window forces the accumulator operand to 0 ahead of the compressor, because the two rows are not the product and a clear after the add would lose beam 0 of the window. The accumulators therefore hold the same values in every cycle as with a binary product.

.. list-table:: Lane registers
   :header-rows: 1
   :widths: 38 12 50

   * - Register
     - Bits
     - Contents
   * - ``coef_now``
     - 32
     - coefficient in use, c\ :sub:`I` in bits 15 to 0 and c\ :sub:`Q` in bits 31 to 16
   * - ``coef_next``
     - 32
     - second coefficient of the last word read
   * - ``product_first``
     - 1
     - the product register holds the first product of a window
   * - ``product_sum_i``
     - 28 (27 to 0)
     - sum row of the real product c\ :sub:`I` s\ :sub:`I` - c\ :sub:`Q` s\ :sub:`Q`, bits 31 to 28 are 1
   * - ``product_carry_i``
     - 26 (28 to 3)
     - carry row of the real product, bits 31 to 29 and 2 to 0 are 0
   * - ``product_sum_q``
     - 28 (27 to 0)
     - sum row of the imaginary product c\ :sub:`I` s\ :sub:`Q` + c\ :sub:`Q` s\ :sub:`I`, bits 31 to 28 are 1
   * - ``product_carry_q``
     - 26 (28 to 3)
     - carry row of the imaginary product, bits 31 to 29 and 2 to 0 are 0
   * - ``acc_i``, ``acc_q``
     - 32 each
     - accumulators, the lane's output ``acc``

Their clock gates load the product register only from a valid sample and the accumulators only from a valid product.

Recirculation
-------------

For feed 0, with *T* the cycle in which beam 0 of pass *k* is in the lane input registers:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycle
   * - Beam 7 of pass *k* in the lane input registers
     - *T* + 7
   * - Product register, then last accumulation
     - *T* + 8, *T* + 9
   * - Accumulators copied into the PRU snapshot bank
     - *T* + 10
   * - Noise sample e(0) of pass *k* + 1 in the lane input registers
     - *T* + 24

That is 15 cycles from the last accumulation to reentry, against the requirement's limit of 16. The PRU works through the feeds one per cycle, so feed *f* leaves the snapshot bank in cycle *T* + 10 + f and its noise sample reaches the lane input registers in cycle *T* + 24 + f, as sample *f* of the next pass. Between the snapshot bank and the lane input registers there are 14 edges, which the PRU fills with 13 stages and the broadcast with its replica register:

.. list-table:: PRU stage map (stage 0 is the snapshot bank)
   :header-rows: 1
   :widths: 8 52 40

   * - Stage
     - Work
     - Registers
   * - 0
     - snapshot bank of the eight accumulators, feed counter
     - ``snapshot``, ``select_tag``, ``select_valid``
   * - 1
     - feed select, x store read of x0, gain g(f), or 1.0 on pass 1
     - ``z``, ``prior``, ``gain``
   * - 2
     - z times the upper and the lower byte of the gain, with x0 as one more row on pass 1
     - ``upper``, ``lower``
   * - 3
     - sum and rounding of the two products (x0 + w1 on pass 1), A(f) select
     - ``x``, ``threshold3``
   * - 4
     - x store write, squares of a and A\ :sup:`2` / 16
     - ``square_high``, ``square_low``, ``limit``
   * - 5
     - m and the clip decision 16 m > A\ :sup:`2`
     - ``magnitude``, ``clip5``
   * - 6
     - leading zeros and the even normalising shift
     - ``top6``, ``half_shift6``
   * - 7
     - seed table, A(f) select, and the six low rows of t and q
     - ``y0``, ``y0_square``, ``top7``, ``threshold7``, ``t_low7``, ``q_low7``
   * - 8
     - rest of the Newton products t and q = A y0
     - ``t8``, ``q8``
   * - 9
     - q u as q (3 x 2\ :sup:`15` - ceil(t / 2\ :sup:`14`)), in a high and a low part
     - ``qu_high9``, ``qu_low9``
   * - 10
     - K from the two parts, x store read of a
     - ``k10``, ``a10``
   * - 11
     - a times the upper and the lower byte of K, shift count 21 - sh / 2
     - ``scaled_high11``, ``scaled_low11``, ``scale_shift11``
   * - 12
     - sum of the two products and the shift
     - ``c12``
   * - 13
     - subtract, round and saturate e
     - ``e``
   * - 14
     - broadcast replica registers (the lane input registers)
     - in ``hib_bcast``

Every stage also carries its valid bit and the tag (pass, slot, parity and feed), and the stages from 6 on carry the clip decision and the normalising shift. Stage 3's x is written into the x store at the edge that loads stage 4.

The lane and the PRU may trade stages, but their sum from beam 7 to e(0) is fixed at 17.

Pass 2 results do not enter the serial pipeline. All eight accumulators of pass 2 are added to x1 from the x store in parallel, rounded into the output register bank in cycle *T* + 58 and passed to ``hib_outbuf``.

Frames, sets and banks
----------------------

The rules that you see at the pins are in the Interface page, sections Coefficient sets and Frames. Inside the block each vector carries its set index (4 bits), its frame parity and its window slot through the pipeline. The PRU reads g(f) and A(f) from the bank of the vector's parity, the backoff multiplier reads b(j) from the same bank, and the statistics unit adds the vector's clips and output power to that bank. So the last vector of frame *n* and the first of frame *n* + 1 can meet in the PRU in the order *n*, *n* + 1, *n*, *n* + 1 and still each see their own frame's values.

A set is locked while it is active and in cycles *a* to *a* + 87 of every vector accepted in cycle *a* that uses it. Each set has a lock counter that is loaded with 87 when a vector is accepted on it and counts down. The lane reads of a vector end by cycle *a* + 84, so the counter outlasts them.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 17 8 22 22 31

   * - Use
     - Count
     - Macro
     - Wrapper
     - Word and address
   * - Input buffer
     - 3
     - fakeregfile_128x64
     - ``hib_ram_2p_128x64``
     - one 192-bit vector across the three, address = vector number mod 128
   * - Output buffer
     - 3
     - fakeregfile_128x64
     - ``hib_ram_2p_128x64``
     - one 192-bit result, address = its input address
   * - Coefficients
     - 8
     - fakeram7_128x64
     - ``hib_ram_1p_128x64``
     - one per feed, two coefficients a word, address {set, matrix, pair}
   * - Statistics
     - 1
     - fakeram_256x64
     - ``hib_ram_1p_256x64``
     - 32 frames x 8 feeds, R\ :sub:`f` as in the Interface page

The coefficient SRAMs sit in ``hib_coef``, outside the lanes, so all eight remain whatever ``LANES`` is. Lane *f* reads one word (two coefficients) in every other cycle of its windows, in the even cycles of the grid, and uses it in two cycles. A write waits at most one cycle for an odd grid cycle, so it reaches the SRAM within three cycles of its beat.

The kit ships no usable simulation model for these macros, so the project has its own, with the kit's pin names, in ``tb/models``. A model returns unknown data when a read and a write meet on one address on one edge, so a design that depends on either outcome fails in simulation. The macros have a typical view only, and sign-off derates them by 10%.

Every SRAM clock pin is driven by ``hib_clock_gate``, which opens only for an access. The kit's Liberty charges 1.345 pJ a clock edge, about 4 mW for an ungated pin at 1.47 GHz, and the power sign-off adds 3 mW for every SRAM on top of that.

Reset, modes and test
---------------------

There is one clock, ``clk``, and no asynchronous input, so the block has no clock domain crossings. ASAP7 scan flops have no asynchronous reset, so every register resets synchronously. ``rst_n`` is registered once at the west edge and then by a two-level tree of replicated registers. Data registers behind a valid bit are not reset. Every clock gate is enabled while reset is asserted, so gated registers also take their reset values. The gate's latch passes that enable in the low phase of the cycle in which the replica is set, so a gated register takes its reset value on the same edge as the others.

The minimum reset length is 2 cycles. The west input ignores a beat while either the west register or the last level of the tree holds the reset, and these two copies of ``rst_n`` are two cycles apart. With ``rst_n`` low in cycles *r* to *e* - 1 (Interface, Reset) and *e* - *r* >= 2 they leave no gap, so every beat from cycle *r* to *e* + 2 is ignored and the window grid starts at *E* = *e* + 3. After a 1-cycle reset the beat in cycle *e* falls between them and is taken, and a coefficient write in that cycle can reach its SRAM. The telemetry insertion is held by the same two copies, so after a 1-cycle reset the copy can also take a word in cycle *r* + 2. The Verification page, section Reset runs, shows both lengths. The depth of the tree only delays the reset and does not add to the minimum.

Functional mode holds ``scan_en`` at 0. Scan shift holds it at 1 and runs ``clk`` at 10 ns. Every flop is a scan flop (SDFH, whose QN output inverts the chain) in 8 chains of about equal length, stitched one clock branch at a time from ``scan_in`` on the west edge to ``scan_out`` on the east. Clock gates are the kit's ICG cells behind ``hib_clock_gate``, with the test enable on ``scan_en``. They gate the SRAM clocks, idle lanes, PRU stages, the configuration shadow registers, the statistics accumulators, the word buffer, telemetry queue and backoff gains of the statistics unit, and the slot tags of the scheduler. The RTL ties ``scan_out`` to 0, and the layout flow connects it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Contents
   * - ``hibiscus_prc``
     - top, unit instances and the edge registers
   * - ``hib_reset``
     - reset pipeline and replicas
   * - ``hib_input``
     - capture flops, beat decode, spacing check
   * - ``hib_config``
     - configuration decoder, shadow and telemetry registers, set flags and lock counters
   * - ``hib_inbuf``
     - three input-buffer SRAMs, vector register
   * - ``hib_sched``
     - window grid, slot assignment, pass sequencing, per-vector tags
   * - ``hib_bcast``
     - backoff multiply, symbol or noise select, one replica register per lane
   * - ``hib_lane``
     - coefficient register, 12 x 16 complex multiply in carry-save form, two 32-bit accumulators
   * - ``hib_coef``
     - eight coefficient SRAMs, write slots and read addresses
   * - ``hib_pru``
     - snapshot bank, serial clip pipeline, x store, frame banks of g and A
   * - ``hib_outbuf``
     - output add and rounding, three output-buffer SRAMs, release at ``LAT``, output flops
   * - ``hib_stats``
     - frame banks of power, clips and events, statistics SRAM, backoff update, telemetry queue
   * - ``hib_passthru``
     - north and south registers of both buses, telemetry insertion
   * - ``hib_ram_2p_128x64``, ``hib_ram_1p_128x64``, ``hib_ram_1p_256x64``, ``hib_clock_gate``
     - wrappers of the kit macros and the ICG cell

Floorplan and clocking
----------------------

The floorplan follows the data flow from west to east and is derived in the Floorplan section of the physical design notes, from the cell area of the first synthesis at 64% starting utilisation in a 2:1 outline. The clock enters at the middle of the west edge, and the tree is balanced over every register and SRAM clock pin together. The targets are an insertion delay of at most 380 ps and a skew of at most 60 ps.

The power grid ends on M7, whose straps are the block's supply pins, and M8 and M9 belong to the chip. Static IR drop is judged with the block fed only where an assumed chip M8 grid crosses those M7 pins: six horizontal M8 straps of each rail in the block's height (a pitch of 19.08 um), VDD at 4.77 um above the block's lower edge and VSS 9.54 um above each VDD strap. The pitch divides the block's height, so the grid repeats with the column and every copy sees it at the same offsets. The drop is at most 2% per rail at the workload's power, counting the Liberty power plus 3 mW for each SRAM. That 2% is the block's share, since the chip grid's own drop adds to it.

RTL freeze
----------

The RTL is frozen at commit 3ac56a0. The first whole sign-off of the routed layout (run 08) asked for no RTL change: timing, equivalence, structure, crossings and the bench passed, and its one miss, the static IR drop, lies in the power grid. A later RTL change needs a reason from a report, a review finding or a failing test, and each change has a row in the table below. Releases 1.1 and 1.5 made their changes as metal-only ECOs on the routed layout, and releases 1.2, 1.3, 1.6 and 1.7 made their changes in the RTL and built the block again.

.. list-table:: RTL changes after the freeze
   :header-rows: 1
   :widths: 15 20 65

   * - Release
     - Units
     - Change and reason
   * - 1.2 (first change)
     - ``hib_outbuf``
     - ECO 1 of release 1.1 folded into the RTL: each output sample is clamped to -2047 to +2047 after the rounding register ``u_outbuf.result``, so that ``out_data`` never carries 0x800 (Output). Release 1.1's function is now the product's, and release 1.2 is a new implementation of it. The model, the cases and the testbench take the same patches, and the testbench reads its cases from ``tests/cases``.
   * - 1.2
     - ``hib_stats``, ``hib_sched``, ``hibiscus_prc``
     - Clock gates for the register groups that the workload's power breakdown of release 1.1 found clocked without a gate and almost never loaded. These are the word buffer (``u_stats.buffer_data``, ``buffer_slot``, ``buffer_copy`` and ``buffer_feed``, 300 flops, 0.536 mW of clock-pin power at TT), the telemetry queue (``u_stats.queue_slot`` and ``queue_copy``, 256 flops, 0.471 mW), the backoff gains (``u_stats.backoff``, 128 flops, 0.230 mW) and the slot tags (``u_sched.slot_tag``, 54 flops, 0.095 mW), so 738 flops and 1.332 mW in all. Each gate opens on the group's existing write strobe or while reset is asserted, and the flops keep their own load conditions, so every register holds the same value in every cycle and the function is unchanged. ``hib_sched`` gains a ``scan_en`` input for the test enable of its gate.

   * - 1.3
     - ``hib_lane``
     - The multiply stage ends in carry-save form for the 625 ps grade. The placed trial of release 1.2's RTL at 625 ps had the lane's product register as its worst group, at -7.8 ps for ``product_q`` (44 of 232 endpoints below 0) and -5.6 ps for ``product_i`` (51 below 0), on paths from the broadcast replicas through the multiplier and its carry-propagate adder. The product register now holds two rows of each product (``product_sum_i``, ``product_carry_i``, ``product_sum_q`` and ``product_carry_q``), less the 10 bits of each product that are constant for every input, so 108 flops a lane in place of 58, and the accumulate stage adds them to the accumulator (Schedule). The accumulators hold the same value in every cycle, so the function is unchanged.
   * - 1.3
     - ``hib_pru``
     - Work moved between the 13 PRU stages for the 625 ps grade. In the same trial the gain product (``low_q`` -1.1 ps, ``high_i`` -0.5 ps), the squares (``square_high_q`` -4.6 ps), the Newton products (``q8`` -2.8 ps, ``k10`` -1.5 ps) and the scaling product (``scaled11_q`` -6.5 ps) missed, while the feed select, the seed table and the final sum kept 70 to 340 ps. The gain and the scaling products are now split by bytes over two stages, the pass-1 sum enters the gain product as one more row, the clip is decided on its own difference, the seed stage forms the low rows of t and q, and q u is formed in two parts (stage map under Recirculation). The stage count, the latency and every output in every cycle are unchanged.
   * - 1.6
     - ``hib_stats``
     - ECO 2 of release 1.5 folded into the RTL: the backoff update holds the gain of a beam whose home feed clipped from 1 to ``clip_budget`` times (Interface, Frames). Release 1.5 showed that a beam whose home feed clips a few times in each frame is stepped up and down in turn and never settles. The zero test of the 16-bit count is split over two cycles, as the ECO built it in spare cells: the multiply stage registers four flags per lane, ``multiply_quiet[lane][g]``, each 1 when group *g* of four count bits is zero, with no reset, and ``select_valid`` takes ``multiply_valid && (multiply_over || multiply_quiet == 4'hF)``. The registers are those of the ECO, so release 1.5's routed netlist and this RTL pair register for register.
   * - 1.7
     - ``hib_stats``
     - The telemetry send path fills every empty slot once a record can go out (Interface, Telemetry). The word buffer holds five feeds, so that one word a cycle goes out through the nine cycles of a close in which the statistics SRAM is not read, and the drop step puts the next buffered word on offer unless it belongs to the record that loses its words. The reason is a failing test: the bottom copy of a column of eight lost words at frames of exactly 192 cycles (Verification, Column runs). The buffer adds 75 flops behind its clock gate.
