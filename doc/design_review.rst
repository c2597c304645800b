Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case.
The plan was then fixed, and each row names the test or run that covers the
case. Test runs are those of the top-level testbench (``tb/tsm_tb.sv``,
selected by ``+test=``), and flow runs are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tags run 10, 11, 0, 1 across the end of an orbit, so a segment of
       crossing 3,563 that arrives in crossing 2 was filed 7 crossings back
       instead of 3.
     - serious
     - 12-bit bunch-crossing number modulo 3,564 beside a free-running buffer
       count. Lateness at most 11, less 4 across the orbit's end, later words
       dropped.
     - run ``orbit``
   * - R2
     - A neighbour position of 3,000 plus an offset of 2,048 wrapped to 952
       in 12 bits and was compared at the far side of the wedge.
     - serious
     - Output words keep the sector's own position, ``trk_sector`` gives the
       sector, and compares use 13 bits.
     - run ``positions``
   * - R3
     - A 0 shifted through a reset synchronizer cleared the domain in the
       middle of a scan load.
     - serious
     - The synchronizer passes its reset pin straight through while
       ``scan_mode`` is high.
     - scan shift simulation
   * - R4
     - After a core reset alone, link-0 segments were decoded as packets
       before the phase was known and overwrote the configuration.
     - serious
     - Nothing is taken before the first ``link_sync`` after reset.
     - run ``resets``
   * - R5
     - An offset raised from 16 to 120 read crossings not written since reset
       and later sent crossings 0 to 24 again.
     - serious
     - The offset is taken only at slot-0 reads, and a change empties the
       reads until they reach crossings filed after it.
     - run ``offset``
   * - R6
     - A ``link_sync`` in mid-traffic cleared the counter but not the fill
       counts, so the new crossing 0 dropped its words.
     - serious
     - A resynchronization empties every crossing and empties the reads
       until the buffer has refilled.
     - run ``resync``
   * - R7
     - The planned change for late segments filed a late word of the current
       crossing 15 crossings back, and wrapped quality 0 to 15.
     - serious
     - The late flag is subtracted from the lateness and from the quality. A
       word of quality 0 is dropped, and one of lateness 0 goes to the next
       crossing (see S2).
     - ``eco`` bench runs ``eco_late`` (lateness 0 to 12, quality 0, 1 and 15,
       next crossing empty, half full and full) and ``eco_config``
   * - R8
     - The flop that the late-segment change adds could land on a clock leaf
       that already has eight sinks.
     - minor
     - The control word has a clock gate and leaf of its own, with two sinks.
     - sign-off of the ``eco`` revision (frozen clock tree and fanout
       checks); the control leaves have one sink each after the base tree
       (run f01)
   * - R9
     - At offset 16 a close and a read could meet on one address.
     - minor
     - Lateness is at most 11, the close comes 12 crossings after its
       crossing, and offsets below 16 are ignored.
     - run ``orbit`` (offset 16, lateness 11, packet with offset 15)
   * - R10
     - ``A_DIN`` needs up to 1.20 ns of hold at the slow corner, which the
       early SRAM clock alone does not cover.
     - minor
     - One delay cell at each ``A_DIN``, ``A_ADDR`` and ``B_ADDR`` pin.
     - hold at slow and fast in the first routed sign-off run
   * - R11
     - The size table left out tie cells, port buffers and hold cells.
     - minor
     - The table counts them, and ``WINNERS`` is set from the count projected
       to placement.
     - first synthesis and placed cell count in the plan's Size section
   * - R12
     - The readout stages filled 66% of a 100 um spine.
     - minor
     - The spine is 130 um, and each stage may spread into the channel mouth
       beside it.
     - density map and floorplan check of the first placed run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The angle's format was not given. With an unsigned compare, angles +1
       and -1 at one position differ by 510, so neither ghost is cancelled.
     - serious
     - The specification takes the angle as two's complement, and both
       compares sign-extend it to 10 bits.
     - runs ``positions`` and ``pairs``
   * - S2
     - A late-flagged word of the current crossing borrowed from its lateness
       and was dropped, where it belongs in the next crossing. At offset 255
       that write reaches the address being read.
     - serious
     - Lateness 0 less the late flag files the word under the next crossing.
       The reads of both slots come at earlier edges than any write to them,
       so offset 255 stays allowed.
     - ``eco`` bench run ``eco_offset`` (140 late words filed for crossing
       *b* + 1 at offset 255 while reads run)
   * - S3
     - A resynchronization that shortens the current crossing loaded the next
       crossing's words over one already in the sort pipeline, and a mixed
       crossing was sent.
     - serious
     - A resynchronization discards every crossing in the pipeline, clears
       the winners and holds ``trk_valid`` low until the first crossing
       filed after it.
     - run ``resync``

Review of the spare-cell base and the metal-only change
-------------------------------------------------------

The plan for release 1.3, which adds spare cells and clock-pin buffers to
the base, and for the metal-only revision ``meco``, which adds a mask of the
links driven from the configuration block, was reviewed against release
1.2's layout, flow and sign-off configuration, for faults at limits, errors
and mode changes and against the budgets. Release 1.4, which holds
``meco``, is not yet built, so the checks that cover its rows are still to
run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The flow routes signals and clock trunks up to TopMetal1, and an
       incremental route moves neighbouring wires of any kind, so a
       metal-only change altered frozen TopMetal1 and TopVia1 and failed
       its frozen check.
     - serious
     - The changed nets are routed in a session of their own, with every
       other net's wiring held as special wires and new routes on Metal2 to
       Metal5 only, and are then spliced into the patched database.
     - frozen check of ``meco`` with TopMetal1 and TopVia1 among its layers,
       passed in runs m04 and f16; the splice stage's comparison of every
       net outside the change with the base. Trial m01 found a reserved
       clock sink on a net reaching TopMetal1, now refused by the patch
       stage
   * - R14
     - A spare flop had no clock, reset or scan-enable load to join in
       metal. Leaves and the reset net drive eight loads, so a ninth broke
       the fanout limit, and a gated leaf clocks only while its gate is open.
       Spare flops kept on the tree cost 0.4 to 0.9 mW against a power margin
       of 0.94 mW.
     - serious
     - Spare flops take the synchronized core reset and ``scan_en`` in the
       base, both static in operation, and their clock pins are tied. The
       tree stage reserves for each cluster a free sink on an ungated
       ``core_clk`` leaf within 300 um, or adds a tap buffer at the cluster
       (see Implementation plan, Spare cells). Run f11 tried spare flops on
       the tree during its build instead, and its clock network took 1.46 mW
       more.
     - spare check on the final base (clock, reset and scan-enable figures),
       and sign-off's constrained check, which reports no unclocked register
       (run f11)
   * - R15
     - The clock-pin buffers move every clock arc of the timing views, so
       committed views can only come from a build made before them. A
       release built from one commit with release 1.2's views failed
       sign-off's ``rebuilt`` check.
     - serious
     - A first build makes the views, which are committed, and the release
       build reproduces that layout byte for byte. Commits between the two
       add only views and records, which no stage reads.
     - the release record, which names the build commit and shows DEF and
       netlist of the release build, run f15, equal to those of the first
       build, run f14
   * - R16
     - The eco revision added 193 of its 200 cells on release 1.2's base,
       and a base that is placed again can need more repair buffers.
     - serious
     - The eco stage takes the buffer for the new loads of a net over the
       fanout limit from a free spare buffer within 200 um before it adds a
       cell.
     - the ``cells_added`` goal of the eco revision's sign-off on the new
       base (runs f14 and f15)
   * - R17
     - A metal-only change had no cell for antenna or capacitance repair.
       The mask nets run from the configuration block to every link, the
       reroutes push base nets over their limits, and the eco stage repairs
       both with new cells.
     - serious
     - Every cluster holds an antenna diode and a buffer, and the
       metal-only stage calls no repair that inserts cells.
     - antenna and ``base_layers`` frozen checks of ``meco``, passed in
       runs m04 and f16, with five spare diodes and no cell added; the
       capacitance limits met with nine spare buffers (electrical check)
   * - R18
     - One tie cell for a whole cluster would drive its 24 tied inputs, three
       times the library's fanout limit of 8.
     - minor
     - A tie cell drives at most eight spare inputs, the flops' clock pins
       counted, so a cluster has three.
     - tie fanout of the spare check (runs f14 and f15)
   * - R19
     - The port-register skew of release 1.2 was 0.477 ns against sign-off's
       0.5 ns, and 23 ps is within what a new placement moves it.
     - minor
     - The tree stages report the skew and fail above 0.45 ns, and the
       final report gives the routed figure.
     - port-skew report of the tree stages and its 0.45 ns bound (runs
       f13 to f15)
   * - R20
     - The eco revision applies every patch in ``eco/``, so ``meco``'s
       patches there would enter the eco revision too.
     - minor
     - The ``meco`` patches have a folder of their own.
     - ``meco/``, applied by ``make meco-design`` to a copy of the sources
       in ``build/tsm_meco``; the eco tree still takes only ``eco/``
   * - R21
     - A mask on the captured valid bit also stops link 0's configuration
       packets, which use that bit. The rule for the crossing from which a
       mask change acts did not say what it does across the orbit's end or
       a resynchronization.
     - minor
     - The mask acts on the accept of a segment word. The crossing rule
       speaks of the words presented at the pins, and covers the orbit's end
       and a resynchronization.
     - ``meco`` bench runs ``meco_links`` (link 0 masked while its
       packets still apply, then words in crossings *n* - 1 and *n* + 1 of
       each change and three changes around an orbit end) and
       ``meco_resets`` (resynchronizations keep the mask, core resets clear
       it); they pass on the patched RTL and fail on the unpatched one
   * - R22
     - Spare flops without dont_touch can be resized or removed by repair
       or power recovery after the tree.
     - minor
     - The flops are set dont_touch once the tree is built, every spare is
       locked after detailed placement, and the spare check runs on the final
       database.
     - spare check on the final database of runs f14 and f15
