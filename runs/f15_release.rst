f15: release 1.3
================

A clean checkout under ``/var/cache`` with an empty build folder, cloned at
commit 9649aa4, the commit whose stage inputs are final, and built there
with make at eight threads: every stage of the base from synthesis on
(``make gds final_report handoff`` with the layout picture and the supply
feed points), then the eco stage, the eco revision's views and its
sign-off inputs (``make eco-views eco-count eco-synth eco-design
handoff-eco``). Once the base was built, while the eco stage ran, the
checkout was brought to f6a2a43, which changes no stage input (below). A
copy of the specification's locked files lay beside the checkout, so that
sign-off's ``lock`` check compared them.

Reproduction of the first build
-------------------------------

Run f14 (``f14_first_build.rst``) is run f13's build of the same stage
inputs up to the post-route stage, carried on at 9649aa4. The two builds
compare as follows (``cmp``):

.. list-table::
   :header-rows: 1

   * - File
     - Base
     - Eco revision
   * - synthesis netlist ``1_synth.v``
     - equal
     - equal
   * - placed, routed, post-route and electrical-stage databases
       (``3_place.odb``, ``5_2_route.odb``, ``5_3_eco_timing.odb``,
       ``5_4_electrical.odb``)
     - equal
     - (the base's)
   * - ``6_final.def`` and ``6_final.v``
     - equal
     - equal (and ``6_final.odb``)
   * - final report, eco stage summary and cell count
     - equal
     - equal
   * - views: LEF, Liberty at three corners, SDC of both modes, pin order,
       netlist
     - equal
     - equal
   * - ``6_final.gds``
     - equal but for the date fields of its library and structure records
       (246 records)
     - the same
   * - SPEF, whole and at each corner
     - equal but for the ``*DATE`` line
     - the same

The layout picture of ``f14_routed_layout.png`` is therefore this run's as
well.

Release runs
------------

Once the record (commit d8af0a4, run f14's sign-off with ``--record``) and
run f14's records were committed, the checkout was at f6a2a43, which adds
to 9649aa4 only views, records and documents, which no stage reads. The two sign-off runs of ``make release`` then ran there side by
side, the base's as soon as the base was built, while the eco stage ran:
``signoff run signoff/tsm.toml --release`` and ``signoff run
signoff/tsm.toml -D variant=eco --release``. Every input of both was made
by the make calls above and was up to date.

**SIGNOFF PASS tsm**, 31 checks passed (frozen, levels and faults not
applicable), with ``lock``, ``rebuilt`` (the committed views equal to the
ones built), ``record`` (17 figures within 2% of ``signoff.csv``) and the
goal ``power_mw`` 70.29 <= 70.9 among them. Setup +0.126 ns, hold +0.056 ns
at fast, DRC 0 markers, LVS clean.

**SIGNOFF PASS tsm-eco**, 32 checks passed (levels and faults not
applicable), with ``frozen`` (193 cells added, none moved), ``equiv``,
``rtl``, ``rebuilt``, ``lock`` and ``record`` among them.

Under ``--release`` the DRC check noted that the kit's extra rules were not
run, since the release has over 10,000 cells; run f14's record sign-off
ran them (862 KLayout rules, 0 markers, both revisions). Sign-off's other
notes are those of run f14's record.

The own checks, run in this checkout after the release runs (``make
own-checks`` on each revision), passed: scan shift, four-state, clock
report (SRAM lead 0.635 and 0.632 ns), cell count (37,055 and 37,249 placed
cells, 870 spare and tie cells apart), spares (farthest cell 175.9 um,
register 164.3 um, reserved sink 261.2 um), boundary timing and abstract.

Release 1.3 is therefore made at commit f6a2a43: both revisions are signed
off, the base's power is 70.29 mW against the goal of at most 70.9 mW
(69.96 mW in release 1.2), and no item is pending.

What the make rules left stale
------------------------------

The eco revision's layout picture (``build/tsm_eco/layout_final.png``) is
remade only from the date of the eco DEF, which the eco revision's inner
make takes as old, so run f14's picture was of the eco stage's first pass
at af16eb7, not of its final one; this run's, from a single pass, differs
from it. No sign-off input is affected; the committed picture is the
base's, which is the same file in both runs.
