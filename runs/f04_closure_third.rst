f04: third closure run and the eco revision
===========================================

``make signoff`` in the checkout of run f03, brought to commit c363f5e. The
commits since f03 had changed ``flow/common.tcl``, an input of every stage
after synthesis, so every stage from the floorplan on was rebuilt, and the
synthesis was unchanged in content: the base figures below are those of a
clean run at c363f5e. Eight threads; detailed routing took 40.6 minutes, with
other runs on the machine, and gave the same slacks as in f03.

.. image:: f04_routed_layout.png
   :width: 480

The picture shows the SRAMs (grey), the placed cells without fill (blue), the
TopMetal1 straps and wires (yellow) and the pin rows (red).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Overflow, violations
   * - clock tree and repair
     - 0.127 / 0
     - 0.245 / 0.078
     -
   * - global route, after repair and diodes
     - -0.127 / -0.24
     - 0.207 / -0.093
     - overflow 0
   * - detailed route
     - -0.340 / -0.43
     - 0.131 / 0.020
     - 0 router violations
   * - post-route stage (one round)
     - 0.183 / 0
     - 0.139 / 0.060
     -
   * - sign-off
     - 0.183 (func, slow)
     - 0.139 / 0.061
     - 0 DRC markers, LVS clean

The post-route stage upsized 212 drivers with over 1 ns of output slew, which
removed f03's recovery miss in ``shift``. Sign-off passed 29 checks: lock,
design, size, bench, coverage, mutants, gate simulation, structure,
crossings, equivalence, RTL, placement, macros, grid, parasitics, corners,
slack (setup, hold, recovery and removal in both modes at all corners),
electrical, constrained, exceptions, sdc, power (78.6 mW), IR drop, routing,
antenna, DRC, LVS and goals. It failed on:

* clocks: 158 ps of clock-pin slew at typical at 4 of 3,120 pins, the window
  registers (``angle_window``, ``position_window``) against 150 ps. Their
  gated clock's leaf buffers stand in the mid band and the registers in
  channel A, so every leaf wire crosses an SRAM row. f03 passed this check on
  the same tree; the post-route upsizing of f04 moved neighbouring cells and
  rerouted nets beside those leaves. The cause is the placement of the window
  registers away from their clock gate, which the architecture puts in the
  mid band; it is listed in ``signoff/pending``;
* record, since ``runs/signoff.csv`` still held f01's figures. They were
  recorded from this database with ``signoff run signoff/tsm.toml --record
  --only function,logic,timing,layout,project``.

The own checks passed: scan shift through nine chains (3,120 flops), four-state
simulation, clock report (SRAM lead 0.530 ns at slow, register insertion
2.307 ns mean), cell count (37,240 placed cells, 16.4% over the estimate of
32,000).

The eco revision
----------------

``make eco-signoff`` at commit 8eef5dc, on this base database. The stage
(``flow/eco.tcl``) builds the change by hand instead of copying cones of the
resynthesized RTL, because synthesis restructures the whole fill lookup: a
cone copy took 750 to 830 cells. The hand-built change is, per link, the late
signal (late_enable and the flag outside the close cycle), the buffer count
plus late (15 cells) in front of the fill lookup and the write address, the
quality less late with its borrow (8 cells), and the flag's path into the
accept gated by the enable and the borrow; plus the ``late_enable`` scan flop
on the control word's leaf, ahead of ``ghost_enable`` in scan chain 5, and
shared gates. Sign-off's equivalence check proved the result equal to the
patched RTL on f03's database.

The stage added 210 cells and moved none, routed 326 nets again, and ended
with setup -1.225 ns at slow (flow's report) on the fill lookup::

   eco_late_enable_open/X (sg13g2_and2_1)  232 fF  1.152  4.709
   eco_l5_count1/X (sg13g2_xor2_1)          95 fF  1.037  6.998
   u_link[5].u_write.fill_table[15]/D                  11.183
   slack (VIOLATED)                                    -1.225

Commit f187639 repairs setup on the new cells and nets only, with every base
cell held, and drives the shared enable harder (132544f leaves base nets that
feed new cells free, after repair_timing stopped on one with ODB-0372). Run
again at commit 0a07d85 on the same base, with ``make eco-signoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 8eef5dc
     - 0a07d85
   * - setup WNS / TNS slow, flow's report (ns)
     - -1.225 / -169.32
     - -0.085 / -0.47
   * - hold WNS slow / fast (ns)
     - 0.137 / 0.057
     - 0.143 / 0.064 (sign-off)
   * - cells added (sign-off's count) / moved
     - 210 / 0
     - 219 / 0

Sign-off of the revision (``signoff run signoff/tsm.toml -D variant=eco``)
gave SIGNOFF FAIL with 27 checks passed, among them equivalence to the
patched RTL, RTL, frozen (macros, pins, pin order, outline, clock tree,
logic and placement), bench (11 runs), coverage, mutants, gate simulation,
DRC, LVS, routing, antenna, power and IR drop. It failed on setup (-0.085 ns
at 8 endpoints of the fill lookup), fanout (one base buffer with 9 loads),
the goal of 200 cells added (219) and the record (no figures of the revision
recorded); the clock slew of the base (161 ps at 4 pins) stood open. The own
checks passed on the revision: scan shift through nine chains with
``late_enable`` in chain 5 (3,121 flops), four-state simulation, clock report
(SRAM lead 0.529 ns) and cell count (37,489).

``signoff run signoff/tsm.toml --release`` on the base at commit 0a07d85 gave
SIGNOFF FAIL with 30 checks passed and clocks failed. It was not run on the
eco revision.
