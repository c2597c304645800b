Interface
=========

The track-segment sorter-merger (``tsm``) takes the segments of eight
drift-tube chamber links, holds them in a crossing-aligned buffer for a
configured number of bunch crossings, cancels ghosts and out-of-time
duplicates, and sends the best eight segments of each crossing east to the
track finder. A 144-bit readout bus passes through the block on its own clock.

This page gives everything that is visible at the ports, and the
configuration registers, fully enough to build a reference model from. The
reference model in ``model/tsm_model.py`` follows it.

Clocks and crossings
--------------------

``core_clk`` runs at 120.24 MHz, three cycles to a bunch crossing. The three
cycles of a crossing are phases 0, 1 and 2. ``ro_clk`` runs at 100 MHz and is
asynchronous to ``core_clk``. No signal passes between the two domains.

The block counts bunch crossings from 0 to 3,563 (an orbit) and wraps to 0.
``link_sync`` is high for one cycle, in phase 0 of bunch crossing 0 of every
orbit. All link inputs are sampled on the rising edge of ``core_clk``, and a
cycle below means the cycle in which an input is presented at the pins.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 61

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 120.24 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``link_data``
     - in
     - 256
     - core
     - Link *i* word in bits 32 *i* + 31 to 32 *i*
   * - ``link_valid``
     - in
     - 8
     - core
     - Bit *i* qualifies the word of link *i*
   * - ``link_sync``
     - in
     - 1
     - core
     - Orbit marker, phase 0 of bunch crossing 0
   * - ``trk_data``
     - out
     - 256
     - core
     - Word *j* in bits 32 *j* + 31 to 32 *j*, rank *j*, best first
   * - ``trk_valid``
     - out
     - 8
     - core
     - Bit *j* qualifies word *j*
   * - ``trk_sector``
     - out
     - 8
     - core
     - Bit *j* is 1 when word *j* comes from the neighbour sector
   * - ``ro_clk``
     - in
     - 1
     -
     - Readout clock, 100 MHz
   * - ``ro_rst_n``
     - in
     - 1
     - async
     - Readout reset, active low
   * - ``ro_in_data``
     - in
     - 144
     - ro
     - Readout bus from the north
   * - ``ro_in_valid``
     - in
     - 1
     - ro
     - Qualifies ``ro_in_data``
   * - ``ro_out_data``
     - out
     - 144
     - ro
     - Readout bus to the south
   * - ``ro_out_valid``
     - out
     - 1
     - ro
     - Qualifies ``ro_out_data``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     -
     - Scan chain inputs, chains 0 to 7 on ``core_clk``, chain 8 on ``ro_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - Scan chain outputs, undefined in functional operation

Segment word
------------

Input and output words share one layout.

.. list-table::
   :header-rows: 1
   :widths: 15 12 73

   * - Field
     - Bits
     - Meaning
   * - position
     - 11:0
     - Position in the sector's own frame, unsigned
   * - angle
     - 20:12
     - Bending angle, two's complement (-256 to 255)
   * - quality
     - 24:21
     - Quality, 15 is best
   * - station
     - 26:25
     - Station
   * - tag
     - 30:27
     - Low four bits of the segment's bunch-crossing number
   * - late
     - 31
     - Late flag

Link *i* carries station *i* mod 4 of sector *i* div 4. Sector 0 is the home
sector and sector 1 the neighbour. The station field of an input word is not
read. The link gives the station.

Link input
----------

A link word is taken when its ``link_valid`` bit is high in phase 0 or 1 of a
crossing, so a link delivers at most two segments per crossing. In phase 2,
link 0 carries a configuration packet (see `Configuration`_) and the other
links are not read.

Before the first ``link_sync`` after a core reset, no word and no packet is
taken.

Lateness
^^^^^^^^

A word that arrives in crossing *b* (the block's bunch-crossing number) with
tag *g* is filed under its own crossing, which is *L* crossings back. With
*d* = (*b* - *g*) mod 16:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Outcome
   * - *d* <= *b* and *d* <= 11
     - *L* = *d*, crossing *b* - *d* of this orbit
   * - *d* <= *b* and *d* > 11
     - dropped, later than 11 crossings
   * - *b* < *d* <= *b* + 4
     - dropped, the tag names no crossing within 11
   * - *d* > *b* + 4
     - *L* = *d* - 4, crossing *b* - *L* + 3,564 of the previous orbit

Because 3,564 is not a multiple of 16, tags run 10, 11, 0, 1 across the end
of an orbit. The last row takes a word across that end. A word with the late
flag set is dropped in the base revision (see `Late segments`_ for the
revision that keeps it).

Crossing buffer
^^^^^^^^^^^^^^^

Each link has a buffer of two slots for each of the last 256 crossings. An
accepted word goes into the first free slot of its own crossing. A word that
finds both slots taken is dropped, so each link keeps at most the first two
accepted words of a crossing, in order of arrival. Within one crossing, the
phase-0 word is filed before the phase-1 word.

A crossing is closed 12 crossings after its own, in phase 2, after the words
of that crossing have been filed. From then on it is read exactly as stored.

Reading and output
^^^^^^^^^^^^^^^^^^

Every crossing, the block reads the crossing *O* crossings back from every
link, where *O* is the read offset (16 to 255). Crossing *x* is therefore
read in crossing *x* + *O*, and its output words are presented in phase 0 of
crossing *x* + *O* + 3. ``trk_valid`` is high in that cycle only.
``trk_data`` and ``trk_sector`` hold the same values through phases 0, 1 and
2 of that crossing.

A slot is read as present only if it was filled since the crossing's last
close, and slot 1 only if slot 0 is present. The 16 segments of a crossing
are the two slots of each of the eight links.

A crossing whose reads return no segments is output all the same, with
every ``trk_valid`` bit low.

Each output word has the input layout. Position, angle, quality and late flag
are those of the stored segment, the station is the link's, and the tag is
the low four bits of crossing *x*'s bunch-crossing number. A word *j* whose
``trk_valid`` bit is low has ``trk_data`` word *j* = 0 and ``trk_sector``
bit *j* = 0.

Common frame
^^^^^^^^^^^^

Compares and ranking use 13-bit positions in a common frame. The position of
a sector-1 segment is its own position plus the neighbour offset, and that of
a sector-0 segment is its own position. Output words keep the sector's own
position.

Ghost cancellation
^^^^^^^^^^^^^^^^^^

The four segments of a station (slots 0 and 1 of links *s* and *s* + 4) are
compared in all six pairs. Two present segments are in window when both

* \| common position difference \| <= position window
* \| angle difference \| <= angle window (angles signed)

hold. Of a pair in window, the loser is cancelled. The loser is the segment
of lower quality. At equal quality the sector-1 segment loses to the
sector-0 segment, and within one sector slot 1 loses to slot 0. Each pair is
judged alone, so a segment that is cancelled by one pair still cancels in
another. Ghost cancellation is off while control bit ``ghost_enable`` is 0.

Out-of-time duplicates
^^^^^^^^^^^^^^^^^^^^^^

The winners of a crossing are its output words of rank 0 to
``WINNERS`` - 1 that are valid. A present segment is dropped when it is in
window (as above, with the winner's common position taken with the current
neighbour offset) of a winner of the crossing read just before it, of the
same station. Quality is not compared. The drop is off while control bit
``oot_enable`` is 0. ``WINNERS`` is 2 in this design.

Ranking
^^^^^^^

A segment survives when it is present and neither cancelled nor dropped.
Survivors are ordered by the key

1. rank table entry of its quality, higher first,
2. common position, lower first,
3. link index 2 *i* + slot, lower first,

so no two segments tie. Output word *j* is the survivor of order *j*, for
*j* = 0 to 7, and further survivors are lost.

Throughput and latency
^^^^^^^^^^^^^^^^^^^^^^

The block takes one crossing every three cycles, 16 segments in and 8 out,
without stalls. The SRAMs take the slot-0 read address of crossing *x* at the
rising edge that ends phase 1 of crossing *x* + *O*, and the output register
loads at the seventh rising edge after it. The latency is therefore 7 cycles,
against a limit of 10.

Configuration
-------------

A configuration packet is the link-0 word with ``link_valid`` bit 0 high in
phase 2. Bits 31:28 give the register address, and the rest the value.

.. list-table::
   :header-rows: 1
   :widths: 8 18 14 12 48

   * - Address
     - Register
     - Bits
     - Reset
     - Meaning
   * - 0
     - control
     - 0
     - 1
     - ``ghost_enable``
   * -
     -
     - 1
     - 1
     - ``oot_enable``
   * -
     -
     - 2
     - 0
     - ``late_enable``, reserved in the base revision, where it has no effect
   * - 1
     - offset
     - 7:0
     - 32
     - Read offset *O*; a packet with a value below 16 is ignored
   * - 2
     - window
     - 11:0
     - 16
     - Position window, unsigned
   * -
     -
     - 20:12
     - 8
     - Angle window, unsigned
   * - 3
     - neighbour
     - 11:0
     - 0
     - Neighbour offset, unsigned
   * - 4 to 7
     - rank table
     - 15:0
     - identity
     - Address 4 + *k* holds the ranks of qualities 4 *k* to 4 *k* + 3,
       quality 4 *k* + *m* in bits 4 *m* + 3 to 4 *m*

Other bits, and addresses 8 to 15, are ignored. The reset rank table gives
each quality its own value as rank.

A window, neighbour, rank-table or control packet in crossing *n* applies to
every crossing read in crossing *n* + 1 or later, and to none read in
crossing *n* - 1 or earlier. A crossing read in crossing *n* may see either
value in each compare and key, and each bound of one compare may come from
either value.

Offset changes
^^^^^^^^^^^^^^

An offset packet in crossing *n* whose value differs from the current offset
is a change. The current offset is the value last written, even before a read
has used it. The new offset *O'* is first used by the read in crossing
*u* = *n* + 2. The reads in crossings *u* to *u* + *O'* - 1 return no
segments, so the first crossing sent after the change is crossing *u*. No
crossing is sent twice, and none that was filed before the change is sent
after it. A packet that writes the current value changes nothing.

Synchronization
^^^^^^^^^^^^^^^

``link_sync`` in a cycle where the block's own count is at phase 0 of bunch
crossing 0 agrees with it and does nothing. A missing ``link_sync`` does
nothing either, and the count runs on.

The first ``link_sync`` after a core reset, and any ``link_sync`` that does
not agree, is a resynchronization. Its cycle becomes phase 0 of bunch
crossing 0, and its crossing is called *u*. A resynchronization

* empties every crossing of the buffer, so words arriving from crossing *u*
  on find all slots free,
* discards the crossings whose output is still due, so ``trk_valid`` is low
  from the second cycle after ``link_sync`` until crossing *u* + *O* + 3, and
  ``trk_data`` and ``trk_sector`` are 0 from phase 0 of crossing *u* + 3
  until then (from the second cycle after ``link_sync`` to that point their
  value is not specified),
* makes the reads in crossings *u* to *u* + *O* - 1 return no segments, and
  clears the winners.

The first crossing sent after it is crossing *u*, in crossing *u* + *O* + 3.
Words in the ``link_sync`` cycle itself belong to crossing *u*. In the cycle
after ``link_sync`` the outputs still follow the old count.

Readout pass-through
--------------------

``ro_out_data`` and ``ro_out_valid`` are ``ro_in_data`` and ``ro_in_valid``
two ``ro_clk`` cycles later. The data follows whatever the valid bit is.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer of their own clock. Each resets its own domain alone. While
``scan_mode`` is low, a domain is in reset until the second rising edge of its
clock after its pin rose, and while it is high, exactly while its pin is low.
A change of ``scan_mode`` switches between the two at once.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum low
     - Effect
   * - ``core_rst_n``
     - 2 ``core_clk`` cycles
     - ``trk_valid``, ``trk_data`` and ``trk_sector`` go to 0 at once and
       stay 0 until the first ``link_sync``. The buffer is emptied, the
       configuration returns to its reset values, the winners are cleared
       and the block waits for ``link_sync``.
   * - ``ro_rst_n``
     - 2 ``ro_clk`` cycles
     - ``ro_out_valid`` and ``ro_out_data`` go to 0 at once.

After either reset is released, its inputs sampled at the first two rising
edges of its clock are ignored. The first input taken is the one sampled at
the third rising edge. ``ro_out_valid`` is 0 until a valid word taken after
the reset reaches it.

Scan
----

With ``scan_mode`` high, both reset synchronizers pass their reset pins
straight through, and the SRAMs take no access. With ``scan_en`` high every
register shifts, chain *k* from ``scan_in`` bit *k* to ``scan_out`` bit *k*.
Both are 0 in functional operation. ``scan_mode`` changes only while both
clocks are stopped, and while it is high a reset pin changes only while its
clock is stopped, each at least 5 ns after the clock's last rising edge and
at least 20 ns before its next one. Between such changes the clocks may run
with ``scan_mode`` high, ``scan_en`` low and traffic on the links, with the
outcome given below.

Scan mode in functional operation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``scan_mode`` can be held high while ``scan_en`` stays low, for example
before and after a scan load, and the clocks then run with traffic on the
links. Every register works as in functional operation. Words, packets and
``link_sync`` are taken, fill counts advance, and crossings are closed, read
and sent as usual. Two things
differ. A domain is in reset in exactly the cycles in which its reset pin is
low, so the first input taken after a release is that of the first cycle
with the pin high. The SRAMs take no access.

The buffer accesses are made at the following rising edges of ``core_clk``,
with phases and crossings counted at the pins.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Edge
   * - write of a word presented in phase 0 of crossing *n*
     - end of phase 2 of crossing *n*
   * - write of a word presented in phase 1 of crossing *n*
     - end of phase 0 of crossing *n* + 1
   * - close of crossing *x*
     - end of phase 1 of crossing *x* + 13
   * - read of slot 0 for the read in crossing *n*
     - end of phase 1 of crossing *n*
   * - read of slot 1 for the read in crossing *n*
     - end of phase 2 of crossing *n*

An access is not made when ``scan_mode`` is high in the cycle that its edge
ends. Reads that are marked empty are made all the same.

Each slot is one SRAM word, shared by the crossings 256 apart on its link. It
holds a word (position, angle, quality and late flag) or an empty mark. A
write stores the word in the slot that the fill count gives it, and a close
stores an empty mark in the first free slot of its crossing, if there is one.
A write that is not made loses its word, but the slot stays taken, so the
next word of that crossing goes to the next slot. A close that is not made
still frees the fill count. In both cases the slot keeps what was last
written to it for a crossing 256, or a multiple of 256, earlier. A slot that
has not been written since the last resynchronization holds an undefined
value.

A crossing is read from what its slots hold. Slot 0 is present when it holds
a word, and slot 1 when both slots hold words. In normal operation this is
the rule of `Reading and output`_. Port B keeps the word of its last read, so
a read that is not made gives its slot the word of the last read made on that
link. That is slot 1 of the crossing read before, or slot 0 of the same
crossing when only the slot-1 read is missed.

A crossing read in this way is ghost-cancelled, ranked and sent like any
other, with its own tag, and its winners take part in the next crossing's
out-of-time compare. Its output is undefined when one of its present slots,
or slot 0 of a link, holds an undefined value. Its winners are then
undefined too, so the output of the next crossing is undefined when that
crossing has present segments and ``oot_enable`` is 1, and so on. Every
other output, before, during and after the window, is as this page gives it.
An undefined output leaves ``trk_valid`` undefined in phase 0 of the
crossing in which it is presented, and ``trk_data`` and ``trk_sector`` in all
three phases. ``trk_valid`` is 0 in phases 1 and 2.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two words of one link for one crossing in one crossing
     - The phase-0 word takes the first free slot, then the phase-1 word.
   * - A word and the close of the same crossing
     - Never in one crossing. A crossing is closed one crossing after the
       last crossing in which a word can reach it.
   * - A buffer write and a buffer read of one address
     - Never in the base revision. Writes reach the 13 newest crossings and
       reads the crossing 16 or more back.
   * - A packet and the use of the same register
     - As in `Configuration`_: reads from crossing *n* + 1 see the new value.
   * - An offset change and a resynchronization within *O* crossings
     - Each starts the empty reads anew from its own first crossing, with the
       offset in force then, so the later one decides the first crossing
       sent.
   * - ``link_sync`` and a reset release
     - A ``link_sync`` sampled at the first two edges after release is
       ignored.

Late segments
-------------

The revision ``eco`` keeps late segments. With control bit ``late_enable``
set, a word with the late flag set is filed under the crossing after its own,
*L* - 1 crossings back, with its quality lowered by one. A word of lateness 0
therefore goes to the next crossing, *b* + 1. A word of quality 0 is dropped.
Its late flag stays set in the stored and the output word. All other rules are
unchanged, so a late word takes a slot only if one is free. With
``late_enable`` clear, or in the base revision, late words are dropped.

In the ``eco`` revision a write for crossing *b* + 1 meets the read of the
same buffer address when *O* = 255. The read of each slot comes at an earlier
edge than any write of that slot in the same crossing, so the read returns
the crossing 255 back, and the write is kept for crossing *b* + 1.
