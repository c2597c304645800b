f10: release 1.2
================

A clean checkout under ``/var/cache`` with an empty build folder, cloned at
commit ff73f7e and built there with make, eight threads: every stage of the
base from synthesis on (``make gds final_report``; the same call named the
layout picture by a wrong path and stopped there, so the picture and the
supply feed points came with the base's views in the next call), then the
eco stage and the views. The checkout was brought forward by ``git pull``
while it ran; neither commit pulled changed an input of a base stage:

* fd719f1: the eco revision's RTL patch and eco stage (below), pulled before
  the eco stage ran;
* f8faa61: the base's hand-off views of this run, before the record's
  sign-off.

The base's DEF, netlist, final report and layout picture equal those of run
f09 byte for byte, from the same stage inputs, so the picture of
``f09_routed_layout.png`` is this run's as well:

.. image:: f09_routed_layout.png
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
   * - synthesis to detailed placement
     - not timed here
     -
     - 224
   * - clock tree, SRAM clock and repair with power recovery
     - +0.146 / 0
     - +0.164 / +0.063
     - 398
   * - global route (after repair and diodes)
     - -0.207 / -0.57
     - +0.156 / +0.039
     - 232
   * - detailed route
     - -0.086 / -0.22
     - +0.100 / +0.040
     - 3,693
   * - post-route stage, two rounds
     - +0.156 / 0
     - +0.120 / +0.052
     - 1,746
   * - sign-off
     - +0.156 (func, slow)
     - +0.120 / +0.056
     -

Detailed routing and the post-route stage took 11% longer than in run f09
(3,318 and 1,553 s); during detailed routing an eco stage and a sign-off run in a
working checkout shared the machine with them.

Power
-----

Sign-off's power check, typical corner, ``func``, the workload run of the
bench, whole. Its table per instance (``power/instances.tsv``) is the same
file as run f09's, byte for byte, so the breakdown of
``f09_power_breakdown.txt`` (``make power-breakdown RUN=f09``) is this run's
too. Release 1.0 is run f06 (``f06_power_breakdown.txt``).

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - run f06 (release 1.0)
     - run f10 (release 1.2)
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
   * - eco revision ``power_mw``
     - 78.95
     - 70.06
     -

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - run f06
     - run f10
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
(76.1%) are on a gated clock, against 1,753 of 3,120 (56%) in run f06. What
made the saving, step by step, is in ``f08_power.rst``: the clock tree of
sized buffers without balancing loads, the clock gates of the RTL change and
power recovery after the tree. The SRAM accesses were left as they are.

Worst paths
-----------

From the flow's final report of the base (``reports/final_paths.rpt``, slow,
the flow's parasitics), ``func``; the same as run f09's:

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
output drives eight loads (0.171 pF) from an ``sg13g2_sdfrbpq_1``, and its
capture clock arrives 0.27 ns before its launch clock (f09's record has the
detail). The SRAM read paths come next, as in every run since f04. The worst
hold paths are the readout inputs at the fast corner (+0.052 ns in the
flow).

The eco revision
----------------

Run f09's eco revision failed ``equiv`` and ``rtl``: 368 registers of the
changed logic (fill tables, write addresses, stored quality bits and write
enables of the eight links) differed from the patched RTL. Sign-off compares
register by register from matching start states. The eco stage builds the
count plus one once for each channel, from the crossing copy of link 5
(links 0, 1, 4 and 5) and of link 7 (links 2, 3, 6 and 7), and takes late
words only outside the central close cycle; the patch, written for release
1.0, let each link add the late flag to its own count. Until release 1.1 the
copies loaded the same next value in every cycle; since the clock gates of
203b4c4 they load once per crossing. In f09's trials, with each link's own
close cycle, the fill tables of links 5 and 7 agreed and those of the other
six links did not.

Commit fd719f1 writes the patch as the netlist change is built: the top
takes ``late_open`` (``late_enable`` outside the configuration strobe, which
is the central close cycle) and the count plus one of each channel from
link 5's and link 7's copy; each link files a late word under
``filed_count`` (the count plus one, or its own count), which feeds the fill
lookup, the close and the write address. The eco stage names links 5 and 7
instead of choosing the copy nearest each channel's centre (the same links
in f09), builds bit 0 of the filed count by a multiplexer with an inverter
of the source's bit 0 in each channel, like the other bits (2 cells more),
and inverts ``late_enable`` outside the close cycle for the accept.

Tried first on run f09's routed base in a working checkout (eight threads):
191 cells of the change, 195 added with 2 setup-repair buffers and 2
antenna diodes, none moved; final report setup +0.155 ns, hold +0.129 ns
slow and +0.048 ns fast. ``signoff run signoff/tsm.toml -D variant=eco``
with every check but lock, DRC, LVS, rebuilt, levels and record: 27 passed,
among them equiv, rtl, frozen, the bench of the revision (15 items),
coverage, mutants and gatesim, power 70.065 mW. The own scan shift check
passed, 3,128 flops in nine chains.

The eco stage of this run, at fd719f1 on f10's base (which equals f09's),
gave the trial's result again: ``channel a: count plus one from link 5``,
``channel b: ... link 7``, 191 cells of the change, 248 loads moved to new
nets, 2 buffers of its setup repair (the repair reports the endpoints that it
leaves under the flow's margin, as in every eco stage since f06), 3 nets over
an antenna ratio routed again and 2 diodes on the 2 that were still over.
Final report: setup +0.155 ns, hold +0.129 ns slow and +0.048 ns fast.
``make eco-count``: 193 cells added (limit 200), 2 antenna diodes, none
moved (limit 300), resized or removed.

Sign-off of the record
----------------------

The record's sign-off ran in the clean checkout: ``signoff run
signoff/tsm.toml --record`` and ``make own-checks`` for the base at commit
f8faa61, and ``make eco-signoff SIGNOFF_FLAGS=--record`` for the eco revision
at 3f3d93f (its views), the two side by side from 12:13 and 12:43. These are
the commands of ``make record``, which runs them one after the other. The
two commits change only the committed views.

**SIGNOFF PASS tsm**, 30 checks passed (frozen, levels, faults and record
not applicable). Figures: setup +0.156 ns, hold +0.120 ns slow and +0.056 ns
fast, clock-pin slew 80.0 ps at worst at typical, port skew 0.477 ns at slow
(``core_clk``, against at most 0.5), power 69.96 mW against the goal of at
most 70.9 mW (goals check), IR drop 0.054% (VDD) and 0.063% (VSS), DRC clean
after 862 KLayout rules (2,655 s), LVS clean, 25,605 cells as sign-off counts
them, the bench (13 items), coverage 322 of 322 lines and 121 of 121
branches, mutants 30 of 30 and 19 of 20 (five set aside by sign-off's rule,
one control mutant surviving, as in release 1.1). Every figure written to
``signoff.csv`` equals run f09's. The own checks passed: scan shift through
nine chains (3,127 flops), four-state simulation, clock report (SRAM lead
0.564 ns at slow), cell count (36,870 placed cells), boundary timing (views
within 8.8 ps of the layout; ``f10_boundary_timing.txt``) and abstract.

**SIGNOFF PASS tsm-eco**, 31 checks passed (levels, faults and record not
applicable). Figures: 193 cells added and 0 moved (goals, and ``frozen``
with 0 changes outside its list), equiv and rtl proved on every register,
setup +0.155 ns, hold +0.129 ns slow and +0.056 ns fast, clock-pin slew
80.2 ps, port skew 0.479 ns, power 70.06 mW, IR drop 0.054% and 0.063%, DRC
and LVS clean, the bench of the revision (15 items, the runs ``eco_config``,
``eco_late`` and ``eco_offset`` among them), coverage 325 of 325 lines and
123 of 123 branches, mutants 30 of 30 and 20 of 20. The own checks passed:
scan shift (3,128 flops, ``late_enable`` in chain 5), four-state simulation
of the patched RTL, clock report (SRAM lead 0.562 ns), cell count (37,065),
boundary timing (8.3 ps) and abstract.

Release runs
------------

Once the record (commit 5f23514) was committed and pulled into the clean
checkout, the two sign-off runs of ``make release`` ran side by side there at
5f23514, from 13:26: ``signoff run signoff/tsm.toml --release`` and
``signoff run signoff/tsm.toml -D variant=eco --release``. Every input of
both was made by the record's make calls above and was up to date.

**SIGNOFF PASS tsm**, 31 checks passed (frozen, levels and faults not
applicable), with ``rebuilt`` (the committed views equal to the ones built),
``lock`` and ``record`` (17 figures within 2% of ``signoff.csv``) among
them, and the goal ``power_mw`` 69.961 <= 70.9.

**SIGNOFF PASS tsm-eco**, 32 checks passed (levels and faults not
applicable), with ``frozen``, ``equiv``, ``rtl``, ``rebuilt``, ``lock`` and
``record`` among them.

Release 1.2 is therefore made at commit 5f23514: both revisions are signed
off, the base's power is 69.96 mW against the goal of at most 70.9 mW
(78.83 mW in release 1.0), and no item is pending.
