f07: release 1.1
================

A clean checkout under ``/var/cache`` with an empty build folder, cloned at
commit e11b179 (the congestion report moved into the build folder) and built
there with make, eight threads, every stage of the base from synthesis on and
the eco stage on its routed database. The checkout was brought forward by
``git pull`` while it ran. Every commit pulled changes no input of a base
stage: the content hash of each stage was computed again after each pull and
was unchanged, and make rebuilt nothing of the base.

* ea7173e to f3f19f7: the hand-off views, their two own checks and the
  committed views, before any sign-off;
* 9f1fb81: the eco stage's electrical round (below), which rebuilt the eco
  stage, its views and their committed copies (20591d7);
* e1b51fc: this record and ``runs/signoff.csv``, for the release runs.

.. image:: f07_routed_layout.png
   :width: 480

The picture shows the SRAMs (grey), the placed cells without fill (blue), the
TopMetal1 straps and wires (yellow) and the pin rows (red).

The base
--------

Synthesis, floorplan, grid and global placement gave the same databases as
run f06, byte for byte. The detailed placement stage did not: its mirroring
pass reported ``Mirrored 13405 instances`` against 13,407 in run f06, from the
same global placement and the same script, and the stages after it differ
from f06's. The clock tree stages still gave f06's slacks, but global routing
read 0.39 ns worse, and detailed routing left a setup miss of 0.533 ns on a
path through a ``sg13g2_nor4_1`` with a 2.56 ns output slew. The post-route
stage's first round mended it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS slow (ns), f07
     - f06
     - Hold WNS slow / fast (ns), f07
     - Time (s)
   * - clock tree and repair
     - 0.192 / 0
     - 0.192 / 0
     - 0.244 / 0.081
     - 127
   * - global route (after repair and diodes)
     - -0.600 / -2.02
     - -0.214 / -0.54
     - 0.212 / 0.051
     - 237
   * - detailed route
     - -0.533 / -3.45
     - -0.056 / -0.11
     - 0.129 / 0.065
     - 1,627
   * - post-route stage, two rounds
     - 0.112 / 0
     - 0.277 / 0
     - 0.121 / 0.064
     - 1,056
   * - sign-off
     - 0.112 (func, slow)
     - 0.277
     - 0.121 / 0.064
     -

The post-route stage's first round and the eco stage each ended an
incremental global route with overflow, as the post-route stage of run f06
did when it left its report in the checkout's root under a garbled name. In
this run the 44-line congestion reports stand in
``reports/eco_congestion_1.rpt`` and in the eco folder's
``reports/eco_congestion.rpt``. ``git status`` showed the checkout clean after
the build and after sign-off, but for ``runs/signoff.csv``, which ``make
record`` writes. A first try of this run, which ran the
call from the reports folder, stopped in global routing (``ODB-0269``): the
router still held the name that the stage's first call had given, relative to
the checkout. The procedure now sets the name itself before each such call.

``make record`` gave **SIGNOFF PASS tsm**. Figures: setup +0.112 ns, hold
+0.121 ns slow and +0.064 ns fast, clock-pin slew 89.9 ps at worst at typical,
port skew 0.259 ns at slow, power 78.82 mW, IR drop 0.083% (VDD) and 0.106%
(VSS), DRC 0 markers, LVS clean, 37,155 placed cells, bench 9 runs, coverage
100% of lines and branches, mutants 30 of 30 and 19 of 20. The own checks
passed: scan shift through nine chains (3,120 flops), four-state simulation,
clock report (SRAM lead 0.545 ns at slow), cell count, boundary timing and
abstract.

The eco revision
----------------

The first sign-off of the eco revision failed one check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 87 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_link[4].u_read.slot1_word[14]$_DFF_PN0_/Q 302.5 fF (at most 300)

The eco stage reroutes only the 312 nets whose pins changed, but its detailed
route began with 1,249 violations around them and moved base nets aside to
clear them. The read-data net behind that flop runs about 1 mm from its
channel to the sort region, and its wire grew from 0.251 to 0.279 pF (total
0.274 to 0.302 pF at slow). In run f06 no base net crossed a limit so.
Commit 9f1fb81 adds an electrical round to the eco stage: it extracts the
routed database in a process of its own, buffers each net over a capacitance
or slew limit right after its driver (the frozen logic allows buffers), holds
every other cell while the buffer is legalized, and routes the two split nets
again. In f07 it found and buffered that one net, so the eco adds 192 cells
(191 of the change and the buffer) against the limit of 200.

``make record`` then gave **SIGNOFF PASS tsm-eco**, 31 checks passed. Figures: setup
+0.119 ns, hold +0.123 ns slow and +0.063 ns fast, clock-pin slew 90.1 ps,
power 78.94 mW, IR drop 0.083% and 0.107%, DRC 0 markers, LVS clean, 37,347
placed cells; frozen passed with 192 cells added, none moved, resized or
removed, and 506 nets routed again; bench 11 runs, coverage 310 of 310 lines
and 114 of 114 branches, mutants 30 of 30 and 19 of 20. The own checks
passed on the eco revision too, with ``late_enable`` in scan chain 5 (3,121
flops).

Hand-off views
--------------

``make handoff``, ``handoff-eco`` and ``views`` wrote the committed views of
both revisions from this run. Held to the layout by the boundary timing check,
the timing views of release 1.0, which ``write_timing_model`` wrote with no
derate and from an edge without slew, miss by up to 0.24 ns (slow, base, run
f06's layout):

.. list-table::
   :header-rows: 1

   * - Interface, check
     - Release 1.0 views, worst difference (ps)
     - Release 1.1 views, worst difference (ps)
   * - links in, hold
     - +237
     - +0.8
   * - links in, setup
     - +106
     - -1.0
   * - track finder out, setup
     - +91
     - +0.1
   * - track finder out, hold
     - -82
     - +0.1
   * - readout in, hold
     - +178
     - +10.7
   * - reset release (``core_rst_n``)
     - +2,045
     - -5.0 (``ro_rst_n``, the larger of the two)

A positive difference is a view that reads better than the layout. The
release 1.1 figures are of this run's layout at slow, base revision. The
first check of the new views on this run failed on one port by 1.5 ps:

.. code-block:: text

   FAIL base slow func: ro_in_data[93] hold fall slack flat 0.9784 ns, view 0.9999 ns, apart by 21.5 ps

Every input read 10 to 13 ps better through the view, outputs within 1 ps.
The block's constraints derate the driving cell at each clock pin, late
where an input is launched and early where it is captured, while the chip's
frame has an ideal edge at the pin. The spread of that derate (12.9 ps for
``core_clk`` and 9.7 ps for ``ro_clk`` at slow on f06's layout) is the chip's
own cell's, so the check now moves each input's budget by it (4e872a7).
What remains is each data pin's driver, which the wrapper times into the
view's lumped pin load: at most 12 ps. The whole summary of both
revisions is ``f07_boundary_timing.txt``.

Both own checks were seen failing once, on the committed views of this run:

.. code-block:: text

   FAIL bad slow func: link_data[0] setup rise slack flat 3.3619 ns, view 3.2617 ns, apart by -100.2 ps
   FAIL pin link_data[0]: Metal3 (0,1106340;800,1106540) has no pin shape of its net there in the GDS

the first with the setup arc of ``link_data[0]`` in the slow view made 100 ps
longer (``make boundary-timing-bad``), the second with that pin moved 1 um
north in a copy of the LEF (``make abstract-bad``).

Release runs
------------

With the record committed (e1b51fc), ``make release`` ran sign-off of both
revisions under the release bars, on the same databases:

* **SIGNOFF PASS tsm**, 31 checks passed (frozen, levels and faults not
  applicable), with the record's 17 figures within 2% of
  ``runs/signoff.csv``;
* **SIGNOFF PASS tsm-eco**, 32 checks passed (levels and faults not
  applicable), with the record's 17 figures within 2%.

In both, ``rebuilt`` passed its 8 items: the grid's feed points and the seven
committed views, which equal the ones just built. The checkout was clean
after the release runs.

Not checked
-----------

The hand-off views were not used in a chip-level timing, DRC or LVS run. The
eco revision's routed picture was not drawn again after its electrical round
(make takes its DEF as given in that folder); the base picture above is this
run's.
