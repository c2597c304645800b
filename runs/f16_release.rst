f16: release 1.4
================

A clean checkout under ``/var/cache`` with an empty build folder, cloned at
commit 32171e2 (release 1.3's README commit, whose stage inputs are release
1.3's) at the start of the work on release 1.4, and built there with make at
eight threads: every stage of the base from synthesis on (``make gds
final_report handoff`` with the layout picture and the supply feed points),
then the eco stage and the eco revision's views and sign-off inputs. The
base and eco stage inputs did not change in release 1.4, so no later commit
made make rebuild them. Once the meco stage inputs were final (commit
3bbc2ef), the checkout was brought there and the meco revision was built
(``make meco-stage meco-views meco-synth meco-design handoff-meco``), at
the same time as run m04 in the working checkout; run m04's views were then
committed (06082d2) and the checkout brought there, which changes no stage
input. A copy of the specification's locked files lay beside the checkout,
so that sign-off's ``lock`` check compared them.

Reproduction
------------

.. list-table::
   :header-rows: 1

   * - File
     - Base
     - Eco revision
     - Meco revision
   * - ``6_final.def``, ``6_final.v``, ``6_final.odb``
     - equal to runs f14 and f15
     - equal to runs f14 and f15
     - equal to run m04
   * - placed, routed, post-route and electrical-stage databases
     - equal to run f14
     - (the base's)
     - (the base's)
   * - committed views (LEF, Liberty at three corners, SDC of both modes,
       pin order)
     - equal
     - equal
     - equal

Release runs
------------

Once the meco record (commit 4e2565a, run m04's sign-off with
``--record``) was committed, the checkout was brought to 4e2565a, which adds
to 3bbc2ef only views, records and documents, which no stage reads. The
three sign-off runs of ``make release`` then ran there side by side:
``signoff run signoff/tsm.toml --release``, with ``-D variant=eco`` and with
``-D variant=meco``. Every input of all three was made by the make calls
above and was up to date.

**SIGNOFF PASS tsm**, 31 checks passed (frozen, levels and faults not
applicable), with ``lock``, ``rebuilt``, ``record`` (17 figures within 2% of
``signoff.csv``) and the goal ``power_mw`` 70.29 <= 70.9 among them.

**SIGNOFF PASS tsm-eco**, 32 checks passed (levels and faults not
applicable), with ``frozen`` (193 cells added, none moved), ``equiv``,
``rtl``, ``rebuilt``, ``lock`` and ``record`` among them.

**SIGNOFF PASS tsm-meco**, 32 checks passed (levels and faults not
applicable): ``frozen`` (``base_layers``, pins, pin order, outline, ports
and the clock tree but for the eight mask flops; no shape changed on
TopMetal1 or TopVia1), ``equiv`` and ``rtl`` against the resynthesised
patched RTL, ``antenna``, ``electrical`` (19 of 19), ``slack`` (39 of 39,
both modes at every corner), ``drc`` (1,060 s), ``lvs``, ``ir``,
``rebuilt`` (the committed views of run m04 equal to the ones built),
``lock`` and ``record`` (17 figures) among them. Power 70.40 mW, setup
+0.126 ns, hold +0.056 ns.

The base and eco runs had passed at 06082d2 as well (31 and 32 checks),
while the meco record was made; they were run again at 4e2565a so that the
three runs stand at one commit. Under ``--release`` the DRC check noted that
the kit's extra rules were not run, since the release has over 10,000 cells;
run m04's record sign-off ran them on the meco revision, and run f14's on
the base and eco revisions, with 0 markers.

Own checks
----------

The project's own checks passed on each revision in the release build
(``make own-checks``, with the eco and meco revisions' build folders, designs
and views): the scan shift through every chain (3,127 flops in the base,
3,128 in eco, 3,135 in meco, whose chain 5 holds 362), the four-state
simulation, the clock report (SRAM lead 0.635, 0.632 and 0.624 ns), the
cell count (37,055 placed cells in the base and meco, 37,249 in eco, with
870 spare and tie cells), the spare check (0, 0 and 49 spares used;
farthest cell 175.9 um, register 164.3 um, reserved sink 261.2 um in each),
the boundary timing of the committed views (90 interface rows each) and the
abstract against the GDS and the pin order.
