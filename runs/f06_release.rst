f06: release 1.0
================

A clean checkout under ``/var/cache`` with an empty build folder, cloned at
commit 29e7d9b and built there with make, eight threads. Every stage of the
base ran from synthesis on; the eco stage ran on its routed database. The
checkout was brought forward by ``git pull`` while it ran, only by commits
that change no input of a base stage (their content hashes were unchanged,
and make rebuilt nothing of the base after each pull):

* 23bd325 removed the rows of ``signoff/pending``, before sign-off began;
* 1f5ccb8 changed the eco stage (``late_enable``'s reset net, below), after
  the first sign-off of the eco revision; make then rebuilt the eco stage,
  its views and its count;
* the commit that holds this record and ``runs/signoff.csv`` came last, for
  the release runs.

The stages gave the same figures as the working run f05 at every stage that
both report (clock tree, global route, detailed route, both post-route
rounds, final).

.. image:: f06_routed_layout.png
   :width: 480

The picture shows the SRAMs (grey), the placed cells without fill (blue), the
TopMetal1 straps and wires (yellow) and the pin rows (red).

The base
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Time (s)
   * - clock tree and repair
     - 0.192 / 0
     - 0.244 / 0.081
     - 119
   * - global route (after repair and diodes)
     - -0.214 / -0.54
     - 0.221 / 0.057
     - 168
   * - detailed route
     - -0.056 / -0.11
     - 0.174 / 0.069
     - 1,803
   * - post-route stage, two rounds
     - 0.277 / 0
     - 0.178 / 0.059
     - 2,095
   * - sign-off
     - 0.277 (func, slow)
     - 0.178 / 0.059
     -

``signoff run signoff/tsm.toml --record`` (``make record`` does the same
through ``make signoff``): **SIGNOFF PASS tsm**, 30 checks passed; frozen,
levels and faults not applicable, and record not compared in a run that
writes it. Figures: setup +0.277 ns, hold +0.059 ns, clock-pin slew 89.8 ps
at worst at typical (none of 3,120 pins over 150 ps), port skew 0.252 ns at
slow, power 78.83 mW, IR drop 0.084% (VDD) and 0.069% (VSS), DRC 0 markers
(862 rules, 1,390 s), LVS clean (172,148 instances), 25,834 cells as
sign-off counts them, bench 9 runs, coverage 100% of lines and branches,
mutants 30 of 30 and 19 of 20.

Notes of that run, which did not fail it: equivalence and RTL compared with
``scan_en`` low and without ``scan_out``; one compare point of the RTL check
(``u_sort.rank[1]``) rests on 20,000 random cycles; DRC and LVS take the
SRAM as a black box, and density was not checked; the IR drop is static
with ideal supplies at the power sources; power leaves out glitches; the
mutants set four aside by rule, and control mutant 104 survives (the plan's
verification section gives the argument).

The own checks (``make own-checks``) passed: scan shift through nine chains
(3,120 flops, no reset while shifting), four-state simulation, clock report
(SRAM lead 0.584 ns at slow), cell count (37,130 placed cells, +16.0% from
32,000).

The eco revision
----------------

The first eco stage of this run added 193 cells and no repair buffers, and
0 moved. Its sign-off (``-D variant=eco --record``) failed only on
electrical: base buffer ``place13748`` drove 9 loads at every corner and
mode. ``late_enable`` had taken ghost_enable's reset net, which drives 8,
and the stage's fanout pass had put a buffer on the new pin, itself a ninth
load, once before the repair and once after it (the same miss as in f04).
Commit 1f5ccb8 takes the reset from the first net of that reset tree, up
through its buffers, with fewer than 8 loads (``core_reset_n``, 5 loads),
and makes the fanout pass stop where a buffer cannot help.

With that stage: 191 cells of the change, 0 fanout or repair buffers, 2
antenna diodes apart; 0 cells moved, resized or removed. The flow's report
reads setup +0.276 ns and hold +0.177 / +0.059 ns.

``signoff run signoff/tsm.toml -D variant=eco --record``: **SIGNOFF PASS
tsm-eco**, 31 checks passed; levels and faults not applicable, record not
compared. Figures: cells added 191 (at most 200), moved 0 (at most 300),
nets rerouted 537; frozen passed for ports, pins, pin order, outline, clock
tree, logic and placement; equivalence to the resynthesized patched RTL and
the RTL check passed; setup +0.276 ns, hold +0.177 ns slow and +0.059 ns
fast; clock-pin slew 89.8 ps; electrical 19 of 19; power 78.95 mW; DRC 0
markers; LVS clean (172,290 instances); bench 11 runs, coverage, mutants
(control mutant 105 survives, the same mutation as the base's 104). Its notes
are those of the base run.

The own checks on the eco revision passed: scan shift through nine chains
with ``late_enable`` in chain 5 (3,121 flops), four-state simulation (run on
the base RTL by the make rule of this run; the rule now runs the patched
RTL, commit b61cb4d, which passed on this checkout), clock report (SRAM lead
0.583 ns), cell count (37,323 placed cells).

Release runs
------------

At commit 932386d, with ``runs/signoff.csv`` as committed there, the two
commands that ``make release`` runs in turn were run side by side, seven
cores each:

* ``signoff run signoff/tsm.toml --release``: **SIGNOFF PASS tsm**, 31
  checks passed, record compared (17 of 17 items); frozen, levels and faults
  not applicable;
* ``signoff run signoff/tsm.toml -D variant=eco --release``: **SIGNOFF PASS
  tsm-eco**, 32 checks passed, record compared (17 of 17 items); levels and
  faults not applicable.

The figures equalled those of the recording runs. ``make handoff
handoff-eco`` ran after the pull of 932386d; only the eco revision's views
were rebuilt, since its database had changed.

Hand-off
--------

``make handoff`` and ``make handoff-eco`` built GDS, LEF, Liberty at slow,
typical and fast (each in a session of its own, on that corner's SPEF),
netlist, SPEF of each RC corner, both SDCs and the pin order for each
revision, in ``build/tsm/handoff`` and ``build/tsm_eco/handoff``. The base
views' own timing reads setup +0.277 / +2.022 / +2.349 ns and hold +0.184 /
+0.124 / +0.059 ns at slow, typical and fast; the eco revision's +0.276 /
+1.986 / +2.349 ns and +0.182 / +0.125 / +0.059 ns. None of these files is
committed.

Not done in this run
--------------------

* ``global_route -end_incremental`` with a congestion report file, in the
  post-route stage, writes a file with an unreadable name into the
  checkout's root; it is untracked, and was left there.
* No timing view of the block was checked in a chip-level run.
