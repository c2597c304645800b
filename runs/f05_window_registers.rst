f05: window registers in the mid band, and the eco trials
========================================================

A working run of the base with the window and neighbour-offset registers of
``tsm_config`` placed beside their clock gate in the mid band (commit
be6af24). Its checkout was a copy of the working tree, and synthesis, the
floorplan and the power grid were taken from run f04, whose inputs were the
same in content. Eight threads, with trial runs of the eco stage beside it on
four.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Overflow, violations
   * - clock tree and repair
     - 0.192 / 0
     - 0.244 / 0.081
     -
   * - global route, after repair
     - -0.013 / -0.02
     - 0.221 / 0.056
     - overflow 0
   * - global route, after diodes
     - -0.214 / -0.54
     - 0.221 / 0.057
     -
   * - detailed route
     - -0.056 / -0.11
     - 0.174 / 0.069
     - 0 router violations
   * - post-route stage, round 1
     - -0.056 / -0.06
     - 0.178 / 0.059
     -
   * - post-route stage, round 2
     - 0.277 / 0
     - 0.178 / 0.059
     -

The post-route stage stopped at first on its buffering of capacitance
violators: ``buffer_violators`` looked each instance up by the timer's name,
whose brackets are not escaped, and found none (f04 had had no violator left
for it). The fix (commit 29e7d9b) takes the database instance from the
timer. Since that changed ``flow/common.tcl``, an input of every stage, the
fixed stage script was run by hand on f05's routed database, and the finish,
extraction, report and GDS steps after it likewise. The release run f06
rebuilt every stage with make and gave the same figures at every stage
(compared to global route).

``signoff run signoff/tsm.toml --only parasitics,slack,clocks,electrical``
on this database:

* clock-pin slew at typical 89.8 ps at worst, none of 3,120 pins over 150 ps
  (158 ps at 4 pins in f04). After the tree, the longest leaf net of the
  window gate spans 78 um (888 um in f04). Only the two pending rows of the
  slew failed, because nothing failed under them any more;
* setup +0.277 ns (func, slow), hold +0.059 ns (fast), recovery and removal
  met in both modes at every corner;
* electrical: 19 of 19 items passed;
* parasitics: 3 of 3.

Other checks were not run on this database; f06 runs them all.

The eco stage on f04's base, four trials
----------------------------------------

Each trial ran ``flow/eco.tcl`` on run f04's routed base with four threads.
Slacks are at slow in the flow's report, at placement parasitics after the
eco's setup repair unless routed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup (ns)
     - Cells of the change
   * - 1
     - close cycle from each link's own net, found by its value over the 16
       states of the link's crossing copy
     - -1.609 before repair; the repair stopped (RSZ-3006, a load split on
       a base net whose other loads are held)
     - 207
   * - 2
     - as 1, with the new cells settled between their pins and the repair
       without load splitting
     - -0.392 (after repair)
     - 209
   * - 3
     - central close cycle as in f04, borrow out of the quality from a nor4
       and an a22oi
     - +0.006 (after repair); +0.049 routed
     - 214
   * - 4
     - as 3, with the count plus one built once per channel and a
       multiplexer a bit in each link
     - +0.003 before repair; +0.177 routed (the base's own worst path)
     - 191, and 196 with the repair's buffers as sign-off counts them
       (``signoff run -D variant=eco --only frozen,goals``)

In trial 1 the close-cycle nets of the links are driven by a nand2_1 behind
a buffer of 13 loads, so the late flag came 0.9 ns later than from the
central counters. Trial 4 is committed (29e7d9b). On f05's base it adds 193
cells with no repair buffers and 22 antenna diodes, and reads +0.279 ns setup
and +0.059 ns hold at fast routed.
