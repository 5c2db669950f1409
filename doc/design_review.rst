Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each row below gives the failing case, its severity, what the design now does about it, and the bench run (``+test=NAME``) or layout run that covers it. Bench runs are described in the Verification page. Rows R17 to R20 come from a second review of the plan, rows R26 to R29 from the review of ECO 1 (release 1.1), rows R30 to R34 from the review of the plan of release 1.2, rows R35 to R37 from the review of the plan of release 1.3, rows R38 to R42 from the review of the plan of release 1.4, rows R43 to R47 from the review of the plan of release 1.5, rows R48 to R54 from the review of the plan of release 1.6, and rows R55 to R62 from the review of the plan of release 1.6.1.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Vector beats at 0, 24, 48, then 78, 102, 126 fell off a grid set by the first vector, and every later vector was dropped. Accepting any beat gave a wait of up to 23 and a latency of 91.
     - serious
     - Any beat at least 24 cycles after the previous one is accepted. The grid runs from the end of reset, the wait is padded to 23 and ``LAT`` is 88 (Specification, Schedule).
     - ``spacing``, ``workload``
   * - R2
     - At full rate the last vector of frame *n* and the first of *n* + 1 meet in the PRU as *n*, *n* + 1, *n*, *n* + 1, so one bank of g and A clipped the older vector with the new threshold.
     - serious
     - Each vector carries its frame parity. g, A, b and the statistics have two banks selected by it (Interface, Frames).
     - ``frames``
   * - R3
     - A gated register sees no edge during reset unless its gate opens, so from an all-ones start the next-set register read 15 and a pipeline was never emptied.
     - serious
     - Every clock gate is enabled while reset is asserted. The minimum reset length is 2 cycles (Specification, Reset, modes and test).
     - ``no_config`` on netlists from all ones (gate-level simulation), four-state check
   * - R4
     - Eight back-to-back coefficient beats to one feed outran the SRAM's write slots, with no way to stall the sender.
     - serious
     - Rate rule: a write for a feed in the cycle after another is refused and counted (event 5). Writes use the cycles that the lanes do not read.
     - ``coef_burst``
   * - R5
     - Writes to the active set were refused, so after reset set 0 could not be loaded, and a refused rewrite left a mix of old and new words.
     - serious
     - No set is active after reset. A set is selectable only after a commit with no stale words. A start-of-frame naming a set that is not selectable keeps the current set (event 2).
     - ``sets``
   * - R6
     - A copy held in reset drove 0 on the timing bus and erased telemetry from the copies above.
     - serious
     - The north and south registers have no reset, and only the telemetry insertion logic is reset.
     - ``passthru``, pair timing run
   * - R7
     - With s = -1 - 1j, P = -2 + 1j, F = -2 + (2 - 2\ :sup:`-14`)j, g = 1 and A = 0.5, Re(x1 + w2) = 88 - 2\ :sup:`-10`, which wrapped in a 32-bit add and gave 0x800 for 0x7FF.
     - serious
     - The output add is 33 bits and g is at most 1.0.
     - ``overflow`` on RTL and netlists
   * - R8
     - The kit charges about 4 mW for each ungated SRAM clock pin, and sign-off adds 3 mW for each SRAM, about 130 mW against a grid sized for 45.
     - serious
     - Every SRAM clock is gated. The grid is sized for Liberty power plus 3 mW for each SRAM, with an M7 strap over every SRAM.
     - sign-off run 08: SRAM power 64.3 mW of 105.5, IR drop 3.11% and 3.68%, pending
   * - R9
     - Between abutted copies at FF only about 27 ps of hold margin remain before skew.
     - serious
     - The north input and south output minimum delays are at most 0, so each copy repairs its own share of the pair's hold.
     - ``make pair``: abutted hold +56.1 ps at FF, south group clocked 0.8 ps before the north group below
   * - R10
     - With the SRAM inside the lane, four lanes kept four coefficient SRAMs and half of the sets.
     - minor
     - The eight coefficient SRAMs sit in ``hib_coef``.
     - trial synthesis counts 15 macros
   * - R11
     - With the grid started by the first vector, a coefficient write just before it could meet the first read of its SRAM.
     - minor
     - The grid runs from the end of reset.
     - ``config_edge``
   * - R12
     - A four-vector frame lasts 96 cycles while eight copies send more words than that, so the lowest copy's history was overwritten unreported.
     - minor
     - The Interface page gives the shortest fully reported frame (192 cycles for eight copies) and counts every lost record (event 7). The send path uses every empty slot once a record can go out, so a column of eight delivers every record at frames of exactly 192 cycles.
     - ``telemetry``, ``make column`` and ``make column-faults`` (run 50)
   * - R13
     - The locked goals of 24 and 88 cycles hold only at eight lanes.
     - minor
     - The design is built at eight lanes, so the goals stand.
     - ``workload`` figures and the goals check
   * - R14
     - The first latency table left out the register after the input buffer read.
     - minor
     - The table counts it, and ``LAT`` is 88.
     - ``workload`` figure ``latency_cycles``
   * - R15
     - Five dependent multiplies filled the 13 PRU stages exactly.
     - minor
     - The one-stage lane multiply gives the PRU 14 stages. A(f) is folded into the second Newton product.
     - PRU synthesized and timed alone
   * - R16
     - Three register files stacked take 100.8 um, with no room for halos in a core about 103 um tall.
     - minor
     - Two columns below a core height of about 105 um.
     - floorplan check script
   * - R17
     - A committed set is partly rewritten and then selected, or its last write lands after a start-of-frame that selects it, so a frame runs on a mix of words.
     - serious
     - A write clears its set's selectable flag when its beat is decoded. A commit is judged after every earlier write and is rejected while any word is stale.
     - ``sets``
   * - R18
     - A result with a window wait of 22 was written into the output buffer on the edge that reads it.
     - serious
     - Results with a wait of 22 or 23 bypass the SRAM. The SRAM models return unknown data when a read meets a write to one word on one edge.
     - ``spacing``, ``workload``
   * - R19
     - b(j) had one bank, so a vector of frame *n* with a long wait could be scaled with frame *n* + 1's gains.
     - serious
     - b(j) has two banks selected by the vector's parity, loaded at the frame start.
     - ``frames``
   * - R20
     - Vectors after reset with no active set had no defined result.
     - minor
     - They are dropped and counted (event 1) until a start-of-frame selects a committed set.
     - ``no_config``, ``reset``
   * - R21
     - The outline was sized from the first synthesis (75,434 cells), so the frozen netlist (67,834 cells) started near 61% in it, not at the planned 64%.
     - minor
     - The outline is derived again from the frozen netlist: a core of 224.64 x 110.16 um (63.3%) in a die of 228.96 x 114.48 um. Stacked SRAMs share one halo, so the column of three input-buffer SRAMs still fits.
     - floorplan check script, run 11
   * - R22
     - The assumed chip M8 grid (21.6 um a rail) did not divide the block's height, so each copy in the column saw the feed rows at another phase, and it left about 20 um unfed at the north and south edges. The M7 straps stopped at every SRAM, so no feed reached the M7 over them, and the IR drop was 3.11% on VDD and 3.68% on VSS.
     - serious
     - Six M8 rows of each rail in the block's height (19.08 um), stated in the Integration notes. M7 straps every 5.4 um run on over the SRAMs and are all supply pins.
     - IR drop of run 11 (0.85% and 1.07%)
   * - R23
     - Chains stitched by location crossed between clock gate branches at almost every column, and 5,737 hold buffers went in, most on shift paths.
     - minor
     - Each clock branch is stitched in one piece, with 92 crossings in all; 3,706 hold buffers remain.
     - scan shift simulation, run 11
   * - R24
     - The flow's timing of the routed layout read -0.9 ps where sign-off read +1.9 ps, because the router's own extraction reads about 9% more capacitance and no via resistance.
     - minor
     - The flow extracts in the open timer with the kit's via resistance and times one corner a session; it reads +6.4 ps against sign-off's +6.3 ps.
     - run 11, routing rules check
   * - R25
     - The proof of the routed netlist against the RTL had no answer in 900 s or 3,000 s on 36 points of the PRU gain product.
     - minor
     - The proof is made in two steps, the routed netlist against the synthesized one gate to gate and the synthesized netlist against the RTL from a kept certificate; it passes in 28 s.
     - equivalence proof in CI (run 11 layout)
   * - R26
     - A clamp ahead of the rounding register adds a zero detect of ten bits and an OR to paths that have 18 to 34 ps of setup slack at SS in the layout of release 1.0.
     - serious
     - The clamp acts on the register's outputs, which reach the output registers and SRAMs with about 300 ps to spare. The register keeps its next state, so every other register's function is unchanged.
     - runs 14 and 15, +94.3 ps through the ECO cells
   * - R27
     - Moving every load of bit 0's QN net to the clamped bit also moves the scan input of the next flop in the chain, so the chain would shift the clamped value and no longer equal a plain shift register.
     - serious
     - The ECO moves only the functional loads and leaves each scan input, also one behind a buffer chain, on the register's own net.
     - scan shift simulation and equivalence with ``scan_en`` at 0, runs 15 and 16
   * - R28
     - The frame power in telemetry is summed from ``out_data``, so a clamped sample counts 2047\ :sup:`2`. A model that clamps only the output words would mismatch every record that holds a -2048 sample.
     - minor
     - The model sums the power of the clamped samples, and the Specification and Interface page say so.
     - ``+test=overflow`` (frame powers of the clamped samples)
   * - R29
     - A rounded value of exactly -2048 and one below it both reach the clamp as 0x800, but only the saturating twin of ``+test=overflow`` drove that code in release 1.0, on the real part alone.
     - minor
     - The run drives rounded values of -2100, -2049, -2048 and -2047 on I and on Q of every feed through a diagonal set, and the testbench fails any run that puts 0x800 on ``out_data``.
     - ``+test=overflow``, every run
   * - R30
     - The first power budget of release 1.2 counted the SRAMs' 1.93 mW of leakage a second time among the standard cells, so a cut to 101.5 mW needed over half of the clock tree at a workload whose lanes and PRU run every cycle.
     - serious
     - The power breakdown puts SRAM leakage with the SRAMs and names flop clock pins, the tree and logic as the recoverable power. The goal is 103.0 mW, since the estimate written before the measures (-2.59 mW) does not reach below it.
     - run 17 (breakdown and estimate), run 22 (``power_mw``)
   * - R31
     - A hold repair that picks one buffer type for every pin builds chains of about 1.8 small buffers a pin, and with the delay cells allowed it takes the largest everywhere, which saves little area and can break setup on pins with little slack.
     - serious
     - A scripted step gives each end that misses the hold target one delay cell, the smallest that meets it, and keeps it only where the pin keeps 5 ps of setup slack at SS. Hold repair then mends only the ends that still miss, without padding. The recovery stage on the routed layout sizes cells down for area.
     - runs 18 and 22, ``make hold-cells`` and ``cell_area_um2``
   * - R32
     - The SRAM clock pins already arrive first, so advancing them uses the skew limit, whose spread has varied from 35.6 to 42 ps between layouts.
     - serious
     - The SRAM clock is not advanced. The rebuild's skew at SS was 40.1 ps with the SRAM pins first, and a 10 ps advance would have left under the 14 ps to be kept in hand. The release layout's skew of 33.0 ps would leave room, but the advance could save at most the 229 hold cells on SRAM inputs, under 0.04 mW, so it was not tried. The delay cells cover the SRAM inputs' 50 ps of hold.
     - run 17, ``make check-clock`` in run 22
   * - R33
     - The locked testbench is release 1.1's, so a rebuild of release 1.0 or 1.1 at its own commit fails the lock comparison.
     - serious
     - The fold of ECO 1 was the first change of release 1.2, and the README says that such a rebuild fails the lock comparison alone.
     - ``signoff run --only lock`` at commit b9fc143, and CI at every landing after it
   * - R34
     - The SLVT share is a ratio, so removing about 1,850 LVT hold cells alone lifts 20,117 SLVT cells from 26.0% to 26.6%.
     - minor
     - The goal is a count and a share, at most 20,117 SLVT cells and 26.0%, both checked by ``make check-vt``. The recovery stage moves SLVT cells to LVT where setup slack allows.
     - run 22, ``make check-vt``
   * - R35
     - With the product in two rows, a clear mux after the 32-bit add can give only acc + S + C or a constant. Beam 0 of window w + 1 reaches the accumulator in the cycle after beam 7 of window w, so a window sum of 3.0 followed by e(0) = 0.5 and F(0,0) = 1.0 gives 3.5 or 0 in place of 0.5, in every vector. Rows kept at the tree's own width and sign-extended apart can also be wrong by 2\ :sup:`29`.
     - serious
     - The clear forces the accumulator operand to 0 ahead of the 3:2 compressor, acc_next = (clear ? 0 : acc) + S + C, and the rows are formed modulo 2\ :sup:`32` (Specification, Schedule).
     - every bench run on the RTL and the routed netlist (sign-off ``bench`` and ``gatesim``), whose vectors each have a nonzero beam 0 term after a nonzero window; ``make equiv-lane`` on a lane with the clear after the add ends in a difference
   * - R36
     - The carry-save lane holds two rows where release 1.2 holds the product, and the rebalanced PRU holds partial results in its stage registers. With free register values (S = 1, C = 0, P = 0) the old accumulator's next state is acc and the new one acc + 1, so a proof that pairs registers with release 1.2's RTL fails.
     - serious
     - The routed netlist is proved equal to the new RTL, as before. The change is shown by the locked testbench and by sequential proofs from reset where the tools decide them. The Verification page says which change has which proof, and lists the undecided ones.
     - ``make equiv``, sign-off ``equiv`` and ``bench`` in run 26, ``make lane-proof`` (run 44) and ``make pru-proof`` (run 45), while ``equiv-lane`` and ``equiv-pru`` stay undecided (Verification page)
   * - R37
     - ``rst_n`` and ``scan_in*`` carry the 270 ps west budget and ``scan_out*`` the 300 ps east budget in ``func``, so at 625 ps a chain's last flop, placed by stitching order, has 305 ps for clock to output where it had 360 ps. ``out_data[133]`` already kept only 41.2 ps at 680 ps with its register far from its pin.
     - minor
     - The ``rst_n`` capture register and the first and last flop of each chain join the port bands, and the floorplan check holds them there (Physical design notes, Port bands).
     - ``make check-floorplan`` and ``check-route``, sign-off port timing at 625 ps, runs 25 and 26
   * - R38
     - A spare gate 15 um from the net it mends adds about 31 ps of its own and about 18 ps on the driver at SS, about 50 ps with the derate, while the recovery stage leaves most paths near 8 ps at 625 ps. A one-gate fix in a lane or the PRU then fails the 1.6 GHz grade and passes the 1.47 GHz one, and a rehearsal that leaves the spare outputs open passes whatever the timing.
     - serious
     - The Physical design notes give each unit's share of setup endpoints with at least 50 ps at SS at 625 and 680 ps (``make headroom``). The rehearsal cuts a pair of spare inverters into two live nets, one in a unit with headroom and one in a lane or the PRU, which keeps the function, and times both grades at SS and FF with equivalence.
     - ``make headroom`` in the release run, the rehearsal (run 29)
   * - R39
     - No routed database or GDS is committed, so a metal-only change works on a layout rebuilt from the release commit, and the frozen check compares only with that rebuild. A rebuild that moves one cell or one fill cell, on another tool version or thread count, passes the frozen check, routing, DRC and LVS, and the new metal masks would not match the base layers that were shipped.
     - serious
     - A placement digest of every instance (name, master, status, place and orientation, fill and taps included, with counts by kind) is committed at release, and a change compares the rebuilt base with it and stops before any edit on a difference (Physical design notes, Metal-only changes).
     - ``make digest`` in CI and in the release run, the rehearsal's comparison ahead of its edit (run 29)
   * - R40
     - A spare flop with its clock tied and no scan can't be used within the requirements. A fix that takes it leaves full scan, and a clock tied low means a tree edit, which breaks a kept clock tree and lands the sink on whatever leaf is near, often a gated lane or PRU branch.
     - serious
     - The spare flop is an LVT SDFHx1 with D tied low and SE on ``scan_en``, stitched into the nearest chain and clocked from an ungated leaf of the tree. The 108 spare flops add 0.49 mW of clock power (run 27).
     - ``make check-floorplan`` on the routed layout (every spare flop in a chain, on an ungated clock), ``make scan-shift``
   * - R41
     - About 70 clusters of 1.3 um2 are 0.8% of the cell area and reach only about 17 um over the rows of standard cells, short of the 15 um that a spare gate's delay allows.
     - minor
     - A grid of 15 columns and 8 rows at 14.98 x 13.77 um, whose pitches add to under 30 um, with 108 clusters where free sites lie within half a pitch: 149.6 um2, 1.31% of the cell area, at most 14.80 um from any site (Physical design notes, Spare cells).
     - ``make check-floorplan`` (count, share and largest distance), CI and the release run
   * - R42
     - dont_touch on every spare stops the tree builder, because the spare flops are sinks of the clock.
     - minor
     - Only the spare gates and tie cells are dont_touch. The spare flops are free for the tree builder, and the recovery stage holds them by name with the port cells, so no step sizes them.
     - the flow's tree stage (11,688 sinks with the 108 spare flops), ``make check-floorplan`` on the routed layout (every spare on its master)
   * - R43
     - The floorplan check requires every spare gate input on its cluster's tie net, every output open, every spare flop's D on the tie net, and a flop's output to reach only the next flop of its chain. ECO 2 drives 36 gate outputs and 8 flop inputs and sends 8 flop outputs into the qualifier, about 50 faults of exactly the kinds that the faults target plants, so no own check of release 1.4 could pass on the change.
     - serious
     - The change stage writes the list of the spares in use, with each pin that it moved and each flop's register (``spares_used.tsv``). With ``--used``, the floorplan check holds a listed gate's pins on the listed nets and a listed flop to one chain successor, and keeps release 1.4's rules for every other spare. The faults target plants a free spare joined to a live net, a listed output on another net, a listed input back on the tie net and a second chain successor.
     - ``make eco2-check STEP=check-floorplan``, ``check-route`` and ``check-floorplan-faults`` on the change, in CI and the release run
   * - R44
     - Synthesis keeps the RTL's register names, so the patched netlist holds ``multiply_quiet`` where the layout holds ``spare_<c>_<r>_flop``. A rename in the layout would count as a cell removed and added and change the digest, and unpaired, the proof ends INCONCLUSIVE (unmatched registers) against both RTLs.
     - serious
     - The proof's copy of the routed netlist alone gives each spare flop in use its register's name from the stage's list, and each flop's D carries the RTL value, so the registers pair as they are (Tools, ``equiv.sh --rename``).
     - ``make eco2-equiv``; sign-off ``equiv`` and ``rtl`` on the change
   * - R45
     - A 16-bit zero test needs 15 two-input gates for each lane, and only 13 free two-input gates and 2 flops lie within 15 um of the count nets, so half of the gates come from clusters 15 to 30 um away. At 40 to 60 ps a level, four levels in the comparison's cycle take 160 to 240 ps, where the count nets arrive with 110 to 200 ps left. The count nets also feed the budget comparison, whose paths have 11 to 25 ps at 625 ps.
     - serious
     - The survey and the estimate stand in the change's README ahead of the first run. The test is split over two cycles: four zero flags of four bits each, two levels from the count nets, are registered in spare flops, and two NOR2, a NAND2 and an AOI22 or OAI22 join them in the next cycle. The gates that tap the count nets are taken most critical net first, by that net's driver.
     - ``make eco2-survey``, runs 31 and 32
   * - R46
     - With the select-stage registers paired, the next state of the backoff gains and the clock gate's enable are the same in both RTLs. They differ at ``select_valid``'s D, so a failing case that expects a difference at the outputs or at the gains looks at the wrong points.
     - minor
     - The proof against release 1.4's RTL must end NOT-EQUIVALENT at ``select_valid[0]`` and ``select_valid[1]``, and the step passes only when both differ. Release 1.4's RTL has no flag registers, so that proof takes the spare flops in use out of its copy and makes their outputs inputs (Tools, ``equiv.sh --cut``).
     - ``make eco2-equiv-unpatched``
   * - R47
     - The cell area of release 1.4 is 11,391.5 um2 at both grades, so a goal of at most 11,391 um2 fails by 0.5 um2 with no cell changed.
     - minor
     - The goal is at most 11,391.5 um2, with the cell counts of the frozen check at 0.
     - sign-off ``goals`` of both change configurations
   * - R48
     - Clips count in passes 0 and 1 only, so a count of 0x1000 needs 2,048 vectors, about 49,000 cycles, and the locked testbench holds 16,384. No case reaches the zero test of count bits 12 to 15, and a flag of group 3 stuck at 1 survives every run.
     - serious
     - A formal check of ``hib_stats`` proves that ``select_valid``'s D equals ``multiply_valid && (multiply_over || count == 0)`` for every 16-bit selected count, with the counts free, and covers a count of 0x1000. The same proof on a copy with group 3's flag stuck at 1 must fail (Verification, Release 1.6).
     - ``make stats-proof``, ``make stats-proof-fault``, in CI and the release run
   * - R49
     - The committed placement digest is release 1.4's, and the folded RTL changes synthesis and placement, so every landing would fail the digest step and the rehearsal would stop at its first line.
     - serious
     - The new layout's digest is committed with the commit that first records it (a62a490) and renewed by every later commit that changes the layout (ad7681a).
     - ``make digest`` in CI and the release run, the rehearsal's first step
   * - R50
     - The rehearsal's edit list names generated nets chosen on release 1.4's netlist. On a new netlist it stops on a missing net or cuts a pair into an unmeasured net.
     - serious
     - The edit list names registers, and the stage finds each one's output net by query, times it at SS at both periods before the edit and refuses a net with less than 50 ps at either (Physical design notes, Metal-only changes). On release 1.6's base lane 3's ``product_sum_i[3]`` had 45.9 ps and was refused, so bit 8 (63.7 ps) is taken.
     - ``make rehearsal``, ``rehearsal-timing`` and ``rehearsal-signoff`` (run 39)
   * - R51
     - With release 1.5's cases locked, release 1.5's commit holds release 1.4's cases and ``cases.patch``, so its ECO configurations fail the lock there and can't sign off a metal-only change to release 1.5.
     - serious
     - The Physical design notes (Metal-only changes) give the route: a branch from 9408083 with the locked cases copied into ``tests/cases`` and ``cases.patch`` replaced by its case generator part, signing off the ECO configurations only.
     - run 35 (lock, design and bench of the 625 ps ECO configuration)
   * - R52
     - The five hold cases ran only as extra runs of the two ECO configurations, which leave main.
     - minor
     - The five cases join the extra runs of both main configurations (Verification, Testbench).
     - sign-off ``bench`` of both configurations (run 38)
   * - R53
     - The port register example and figures were not measured, and windows along the edge change the placer's regions, which took about 14 ps at 625 ps in run 24.
     - minor
     - The distance along the edge was measured on release 1.5's layout, the worst east output was diagnosed from its path report, and the expected margin with the windows was written ahead of a placed trial (Physical design notes, Port windows; run 37).
     - ``make check-floorplan`` and its faults target, ``make endpoint-slack`` (runs 37 and 38)
   * - R54
     - Release 1.5's hold moved in sign-off only, while the own timing gives +2.6 ps on both layouts, and ``make handoff`` at release 1.5's commit gives release 1.4's hand-off.
     - minor
     - The inputs of the two sign-off configurations were compared, and the move traced to the register that the port budgets count from (run 33, Hold at FF of releases 1.4 and 1.5). ``make handoff-compare`` builds release 1.5's hand-off with ``make eco2-handoff`` at its commit.
     - run 33's addition, ``make handoff-compare`` (run 38)
   * - R55
     - The constant row ``rows[12]`` holds the offsets of all twelve rows and the +1 of both top rows, so a check of each product's rows alone leaves it out, and with the lemma false the ``split`` task's assumption prunes every trace and the task passes. One Booth row's offset left out adds 2^16 to every real part while the constant bits stay in place.
     - serious
     - The lemma is checked through the lane's own ``product_rows``, ``offset`` and ``compress``, and fails on a lane with one row's offset left out. ``split`` gains cover points, which go unreached on a lane whose lemma is false (Verification, Release 1.3).
     - ``make lane-lemma``, ``make lane-lemma-faults``, ``make lane-proof`` and ``make lane-proof-fault`` (run 44)
   * - R56
     - The real part subtracts the second product, which flips its rows' negation and each +1, so a sweep of the added product alone misses a +1 without ``^ minus_b`` (off by 341), and ``rows[12][10]`` taken as an OR passes any one-product sweep (off by 1,024 with both samples negative).
     - serious
     - Every coefficient and sample is swept in the four positions of the two trees with the other inputs at 0, and proofs show that the two products' rows and the constant row add independently. Both faults and a coupling term fail.
     - ``make lane-lemma``, ``make lane-lemma-faults`` (run 44)
   * - R57
     - One load can't tell two cells that hold the same bit. After any single load at least 727 of 1,453 cells of a chain hold one value, so a protocol with two such cells swapped passes a one-load test.
     - serious
     - The scan test loads one pattern for each bit of a cell's position, mixed per chain, and one of the complement, so any two cells of a chain differ in at least one load, and a faulty copy of the protocol with two cells of equal first-load bit swapped must fail (Integration notes, Test).
     - ``make scan-test``, ``make scan-test-faults`` (run 43)
   * - R58
     - The kit's scan flop stores the complement of the captured bit and drives QN from it. A protocol that counts each cell's own QN lists every cell's inversion off by one, and still gives the chain's end-to-end inversion, so a test of the end-to-end inversion alone passes it.
     - serious
     - A cell's state in the protocol is the bit that it captured, the complement of QN, as the file's header says. The scan test compares every cell's state after each load, and a copy with every cell's inversion flipped and the end-to-end inversion kept must fail.
     - ``make scan-test``, ``make scan-test-faults`` (run 43)
   * - R59
     - A test that loads, compares and unloads with ``scan_en`` at 1 and ``rst_n`` at 0 never runs a capture, so a protocol whose capture leaves ``scan_en`` at 1 or gives no pulse passes.
     - serious
     - The scan test runs with ``rst_n`` at 1, applies the protocol's capture procedure after each load, predicts every cell from its D and its clock gates' enable before each edge and compares the cells and the unload with the prediction. A copy with ``scan_en`` at 1 in capture must fail.
     - ``make scan-test``, ``make scan-test-faults`` (run 43)
   * - R60
     - The hand-off was compared with release 1.5's, and only the abstract and the pin file had to be equal, while release 1.6.1 ships release 1.6's layout.
     - minor
     - ``make handoff-compare`` builds release 1.6's hand-off with ``make handoff`` at 1896a23 and requires every file but the test protocol and the README to be equal, the LEF without its writer's line, the SPEF without its date and the GDS without the dates of its headers (Hand-off views, Release 1.6.1 against release 1.6).
     - ``make handoff-compare`` in the release run
   * - R61
     - ``scan_en`` is held constant in both modes' constraints and its tree is not timed at speed, so only launch-on-capture is timed, and one protocol must serve both grades.
     - minor
     - The Integration notes state launch-on-capture with ``scan_en`` settling in a shift-rate cycle, and the protocol gives a capture procedure and waveform for 625 ps and for 680 ps, which the functional constraints of each grade time.
     - the protocol and the Integration notes, read at the release
   * - R62
     - Hold repair can put delay cells on SI pins and leaves inverter pairs on shift paths, so a chain trace through buffers and inverters alone stops on a good layout.
     - minor
     - The trace accepts buffers, hold delay cells, inverters and clock inverters, as the floorplan check now does on shift paths, and counts each inverter. On release 1.6 it passed 184 buffers, 85 hold cells and 148 inverters.
     - ``make stil`` and ``make handoff`` on release 1.6's layout (run 43)
