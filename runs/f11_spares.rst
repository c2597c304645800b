f11: first base with spare cells and clock-pin buffers
=====================================================

The first build of commit 4ac2624, in a working checkout at eight threads.
Synthesis to global placement had the inputs of run f10 and were taken from
it; every stage from the repair before the spares on was built here. A clean
checkout of the same commit with an empty build folder (run f12) was built
beside it to the detailed route, and its global-route and detailed-route
databases equalled f11's byte for byte. f12 was stopped there, once f11's
power was known.

Spare cells and clock pins
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f11
   * - clusters, spares, tie cells
     - 58, 696, 174
   * - placed cells when the spares went in
     - 34,424 (spares 2.02% of them)
   * - farthest 20 um bin from a cluster site
     - 174.4 um
   * - own spare check on the final base
     - passed: farthest cell 181.3 um, register 164.3 um, reserved sink
       121.5 um (bounds 200, 200 and 150 um then)
   * - ``core_clk`` pin buffer (``sg13g2_buf_16``), input from the pin
     - 15.4 um (22 um Manhattan), pin load 0.0188 pF at slow
   * - ``ro_clk`` pin buffer (``sg13g2_buf_8``), input from the pin
     - 13.5 um (17 um Manhattan), pin load 0.0102 pF at slow
   * - port-register skew, tree stage estimate and routed
     - 0.281 ns and 0.227 ns (``core_clk``, slow)

The spare flops sat on the ``core_clk`` root while the tree was built, and
their clock pins were tied once it was built. That left 92 of the 116 flops
on leaves that held no register, so 46 leaf buffers stayed without a load as
reserved taps.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Time (s)
   * - clock tree, SRAM clock and repair
     - +0.152
     - +0.238 / +0.048
     -
   * - global route, after repair
     - -0.008
     - +0.131 / +0.007
     -
   * - global route, after antenna repair
     - -0.828
     - +0.118 / -0.110
     -
   * - detailed route
     - -0.747
     - +0.149 / -0.096
     - 3,416
   * - post-route stage
     - +0.115
     - +0.216 / +0.054
     - 1,429

The antenna repair put 25 diodes on one read-data net that runs 900 um from
link 1's read words in channel A to the ghost compare in channel B, and the
net's 0.61 pF took its path from -0.008 to -0.828 ns. A timing repair after
the antenna repair was tried and stopped with EST-0104 (inconsistent
parasitics state) in both forms tried, so the flow keeps release 1.2's
order and the post-route stage repaired the path.

Sign-off
--------

``signoff run signoff/tsm.toml`` (no record), with the committed views still
those of release 1.2: 28 checks passed, among them slack, clocks,
electrical, equiv, rtl, gatesim, structure, crossings, antenna, IR, DRC (862
rules, 2,233 s) and LVS. Failed: ``rebuilt`` (release 1.2's views),
``record`` (release 1.2's figures) and ``goals``:

::

    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 71.276 (at most 70.9)

The constrained check reported no unclocked register. It noted the 116
``RESET_B`` pins of the spare flops as register inputs that are timed in no
mode. The own checks passed (scan shift through nine chains of 3,127
flops, four-state, clock report with an SRAM lead of 0.651 ns at slow, cell
count 37,101 placed cells and 870 spare and tie cells, spares, boundary
timing against the views of this run, abstract).

Where the power went, from sign-off's table per instance against release
1.2's (run f10), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Run f10
     - Run f11
   * - clock tree buffers (799 and 896)
     - 8.43
     - 9.89
   * - of them, the 46 leaves left with spare flops alone
     -
     - 0.20
   * - clock-pin buffers
     -
     - 0.06
   * - spare cells
     -
     - 0.0002
   * - other buffers and delay cells
     - 9.07
     - 8.79
   * - registers, logic, clock gates, SRAMs
     - 52.46
     - 52.54
   * - total ``power_mw``
     - 69.96
     - 71.28

The tree reached 58 clusters spread over the die for 116 sinks that never
switch: 29 more ``sg13g2_buf_16`` and 61 more ``sg13g2_buf_4``. Commit
6c67b44 therefore ties the spare flops' clock pins from the start and
reserves a free sink for each cluster on the tree as it is built (see the
plan, Spare cells).

The eco revision
----------------

The eco stage on this base (commit 4ac2624) added 193 cells (191 of the
change and 2 of its setup repair), moved none, took the count plus one from
links 5 and 7 as before, and used no spare buffer (no net of the change went
over the fanout limit). Its final report read -0.121 ns at slow:
``late_enable`` to link 5's fill table through a new ``and2_1`` with eight
loads (0.164 pF, 1.03 ns of slew), with the launch clock on the control
word's gated leaf 0.73 ns later than the capture clock. Commit e99a7bd adds
a setup round on the routed change that sizes new cells only. Rerun on this
base in a scratch folder: two cells sized up, 3 nets routed again, setup
+0.114 ns, hold +0.209 ns slow and +0.054 ns fast, 193 cells added, none
moved. The choice of links 5 and 7 held on this base.

.. image:: f11_routed_layout.png
   :width: 480

The picture shows the SRAMs (grey), the placed cells without fill (blue), the
spare clusters (green, each cell drawn 1.5 um larger), the TopMetal1 straps
and wires (yellow) and the pin rows (red).
