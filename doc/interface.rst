Interface
=========

hibiscus_prc takes one beat per cycle on its west edge, either a vector of eight beam symbols or a configuration word, and returns one vector of eight feed samples on its east edge exactly ``LAT`` = 88 cycles after each accepted vector beat. This page gives what you see at the ports and in the configuration registers, fully enough to verify the block from. The arithmetic is given in the Specification, section Function.

Cycles are counted at the pins. A value on an input in cycle *c* is sampled by the rising edge that ends cycle *c*. A value on an output in cycle *c* comes from a register loaded by the edge that starts cycle *c*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 10 16 6 8 60

   * - Edge
     - Port
     - Dir
     - Bits
     - Function
   * - West
     - ``clk``
     - in
     - 1
     - core clock, 680 ps in functional mode, 10 ns in scan shift
   * - West
     - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, timed like the other west inputs
   * - West
     - ``in_valid``
     - in
     - 1
     - a beat is on ``in_data``
   * - West
     - ``in_cfg``
     - in
     - 1
     - the beat is a configuration word (1) or a vector (0)
   * - West
     - ``in_sof``
     - in
     - 1
     - the vector beat is the first of a frame; ignored on configuration beats
   * - West
     - ``in_data``
     - in
     - 192
     - beam *j* in bits 24j+23:24j with I in the low 12 bits, Q1.11; or a configuration word
   * - West
     - ``scan_en``
     - in
     - 1
     - scan shift enable, held at 0 in functional mode
   * - West
     - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - East
     - ``out_valid``
     - out
     - 1
     - a result vector is on ``out_data``
   * - East
     - ``out_sof``
     - out
     - 1
     - the result belongs to the first vector of a frame
   * - East
     - ``out_data``
     - out
     - 192
     - feed *f* in bits 24f+23:24f with I in the low 12 bits, Q1.11 from -2047 to +2047; 0 when ``out_valid`` is 0
   * - East
     - ``scan_out``
     - out
     - 8
     - scan chain outputs
   * - North
     - ``north_tmg``
     - in
     - 24
     - superframe timing bus from the copy above
   * - North
     - ``north_tlm``
     - in
     - 34
     - telemetry chain from the copy above
   * - South
     - ``south_tmg``
     - out
     - 24
     - ``north_tmg`` two cycles later, unchanged
   * - South
     - ``south_tlm``
     - out
     - 34
     - ``north_tlm`` two cycles later, with this copy's words in empty slots

``out_sof`` and ``out_data`` are 0 in every cycle in which ``out_valid`` is 0. ``scan_out`` carries the chains in scan shift and has no function in functional mode.

Release 1.1 limits every output sample to the symmetric range -2047 to +2047, so ``out_data`` never carries 0x800 in I or Q. Release 1.0 gives -2048 (0x800) where the rounded value is -2048 or below. The ports, the schedule and the latency are the same in both releases.

Reset
-----

``rst_n`` is registered at the west edge and distributed through two more register levels, so it acts three cycles late. Take a reset in which ``rst_n`` is low in cycles *r* to *e* - 1. The minimum length is 2 cycles (*e* - *r* >= 2), for the reason that the Specification gives under Reset, modes and test.

* A beat in cycles *r* to *e* + 2 is ignored. The first beat that can be accepted is in cycle *E* = *e* + 3, which this page calls the end of reset.
* Every control register, counter, configuration register and pipeline valid bit takes its reset value at the edge that ends cycle *r* + 3. Results due in cycles up to *r* + 3 still appear. ``out_valid`` is 0 from cycle *r* + 4 until the first result after reset.
* A coefficient write whose beat came before cycle *r* is still written into its SRAM. Every other effect of beats before *r* is cleared. SRAM contents are never reset.
* After reset no coefficient set is selectable or active, every gain and threshold has its reset value, and the backoff gains are 1.0.
* The north-to-south registers of both buses have no reset. A copy in reset forwards ``north_tmg`` and every ``north_tlm`` word unchanged. It takes no word for ``south_tlm`` in cycles *r* + 1 to *e* + 2, and records still queued when the reset acts are lost without a count (Telemetry, below).

Vector beats
------------

A beat with ``in_valid`` = 1 and ``in_cfg`` = 0 is a vector beat. It is accepted unless one of the following holds, checked in this order:

1. The block is in reset (cycles *r* to *e* + 2). The beat is ignored and not counted.
2. It comes less than 24 cycles after the previous accepted vector beat. It is dropped and counted (event 0).
3. No coefficient set is active and the beat does not start a frame with a selectable set (see Frames). It is dropped and counted (event 1).

Every accepted vector beat in cycle *a* gives exactly one result with ``out_valid`` = 1 in cycle *a* + 88, unless a reset acts before then. A dropped beat gives none, and its ``in_sof`` has no effect. A source may send at any spacing of 24 cycles or more, with no alignment, so the full rate is one vector every 24 cycles (61.25 Msymbols/s per beam at 1.47 GHz).

Configuration beats
-------------------

A beat with ``in_valid`` = 1 and ``in_cfg`` = 1 is a configuration word. Bits 191:188 hold the opcode. Configuration and vector beats share the port, so they never meet in one cycle, and their effects are applied in the order of their cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Opcode
     - Beat
     - Fields
   * - 0
     - none
     - ignored
   * - 1
     - coefficient write
     - 187:184 set *s*, 183 matrix (0 precoding P, 1 feedback F), 182:180 feed *f*, 179:178 pair *p*, 63:0 the word {Q(2p+1), I(2p+1), Q(2p), I(2p)} of 16 bits each
   * - 2
     - commit
     - 187:184 set *s*
   * - 3
     - register write
     - 187:180 address, 31:0 data (low bits used)
   * - 4 to 15
     - none
     - ignored

A coefficient write carries two coefficients of row *f* of one matrix, columns 2p and 2p+1, each Q2.14 I and Q. Column *j* of P multiplies beam *j*, and column *k* of F multiplies the noise sample of feed *k*. One write fills one SRAM word, and a set needs 64 writes (8 feeds, 2 matrices, 4 pairs).

Registers
---------

Registers are written only. Addresses 0x00 to 0x15 are shadow registers: a frame takes the values that they hold when its start-of-frame beat is accepted, and keeps them for all of its vectors and for its statistics update. A write in cycle *c* is seen by a frame that starts in cycle *c* + 1 or later.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00 + f
     - ``gain[f]``
     - 16
     - 0x8000
     - projection gain g(f), unsigned Q1.15; a value above 0x8000 acts as 0x8000 (1.0)
   * - 0x08 + f
     - ``threshold[f]``
     - 16
     - 0xFFFF
     - clip threshold A(f), unsigned Q1.15
   * - 0x10
     - ``next_set``
     - 4
     - 0
     - coefficient set that the next frame selects
   * - 0x11
     - ``home_feed``
     - 24
     - 0xFAC688
     - home feed h(j) of beam *j* in bits 3j+2:3j (reset: h(j) = j)
   * - 0x12
     - ``clip_budget``
     - 16
     - 0xFFFF
     - clips of the home feed in one frame above which the beam backs off
   * - 0x13
     - ``step_down``
     - 16
     - 0xF000
     - backoff factor, unsigned Q0.16
   * - 0x14
     - ``step_up``
     - 16
     - 0x0100
     - recovery increment, unsigned Q1.15
   * - 0x15
     - ``backoff_min``
     - 16
     - 0x2000
     - lowest backoff gain, unsigned Q1.15
   * - 0x16
     - ``telemetry``
     - 9
     - 0
     - bits 2:0 copy index, bit 8 enable; takes effect at once

Writes to other addresses are ignored.

Coefficient sets
----------------

The block holds 16 coefficient sets. Each has a selectable flag and 64 stale flags, one for each word, all 0 after reset. A set is locked in cycle *c* if it is the active set, or if a vector accepted in some cycle *a* >= *c* - 87 uses it. Coefficient writes and commits are judged in the cycle of their beat:

* A coefficient write always clears the selectable flag of its set.
* It is refused, counted as event 5 and leaves the SRAM unchanged if there was a coefficient write beat for the same feed in the previous cycle, accepted or not (a beat ignored in reset does not count). This rate rule lets each SRAM take one write every two cycles in the cycles that the lanes do not read.
* Otherwise it is refused, counted as event 4 and leaves the SRAM unchanged if its set is locked.
* A refused write sets the stale flag of its word. An accepted write clears it and is written into the SRAM before any vector accepted after the beat reads that word.
* A commit of set *s* makes the set selectable if none of its stale flags is set. Otherwise it is rejected and counted as event 6, and the set stays not selectable. To recover, you rewrite every refused word once the set is no longer locked and commit again.

So a frame never runs on a set that is partly rewritten: a set that has seen a write since its last accepted commit cannot be selected.

Frames
------

A frame starts with an accepted vector beat that has ``in_sof`` = 1, unless the start is refused. Each vector carries a frame parity, and the block keeps two frame banks, one for each parity. A bank holds the frame's gains g(f), thresholds A(f), backoff gains b(j), update parameters, and its statistics and event counters.

A start-of-frame beat in cycle *S* is handled as follows:

1. If no set is active and ``next_set`` is not selectable, the beat is dropped (event 1) and no frame starts.
2. If the bank of the new frame's parity still holds a frame that is not free (below), the start is refused and counted (event 3). The vector is accepted into the current frame, and its result has ``out_sof`` = 0.
3. Otherwise the frame starts. Its bank takes the shadow registers and the current backoff gains. If ``next_set`` is selectable it becomes the active set, and the start-of-frame vector already uses it. If not, the current set stays active and the event is counted (event 2) in the new frame.

A frame *n* closes in cycle *K* = max(*S*\ :sub:`n+1`, *a* + 88), where *S*\ :sub:`n+1` is the start of the next frame and *a* the last vector accepted into frame *n*. The close acts after the beat of cycle *K*, so a ``telemetry`` write in cycle *K* already applies to its record. Its bank is free for a start in cycle *K* + 12 or later. The block then writes frame *n*'s record to the statistics history and applies its backoff update, so a frame that starts in cycle *S* uses the updates of every frame that closed by *S* - 12. This always includes frame *n* - 2 and never frame *n* - 1. At full rate a frame must hold at least 4 vectors for the start of the frame after it to be accepted. A start that comes earlier is refused as in step 2.

Statistics and backoff
----------------------

For each frame and feed the bank counts:

* power, the sum of I\ :sup:`2` + Q\ :sup:`2` of the feed's output samples as they leave the block (-2047 for a clamped part in release 1.1), saturating at 2\ :sup:`40` - 1;
* clips, the number of clips of the feed in passes 0 and 1 of the frame's vectors, saturating at 0xFFFF;
* events 0 to 7 of the table below, each in feed slot *k* = event number, saturating at 0xFF.

An event is counted in the frame that is current in the cycle of the beat that causes it. Events in the cycles before the first frame after reset are counted in frame 31 (below).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Event
     - Cause
   * - 0
     - vector beat less than 24 cycles after the previous accepted one
   * - 1
     - vector beat with no active set and no selectable set to start
   * - 2
     - start-of-frame with ``next_set`` not selectable, current set kept
   * - 3
     - start-of-frame refused, its bank not free
   * - 4
     - coefficient write refused, set locked
   * - 5
     - coefficient write refused, rate rule
   * - 6
     - commit rejected, stale words in the set
   * - 7
     - telemetry record lost

When frame *n* closes, each beam's backoff gain is updated from the clip count of its home feed h(j), with the parameters that frame *n* took at its start. b(j) in the rule is the current backoff gain, which already holds the updates of every earlier close, not the copy in frame *n*'s bank. The rule depends on the release:

.. code-block:: text

   Releases 1.0 to 1.4
   if clips[h(j)] > clip_budget:  t = (b(j) * step_down) >> 16
   else:                          t = b(j) + step_up
   b(j) = min(0x8000, max(backoff_min, t))

   Releases 1.5 and 1.6
   if clips[h(j)] > clip_budget:  b(j) = min(0x8000, max(backoff_min, (b(j) * step_down) >> 16))
   elif clips[h(j)] == 0:         b(j) = min(0x8000, max(backoff_min, b(j) + step_up))
   else:                          b(j) unchanged

In releases up to 1.4, a count within the budget always steps the gain up, so a beam whose home feed clips a few times in each frame rises until its count crosses the budget, is stepped down, and never settles. From release 1.5 on, the gain of a beam whose home feed clipped from 1 to ``clip_budget`` times is held. A held gain is not bounded again, so a ``backoff_min`` written above it takes effect at the beam's next step up or down. With ``clip_budget`` = 0 the hold band is empty and the rule is that of release 1.4. Release 1.5 made the change in metal on release 1.4's layout, and release 1.6 has it in the RTL.

Frame numbers count from 0 at the first frame after reset, modulo 32, and frame 0 has parity 0. A record is also closed for frame 31, which holds bank 1, when the first frame starts after reset. It holds that period's events, zero power and clips, and no backoff update.

Telemetry
---------

The statistics SRAM holds the last 32 records, frame *n* at words 8(n mod 32) + f. The word of feed *f* is R\ :sub:`f` = {events[f] (8 bits), clips[f] (16 bits), power[f] (40 bits)}. A record is queued when the enable is 1 at the close, with the copy index of that moment, and it is sent whatever is written to the register later. Each record is sent as 24 words in the order f = 0 to 7, and for each feed part k = 0, 1, 2:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Value
   * - 33
     - valid
     - 1
   * - 32:30
     - copy
     - copy index from the ``telemetry`` register
   * - 29:27
     - feed
     - *f*
   * - 26:25
     - part
     - *k*
   * - 24:0
     - data
     - bits 25k+24:25k of the 75-bit payload {6'b0, frame number (5 bits), R\ :sub:`f`}

``south_tlm`` in cycle *c* equals ``north_tlm`` in cycle *c* - 2 when bit 33 of that word is 1. A word with bit 33 = 0 is an empty slot: the copy may put its next queued word there, and otherwise forwards it unchanged. The copy never alters a valid word, so copies higher in the column take slots first. The order of a copy's words is fixed. The cycle in which each goes out depends on the free slots and on the copy's send buffer, as follows.

In the rules below, *K* is the close cycle of a frame, and a word is taken in cycle *u* when it appears on ``south_tlm`` in cycle *u* + 1.

1. A record closed in cycle *K* is queued in cycle *K* + 13. The copy reads the oldest queued record from the statistics SRAM one feed (three words) a cycle, into a buffer that holds five feeds.
2. A read in cycle *t* puts its feed into the buffer from cycle *t* + 2. A read is made only when the buffer and the read of the cycle before hold fewer than five feeds together. A feed counts as a whole feed up to and including the cycle in which its last word is put on offer.
3. Nothing is read in cycles *K* + 3 and *K* + 6 to *K* + 13 of any close, because the SRAM is busy with the loss check and the record write.
4. One word at a time is on offer. The first buffered word is put on offer in any cycle in which no word is on offer or the word on offer is taken. In cycle *K* + 3 of a close this holds too, unless that word belongs to the record that loses its words in that cycle (below).
5. A word put on offer in cycle *t* is taken in the first cycle *u* > *t* in which ``north_tlm`` in cycle *u* - 1 is an empty slot.

On a free chain with nothing queued, the record closed in cycle *K* therefore goes out in cycles *K* + 18 to *K* + 41. The five feeds of the buffer carry the copy through the reads that rule 3 stops, so from cycle *K* + 18 of a record's close until the record is sent, the copy fills every empty slot that reaches it. The exception is a close in which a record loses words. The buffer then refills from the next record, and the copy may take no word in cycles *K* + 4 to *K* + 6 and *K* + 13 to *K* + 16 of that close.

When frame *n* closes in cycle *K* while the record in its history slot (frame *n* - 32) is still queued, buffered or on offer, that record loses in cycle *K* + 3 every word that is not taken in that cycle. If it loses a word, one event 7 is counted for it in frame *n* + 1, the frame that is current when frame *n* closes. With eight copies in a column the chain carries 192 words a frame, so every record is sent when the frames last at least 192 cycles (8 vectors at full rate) and the chain has no other traffic, whatever the offset between the copies' closes.

Take a reset in which ``rst_n`` is low in cycles *r* to *e* - 1. The copy takes no word in cycles *r* + 1 to *e* + 2, and it empties its queue, its buffer and its offer at the edge that ends cycle *r* + 3. So a record that is part sent when ``rst_n`` falls has its last word on ``south_tlm`` in cycle *r* + 1 at the latest. Its other words are lost, and no event 7 is counted for them or for the records still queued.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - coefficient write and lane reads of one SRAM
     - reads use alternate cycles and writes the others, so neither waits; the rate rule keeps one write in each pair of cycles for a feed
   * - write to a set in use
     - refused (event 4), word marked stale, set not selectable until rewritten and committed
   * - commit and start-of-frame
     - in beat order; a commit in cycle *c* is seen by a start in *c* + 1
   * - start-of-frame naming a set that is not selectable
     - current set kept (event 2); with no current set the vector is dropped (event 1)
   * - configuration beat and vector beat
     - cannot meet, one port; effects in beat order
   * - shadow register write and start-of-frame
     - a write in cycle *c* is taken by a start in *c* + 1 or later
   * - frame start and the previous frame of the same parity
     - the start is refused until that frame's bank is free (event 3)
   * - statistics SRAM: record write, telemetry read
     - the record write goes first; the backoff update reads the clip counts and parameters from the bank, not the SRAM
   * - telemetry insertion and a valid chain word
     - the valid word passes; the copy waits for an empty slot
   * - output buffer write and release of the same word
     - a result due within two cycles bypasses the SRAM, so one word is never read and written on one edge
