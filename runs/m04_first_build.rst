m04: first build of the meco revision
=====================================

The meco stages of commit 3bbc2ef, run by make at the flow's eight threads
on release 1.3's routed base (run f14's build folder, whose base equals run
f15's byte for byte), then the revision's extraction, report, GDS and
layout picture, the synthesis of the patched RTL and its hand-off views
(``make meco-stage meco-views meco-synth meco-design handoff-meco``). Its
views are committed in ``handoff/meco`` (commit 06082d2), and the record's
sign-off ran on it. The nets rerouted, the spares used and the layer report
are in ``m04_meco_change.txt``; the picture is ``m04_routed_layout.png``
(the change is too small to show at that scale).

First attempt
-------------

The run was first made at commit 82dddb7. Its layout routed clean, but the
record's sign-off failed ``electrical`` at the slow corner in both modes::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst spare_c16_flop0/Q 325.8 fF (at most 300)

The scan chain ran from the flop of mask bit 5 (cluster c16, at the west
edge) straight to the flop of bit 7 (cluster c11, 1.5 mm away), on the
flop's drive-1 output. Commit 3bbc2ef drives a scan hop between two mask
flops of more than 300 um through a spare buffer beside the first, and the
run was made again from an empty meco build folder. The figures below are
of that second making.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Spares
     - Changed nets
     - Router violations
     - Antenna nets
     - Stage times (patch, route, splice)
   * - 1
     - 44
     - 112
     - 1
     - 2 (``packet[3]``, ``meco_scan_hop_43``)
     - 25, 185, 42 s
   * - 2
     - 49 (5 diodes)
     - 113
     - 0
     - 0
     - 22, 117, 44 s
   * - 3
     - 49
     - 113
     - 0
     - 0
     - 29, 154, 34 s
   * - 4
     - 49
     - 113
     - 0
     - 0
     - 26, 116, 40 s

Round 1's violation lay between two tie nets of cluster c39::

   violation type: Metal Spacing
       srcs: net:spare_c39_tie1_low net:spare_c39_tie2_low
       bbox = (277.5400, 1373.7200) - (277.7200, 1373.7550) on Layer Metal2

From round 2 the spares on those two tie nets were left out, and the accept
gate of link 5 moved from c39 to c16. Every round's splice found the
37,433 nets outside the change equal to the base and no cell added,
removed, moved or resized. Rounds 3 and 4 repeated round 2, whose inputs
they share.

The last round's layer report (shapes of the changed nets, vias split into
their layers)::

   layer added removed
   Metal1 200 154
   Via1 200 154
   Metal2 1896 967
   Via2 744 275
   Metal3 1581 587
   Via3 130 41
   Metal4 244 104
   Via4 21 23
   Metal5 34 55

The longest changed nets are ``u_config.mask_load`` (2,113 um, 9 pins),
``u_config.packet[3]`` (2,095 um, a base net routed again whole), the
buffered mask bit to link 6 (1,565 um) and the buffered scan hop to the
flop of bit 7 (1,551 um); 28,498 um in all.

Timing
------

The flow's final report (sign-off's extraction rules, both corners):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (runs f14, f15, f16)
     - meco (run m04)
   * - setup WNS, slow
     - +0.126 ns
     - +0.126 ns
   * - hold WNS, slow
     - +0.233 ns
     - +0.224 ns
   * - hold WNS, fast
     - +0.056 ns
     - +0.049 ns
   * - setup WNS, fast
     - +2.209 ns
     - +2.195 ns

Views
-----

The LEF equals the base's but for its header line, and so do the SDC files
and the pin order. The Liberty views differ from the base's in their timing
values.

Sign-off
--------

``signoff run signoff/tsm.toml -D variant=meco --record`` on run m04 in the
working checkout at 06082d2: **SIGNOFF PASS tsm-meco**, 31 checks passed
(levels, faults and record not applicable), 15 figures written to
``runs/signoff.csv``. Among them: ``frozen`` (``base_layers``, pins, pin
order, outline, ports and the clock tree but for the eight mask flops, and
no shape changed on TopMetal1 or TopVia1), ``equiv`` and ``rtl`` against the
resynthesised patched RTL, ``electrical`` (19 of 19), ``antenna``,
``slack`` in both modes at every corner (setup +0.126 ns, hold +0.056 ns),
``drc`` (the kit's extra rules included, 2,395 s), ``lvs``, ``ir`` and
``rebuilt`` (the views of this run, committed at 06082d2). Power is
70.40 mW (the base's 70.29 mW). One compare point of ``rtl``
(``u_sort.rank[1]``) rests on 20,000 random cycles, as in the base; the
constrained check notes 108 spare flops' reset pins timed in no mode (116 in
the base, less the eight taken).

The own checks passed on run m04: scan shift through nine chains (3,135
flops, chain 5 with 362), four-state, clock report (SRAM lead 0.624 ns),
cell count (37,055 placed cells and 870 spare and tie cells), spares (49
used; farthest cell 175.9 um, register 164.3 um, reserved sink 261.2 um),
boundary timing (90 interface rows) and abstract.
