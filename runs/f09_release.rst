f09: release 1.2, not released
==============================

A clean checkout under ``/var/cache`` with an empty build folder, cloned at
commit 04a6dcc (the runs table with the trial runs f08) and built there with
make, eight threads, every stage of the base from synthesis on and the eco
stage on its routed database. The first make call named ``handoff-eco``
ahead of ``eco-views`` on its command line and stopped after the base's views,
since the eco folder's GDS is made by the inner make of ``eco-views``; a
second call, with the eco targets first, built the eco revision. The checkout
was brought forward by ``git pull`` while it ran. Of the commits pulled,
only 6407a02 changed an input of a base stage:

* fb6268c, 1994e04 and 8847e85: the hand-off views of both revisions and
  the power breakdown, before the record's sign-off;
* 489cd99: the eco stage's two changes (below), which rebuilt the eco stage
  and its views;
* 6407a02: an RTL constant written for Icarus Verilog, after which synthesis
  gave the same netlist byte for byte; make built the stages from synthesis
  to detailed placement again, since their files were newer, and their
  databases left the content hash of every later stage unchanged.

The base is signed off with the power goal met. The eco revision is not:
sign-off found its netlist no longer equal to the patched RTL (below), so
release 1.2 was not made, and release 1.1 stays the released design.

.. image:: f09_routed_layout.png
   :width: 480

The picture shows the SRAMs (grey), the placed cells without fill (blue), the
TopMetal1 straps and wires (yellow) and the pin rows (red).

The base
--------

The base comes from the same stage inputs as the trial run f08 (commit
214213e: power recovery after the clock tree, the tree of sized buffers and
the clock gates of the RTL change), built again from a clean checkout. Its final report read the
same slacks and SRAM lead as f08's, and sign-off's power check the same
figure, 69.96 mW.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Time (s)
   * - clock tree, SRAM clock and repair with power recovery
     - +0.146 / 0
     - +0.164 / +0.063
     - 287
   * - global route (after repair and diodes)
     - -0.207 / -0.57
     - +0.156 / +0.039
     - 215
   * - detailed route
     - -0.086 / -0.22
     - +0.100 / +0.040
     - 3,318
   * - post-route stage, two rounds
     - +0.156 / 0
     - +0.120 / +0.052
     - 1,553
   * - sign-off
     - +0.156 (func, slow)
     - +0.120 / +0.056
     -

Detailed routing took 3,318 s against 1,627 s in run f07. The cause was not
looked into; the design has 712 delay cells more than run f06 (1,535 against
823), most of them from the power recovery.

Power
-----

Sign-off's power check, typical corner, ``func``, the workload run of the
bench, whole. Release 1.0 is run f06 (``f06_power_breakdown.txt``), this run
is ``f09_power_breakdown.txt`` (``make power-breakdown RUN=f09``, from this
run's sign-off power table).

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - run f06 (release 1.0)
     - run f09 (release 1.2)
     - change
   * - SRAM macros
     - 32.42
     - 32.06
     - -0.36
   * - clock network
     - 14.80
     - 9.58
     - -5.22
   * - sequential
     - 17.29
     - 15.38
     - -1.91
   * - combinational
     - 14.32
     - 12.94
     - -1.38
   * - leakage
     - 0.01
     - 0.01
     - 0
   * - total ``power_mw``
     - 78.83
     - 69.96
     - -8.87 (-11.3%)

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - run f06
     - run f09
   * - SRAM macros (and the cells at their pins)
     - 34.18
     - 33.81
   * - clock tree
     - 14.80
     - 9.58
   * - sort (with the output register)
     - 9.20
     - 9.36
   * - link channels
     - 8.60
     - 6.22
   * - readout pipe
     - 5.30
     - 4.66
   * - buffer read
     - 2.77
     - 2.74
   * - ghost compare
     - 1.70
     - 1.83
   * - config
     - 1.15
     - 0.72
   * - out-of-time compare
     - 0.70
     - 0.68
   * - crossing control
     - 0.44
     - 0.36

The goal of at most 70.9 mW is met by 0.94 mW. Of the 3,127 registers, 2,381
(76.1%) are on a gated clock, against 1,753 of 3,120 (56%) in run f06. The
gates of the captured link words and of the stored word fields open in 0.643
to 0.647 of the cycles, the counter gates in 0.336, and the gates of the
read, compare and sort pipeline in 0.335, as before. The clock buffers take
9.20 mW (14.60), the 63 clock gates 0.39 mW. The SRAM figure stays, as named
in the f06 power record. The sort unit rose by 0.16 mW, where its delay cells take 0.25 mW (0.01 in
run f06), and the ghost compare's logic by 0.12 mW.

Worst paths
-----------

From the flow's final report of the base (``reports/final_paths.rpt``, slow,
the flow's parasitics), ``func``:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
   * - +0.156
     - ``u_sort.position[66]``
     - ``u_sort.ahead[74]``
   * - +0.178
     - ``u_link[2].u_sram.u_macro``
     - ``u_link[2].u_read.slot1_word[12]``
   * - +0.178
     - ``u_link[6].u_sram.u_macro``
     - ``u_link[6].u_read.slot0_word[3]``
   * - +0.181
     - ``u_link[2].u_sram.u_macro``
     - ``u_link[2].u_read.slot0_word[12]``
   * - +0.221
     - ``u_sort.position[66]``
     - ``u_sort.ahead[72]``

The worst path starts at a register of the sort's position compare whose
output drives eight loads (0.171 pF) from an ``sg13g2_sdfrbpq_1``, with a
1.08 ns output slew, and an ``sg13g2_inv_1`` after it takes 1.16 ns. Its clock
arrives at 2.510 ns and its capture at 2.237 ns, 0.27 ns earlier. The SRAM read
paths come next, as in every run since f04. The worst hold paths are the
readout inputs at the fast corner (+0.052 ns in the flow).

The eco revision
----------------

The first eco stage of this run, on the committed stage of f08's trials
(one antenna repair iteration a pass), failed on two counts:

.. code-block:: text

   cells_added 214
   cells_of_the_change 189
   final slow setup wns -0.349 tns -7.84

The worst path ran from ``late_enable`` through the sum of bit 0 of link 4's
buffer count into the fill lookup. The stage moved every leaf of the buffer
count's buffer tree to the new sum, so one ``sg13g2_xor2_1`` drove 18 loads
with a 1.31 ns slew and took 1.12 ns. The placement repair could not mend it
and added 8 buffers (-1.698 ns before it, -0.165 ns after). The antenna repair
then put 17 diodes on six nets, nine of them on one base net: a read word of
link 4 into the sort, about 1 mm long, whose base route crosses the place of
link 4's new cells, and which the eco's routing had routed anew (in the trials below its route differs from the
base's along its whole length). ``late_enable`` sits on
the configuration's gated clock, whose leaf arrives at 2.949 ns against
2.183 ns at the fill table, 0.77 ns of the path; the tree of sized buffers
spreads the registers' arrivals over 0.84 ns at slow in this run's final
report, against 2.063 to 2.619 ns in run f07's clock report.

Two changes to ``flow/eco.tcl`` (489cd99), each tried on this run's routed
base in a working checkout, eight threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Before repair (ns)
     - Repair buffers
     - Diodes
     - Cells added
   * - first stage of this run
     - -1.698
     - 8
     - 17
     - 214
   * - a buffer that reaches no scan input counts as one load, so the new
       driver takes the base's buffer tree
     - -0.877
     - 2
     - 18 (9 and 8 on two base nets, 1 on an eco net)
     - 209
   * - and the nets that the first route leaves over an antenna ratio are
       routed again from their guides before any diode
     - -0.877
     - 2
     - 0
     - 191

In the second trial the diodes went on two base nets of about 1 mm that the
first route had given new routes, and with those 17 diodes taken out of its
result, the check found only the eco net over its ratio: the route after the
diodes no longer needed them. In the third, the first route left three nets
over a ratio, and routed again they were within it. Its final report read
setup +0.155 ns and hold +0.118 ns (slow) and +0.048 ns (fast), and the own
cell count 191 cells added, none moved, resized or removed.

Sign-off of the record
----------------------

The record's sign-off ran at commit 6407a02 in the clean checkout: ``signoff
run signoff/tsm.toml --record`` and ``make own-checks`` for the base, and
``make eco-signoff SIGNOFF_FLAGS=--record`` for the eco revision, the two side
by side. These are the commands of ``make record``, which runs them one after
the other. Before it, a base run at commit 1994e04 gave the same verdict and
figures, but its four-state simulation stopped in Icarus (see 6407a02), and
an eco run at 8847e85 was stopped for that change.

**SIGNOFF PASS tsm**, 30 checks passed (frozen, levels, faults and record
not applicable). Figures: setup +0.156 ns, hold +0.120 ns slow and +0.056 ns
fast, clock-pin slew 80.0 ps at worst at typical, port skew 0.477 ns at slow
(``core_clk``, against at most 0.5), power 69.96 mW against the goal of at
most 70.9 mW (goals check), IR drop 0.054% (VDD) and 0.063% (VSS), DRC clean
after 862 KLayout rules, LVS clean, 25,605 cells as sign-off counts them
(36,870 placed by the own count), the bench (13 items), coverage 322 of 322 lines and
121 of 121 branches, mutants 30 of 30 and 19 of 20 (five set aside by
sign-off's rule, one control mutant surviving, as in release 1.1). The own
checks passed: scan shift through nine chains (3,127 flops), four-state
simulation, clock report (SRAM lead 0.564 ns at slow), cell count, boundary
timing (views within 8.8 ps of the layout; ``f09_boundary_timing.txt``) and
abstract.

**SIGNOFF FAIL tsm-eco**, 28 checks passed, three failed:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 377 s
           fail logic: 1 changes: u_link[1].u_write.write_valid (its cell or an input differs)
   FAIL  equiv        5 of 6 items passed, 379 s
           fail registers: 368 of 3128 registers' next states differ from the synthesised netlist: u_link[0].u_sram.write_address[0], ... and 363 more
   FAIL  rtl          5 of 6 items passed, 633 s
           fail registers: 368 of 3219 registers' next states differ from the RTL: u_link[0].u_sram.write_address[0], ... and 363 more

The 368 registers are those of the changed logic in each of the eight links:
the 32 fill-table bits, the 9 write-address bits, the 4 stored quality bits
and the write enable. The rest passed, among them setup +0.155 ns, hold
+0.118 ns slow and +0.056 ns fast, power 70.05 mW, 191 cells added and none
moved (goals), DRC and LVS clean, the bench of the revision with coverage
(324 of 324 lines, 121 of 121 branches) and mutants at their bars. Of the own checks, the scan shift simulation failed:

.. code-block:: text

   error: scan path runs through sg13g2_mux2_1 eco_l1_count6, which is neither a buffer nor a scan flop

The four-state simulation, clock report (SRAM lead 0.562 ns), cell count
(37,061), boundary timing (8.3 ps) and abstract passed.

What fails in the eco revision
------------------------------

Two eco stages were built again in working checkouts on this run's routed
base (eight threads) and judged by ``signoff run ... -D variant=eco --only
equiv,rtl,frozen``:

.. list-table::
   :header-rows: 1

   * - Eco stage
     - Cells added
     - equiv
     - frozen
     - Own scan shift
   * - this run's first stage (commit 04a6dcc's ``flow/eco.tcl``)
     - 214
     - 368 registers differ
     - ``u_link[1].u_write.write_valid``
     - not run
   * - 489cd99 and a scan-input search through delay cells
     - 191
     - 368 registers differ
     - passed
     - passed, 3,128 flops

The RTL check failed in both on 368 registers as well. So the equivalence
failure does not come from this run's changes to the eco stage. The frozen failure went away with the search for scan inputs
through delay cells (below), which the old stage lacked as well; how the
moved cells changed an input of ``u_link[1].u_write.write_valid`` was not
traced. The stage's netlist change was written for the RTL of
release 1.1 and was not judged by sign-off against the patched RTL after the
clock gates of 203b4c4: the trials of run f08 ran the eco stage for its cell
count only. The cause is not found yet. What was read: the patch still
computes ``late`` as ``late_enable && captured_word[31]``, while the stage
masks it outside the close cycle from the central crossing counters, so that
the close branch, which reads the same modified count, keeps its own count.
In this release the stored word's fields load in the cycle after a capture
rather than in every cycle with a close zeroing them, and the captured word
holds its value between captures. A close cycle can therefore store a quality
that the masked ``late`` leaves unchanged and the RTL lowers (for link 0,
which captures in every phase), and words held across cycles meet the fill
lookup in cycles that the old RTL never gave them. Neither was confirmed
against the check's counterexample, and neither explains all eight links.

One more trial on the same base took the mask away (``late`` straight from
``late_enable`` and the flag, as the patch writes it; 186 cells added). The
equivalence check then found 336 registers differing: the stored quality
bits now agreed, and the fill tables, write addresses and write enables of
all eight links still differed, as they must where the close branch reads
the modified count. So the mask explains the quality bits, and the count
path differs from the RTL apart from it.

A last trial kept the mask but took the close cycle from each link's own
crossing copy instead of the central counters (24 cells more, a probe only:
219 cells added, with the fanout guard turned off). The check then found 278
registers differing, and the fill tables of links 5 and 7 agreed: those are
the links from whose copies each channel's count plus one is built. The
fill tables of the six links that take their channel's count plus one from
another link's copy still differed. So the stage's premise that every
link's copy of the buffer count holds the same value is where the next
search starts; the clock gate of each copy (203b4c4) is the change that
touched it.

The scan shift miss came from this run's change: the rule that moves a
whole buffer tree looked for scan inputs through ``sg13g2_buf`` cells only,
and a tree of link 1's buffer count reached a scan input through an
``sg13g2_dlygate`` cell of the hold repair. The search now follows delay
cells too (889dd5b), and the trial's scan shift passed.

Release runs
------------

Not run: with the eco revision failing, ``make release`` would fail, and
release 1.2 was not made. Release 1.1 (run f07) stays the released design.

