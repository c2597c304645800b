f17: release 1.5
================

The layout of release 1.5, made once: a clean checkout under ``/var/cache``
with an empty build folder, cloned at commit 863ad80 (the mended RTL) and
built there by make at eight threads, with a copy of the specification's
locked files beside it so that sign-off's ``lock`` check compared them. Each
time a stage failed, the fix was committed and the checkout brought to that
commit, and make went on from the first stage whose inputs had changed. This
build is the first build and the release build of release 1.5: its base,
eco and meco views are committed, and the record's and the release's sign-off
runs ran in it.

The RTL and flow changes that this run led to are listed under Stops and
fixes; the meco revision's change list is ``f17_meco_change.txt``.

The mend
--------

An offset packet in phase 2 of crossing *n* loads the offset register at the
edge that ends phase 0 of crossing *n* + 1, after ``read_offset`` has taken
the old value. A ``link_sync`` in phase 1 or 2 of crossing *n* + 1 loaded the
empty-read count from ``read_offset`` and cleared the offset change's pending
reload, so the empty reads ran for the old offset while the reads addressed
with the new one. The count now loads from the offset register on a
resynchronization (commit 863ad80). The new bench run ``offset_resync``
fails on the old RTL and passes on the new one::

   old: fail run/test=offset_resync: BENCH FAIL 8 mismatches ... mismatch 1: cycle 239: trk_valid expected 00 seen 07
   new: run offset_resync: 5874 cycles, 304 output crossings / BENCH PASS

Stops and fixes
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Stage
     - What stopped it
     - Fix
   * - tree (``4_1_cts``)
     - ``[ERROR DPL-0033] detailed placement checks failed``: the
       ``core_clk`` pin buffer, set FIRM, stood on ``spare_c24_flop0``,
       locked since the spare stage
     - c7ef904: the buffer takes the nearest free site of its row (22.56 um
       along it)
   * - global route (``5_1_global_route``)
     - ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
       (102, 101) usage=65535 limit=3400`` in the antenna repair, after 298
       jumpers and 331 diodes; with diodes alone (74c0506) the same error at
       (96, 101), beside link 2's SRAM
     - 2ba3a9b: the design is routed afresh after the timing repair, then
       repaired by diodes; on the tree stage's database that repair had run
       clean (845, 68 and 2 diodes)
   * - eco (``6_eco``)
     - ``link 1 quality bit 1 reaches u_link[0].u_write.write_word[7]``:
       through a hold delay cell on a scan hop to the next flop's scan input
     - bb9dc39: the stage's reach follows no scan input
   * - meco (``6_meco_1_patch``)
     - ``no accept load of link 0``: an inverter of ``packet_valid`` serves
       the configuration decode and link 0's accept; then ``no inverter of
       u_config.packet[28]``; then ``changed net _13935_ has wiring on
       TopMetal1`` (that inverter's net)
     - bb9dc39, bd9b476, 73cf2cb: link 0's accept is gated on the output
       of the nor behind the inverter; a missing address inverse comes from
       a spare inverter
   * - own spare check on the final base
     - ``spares not LOCKED: 2`` (``spare_c21_flop0``, ``spare_c35_flop1``,
       left PLACED by the global route stage, unmoved) and
       ``delaybuf_39_core_clk 209.0 um from c07`` (bound 200)
     - bd9b476: the electrical stage locks the spares again and moves a cell
       beyond 198 um toward its nearest cluster, to 190 um, in its first
       round
   * - meco, last round's splice
     - ``the spliced design fails: 3 nets over an antenna ratio in the last
       round`` (``packet[4]``, ``packet_remote[6]``, a scan hop; 204 to 256
       against 200); with jumpers, one net (the scan hop into
       ``spare_c07_flop0``, Metal3 at 234), whose diode came from cluster
       c31, 360 um away, while c07's went to ``mask_load``, reported in round
       1 alone
     - 7a91131: jumpers on the changed nets' global routes; 354496b: the
       reports are read latest round first, so a gate still over its ratio
       takes the nearest diode first (on round 4's inputs: no net over the
       ratio)
   * - eco and meco side by side
     - both makes rewrote the base's hash file of the power grid from each
       other's half-written temporary file, and make rebuilt the base from
       the power grid to detailed placement
     - bb9dc39: each hash goes through a temporary file of its own process.
       The rebuilt placement gave a tree-stage database equal byte for byte
       to the one that the routed base came from, so the later stages' files
       were given back their order of dates (``touch``) and kept

Stage times of the last pass, in seconds (``logs/times.txt``): synthesis 26,
placement stages 118, tree stages 198, global route 1,255, detailed route
1,548, post-route 1,006, electrical 850, finish to views 160; the eco stage
about 2,200 with its views; the meco stage's four rounds 25 to 100 each.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Eco revision
     - Meco revision
   * - setup WNS, slow, ``func`` (sign-off)
     - +0.063 ns
     - +0.064 ns
     - +0.063 ns
   * - hold WNS (sign-off, worst corner)
     - +0.006 ns (fast, ``link_sync``)
     - +0.005 ns (fast)
     - +0.004 ns (fast)
   * - power, typical, the workload run
     - 70.06 mW
     - 70.18 mW
     - 70.18 mW
   * - placed cells (own count), spares and ties
     - 37,827; 624 and 156
     - 38,029; 624 and 156
     - 37,827; 60 spares used
   * - change
     - 
     - 198 cells added by the own count (limit 200), none moved
     - 60 spares, 119 nets rerouted (32.8 mm), no cell added or moved
   * - port-register skew, slow (sign-off)
     - 0.295 ns
     - 0.295 ns
     - 0.296 ns
   * - SRAM clock lead, slow (own clock report)
     - 0.616 ns
     - 0.604 ns
     - 0.617 ns

Before and after, against release 1.4's base (run f14): setup +0.126 to
+0.063 ns, sign-off's hold +0.056 to +0.006 ns, power 70.29 to 70.06 mW,
port-register skew 0.445 to 0.295 ns, 58 to 52 spare clusters (696 to 624
spares), 37,055 to 37,827 placed cells. The flow's final report read +0.067 ns
of hold at fast where sign-off reads +0.006 ns; the difference was not
traced.

The meco stage's rounds on the final base:

.. list-table::
   :header-rows: 1

   * - Round
     - Spares
     - Changed nets
     - Router violations
     - Nets over an antenna ratio
   * - 1
     - 51
     - 114
     - 3
     - 6
   * - 2
     - 58
     - 118
     - 0
     - 4
   * - 3
     - 60
     - 118
     - 0
     - 1 (``meco_scan_hop_48``)
   * - 4
     - 60
     - 119
     - 0
     - 0

Sign-off
--------

The record's sign-off (``--record``, run in this build at eight threads
between the three revisions): SIGNOFF PASS ``tsm`` (30 checks passed,
``record`` not compared), SIGNOFF PASS ``tsm-eco`` (31) and, once the meco revision's exceptions
named ``clock_tap_c07`` (commit dc0d44a; the first record run failed
``frozen`` on it alone), SIGNOFF PASS ``tsm-meco`` (31), which wrote the same
figures.
The DRC check ran the kit's extra rules in the record's runs (862 rules, 0
markers).

The release runs ran at commit dc0d44a, the record's commit, side by side
in this build at five to eight threads each: **SIGNOFF PASS tsm** (31 checks,
``record`` 17 figures within 2% of ``signoff.csv``, the goal ``power_mw``
70.06 <= 70.9), **SIGNOFF PASS tsm-eco** (32, ``frozen`` among them) and
**SIGNOFF PASS tsm-meco** (32: ``frozen`` with ``base_layers``, pins, pin
order, outline, ports, the clock tree but for the listed flops and tap, and
no shape changed on TopMetal1 or TopVia1). Under ``--release`` the DRC
check left out the kit's extra rules, which the record's runs ran.

Own checks
----------

``make own-checks`` passed on the base and the eco revision: the scan shift
through every chain (3,127 and 3,128 flops), the four-state simulation, the
clock report, the cell count, the spare check (farthest cell 189.9 um after
the electrical stage's move, register 174.9 um, reserved sink 264.3 um), the
boundary timing of the committed views (90 interface rows, within 20 ps;
``f17_boundary_timing.txt``) and the abstract against the GDS. They passed
on the meco revision too: 3,135 flops (chain 5 with 362), SRAM lead
0.617 ns, 37,827 placed cells, 60 spares used, the views within 20 ps.

Not checked
-----------

No second build of release 1.5 from a clean checkout of its final commit was
made, so the layout's reproduction rests on make having run each stage's
final inputs here, and on the earlier releases' reproductions at eight
threads. The eco and meco stages' new rules ran on this base only.

Scan-mode change margins
------------------------

For release 1.6's rule on when ``scan_mode`` and the reset pins may change
(Interface, Scan), run f17's final base was timed in an OpenROAD session of
its own at the slow corner (Liberty and SPEF of that corner alone): the reset
pins in ``shift`` mode, and ``scan_mode`` in ``func`` mode with its case
analysis taken out and a 100 ns maximum delay from the pin, so that the timer
reports its paths. The script was not committed. The worst paths::

   core_rst_n (in)                    2.496   (input delay 2.485)
   u_link[4].u_read.slot1_word[18]$_DFF_PN0_/RESET_B   8.952 data arrival, library recovery 0.613
   ro_rst_n (in)                      1.181   (input delay 1.143)
   ro_out_data[114]$_DFF_PN0_/RESET_B                  6.854 data arrival, library recovery 0.611
   scan_mode (in)                     0.014
   u_link[4].u_read.slot1_word[18]$_DFF_PN0_/RESET_B   6.959 data arrival, library recovery 0.613

From the pin, ``scan_mode`` reaches its last register 6.96 ns later,
``core_rst_n`` 6.47 ns and ``ro_rst_n`` 5.71 ns, with 0.61 ns of recovery;
the SRAM enables come earlier. The latest register clock arrives 2.73 ns after
the clock pin's edge (own clock report). A change at least 20 ns before the
next edge and 5 ns after the last leaves over 12 ns and 2 ns.

Release 1.6's release runs
--------------------------

Release 1.6 changes documents alone, so this build serves it. At its commit
dc1684e the eco and meco trees were made again (their copies of the
specification changed) and the three release runs ran side by side: SIGNOFF
PASS ``tsm`` (31 checks), ``tsm-eco`` (32) and ``tsm-meco`` (32), with the
record of ``signoff.csv`` compared.
