Runs
====

Each run that decided something has a record beside this table. Slacks are
at the slow corner in ``func`` mode. Placed runs have ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - p01
     - 214ec42
     - placement
     - -0.079
     - -1.078
     - not timed
     - not routed
     - not run
     - 466,012
     - 34,184
   * - p02
     - ff57b66
     - placement
     - -0.087
     - -1.132
     - not timed
     - not routed
     - not run
     - 453,381
     - 32,761
   * - f00
     - 9624f7e
     - detailed route
     - -0.872 (global route)
     - -68.26 (global route)
     - 0.069 slow, -0.032 fast (global route)
     - 0
     - 0 (router)
     - not read
     - 35,486
   * - s00
     - 9624f7e
     - routed, post-route repair, fill (copy of f00)
     - -0.395 (sign-off)
     - -2.33 (sign-off)
     - 0.027 (sign-off)
     - 0
     - 0 (router)
     - 516,870
     - 35,486
   * - f01
     - 129e13a
     - GDS and full sign-off
     - -0.378
     - -5.12 (57 endpoints)
     - -0.061 slow, 0.041 fast
     - 0
     - 0 (DRC), 0 (router)
     - 516,525
     - 35,416
   * - f02
     - 3f722ce
     - GDS and full sign-off
     - -1.620 (after route 0.074)
     - -9.87
     - 0.206 slow, 0.059 fast (after route)
     - 0
     - 37,335 markers (37,330 minimum area, patches lost)
     - not read
     - not read
   * - f03
     - dfeee82, post-route stage 3f6fe07
     - GDS and full sign-off
     - 0.169 (func); recovery in shift -0.083
     - 0
     - 0.131 slow, 0.063 fast
     - 0
     - 0 (DRC), 0 (router)
     - 551,950
     - 37,211
   * - f04
     - c363f5e
     - GDS and full sign-off
     - 0.183
     - 0
     - 0.139 slow, 0.061 fast
     - 0
     - 0 (DRC), 0 (router)
     - 553,983
     - 37,240
   * - f04 eco
     - 0a07d85
     - eco stage on f04's base, GDS and full sign-off
     - -0.085
     - -0.47
     - 0.143 slow, 0.064 fast
     - 0
     - 0 (DRC), 0 (router)
     - not read
     - 37,489
   * - f05
     - be6af24, post-route stage 29e7d9b by hand
     - GDS; sign-off parasitics, slack, clocks, electrical
     - 0.277
     - 0
     - 0.178 slow, 0.059 fast
     - 0
     - not run (DRC), 0 (router)
     - not read
     - not read
   * - f06 (release 1.0)
     - 29e7d9b, sign-off at 932386d
     - GDS and full sign-off: SIGNOFF PASS
     - 0.277
     - 0
     - 0.178 slow, 0.059 fast
     - 0
     - 0 (DRC), 0 (router)
     - 552,576
     - 37,130
   * - f06 eco
     - 1f5ccb8, sign-off at 932386d
     - eco stage on f06's base, GDS and full sign-off: SIGNOFF PASS
     - 0.276
     - 0
     - 0.177 slow, 0.059 fast
     - 0
     - 0 (DRC), 0 (router)
     - 555,330
     - 37,323
   * - f07 (release 1.1)
     - e11b179, sign-off at e1b51fc
     - GDS and full sign-off: SIGNOFF PASS
     - 0.112
     - 0
     - 0.121 slow, 0.064 fast
     - 0
     - 0 (DRC), 0 (router)
     - 552,982
     - 37,155
   * - f07 eco
     - 9f1fb81, sign-off at e1b51fc
     - eco stage on f07's base, GDS and full sign-off: SIGNOFF PASS
     - 0.119
     - 0
     - 0.123 slow, 0.063 fast
     - 0
     - 0 (DRC), 0 (router)
     - 555,771
     - 37,347
   * - f08
     - 214213e (working checkout)
     - GDS, final report and sign-off's power check only: 69.96 mW
     - 0.156 (flow)
     - 0
     - 0.120 slow, 0.052 fast (flow)
     - 0
     - not run (DRC), 0 (router)
     - not read
     - not read
   * - f08 without recovery
     - 214213e less the power recovery (working checkout, six threads)
     - GDS, final report and sign-off's power check only: 71.04 mW
     - 0.288 (flow)
     - 0
     - 0.104 slow, 0.045 fast (flow)
     - 0
     - not run (DRC), 0 (router)
     - not read
     - not read
   * - f09 (release 1.2, not released)
     - 04a6dcc, sign-off at 6407a02
     - GDS and full sign-off: SIGNOFF PASS, power 69.96 mW
     - 0.156
     - 0
     - 0.120 slow, 0.056 fast
     - 0
     - 0 (DRC), 0 (router)
     - 531,670
     - 36,870
   * - f09 eco
     - 489cd99, sign-off at 6407a02
     - eco stage on f09's base, GDS and full sign-off: SIGNOFF FAIL (equiv, rtl, frozen)
     - 0.155
     - 0
     - 0.118 slow, 0.056 fast
     - 0
     - 0 (DRC), 0 (router)
     - 534,470
     - 37,061
   * - f09 eco trial
     - fd719f1 (working checkout, eight threads)
     - eco stage on f09's base, its views and sign-off without lock, DRC, LVS, rebuilt, levels and record: 27 passed (equiv, rtl, frozen among them)
     - 0.155
     - 0
     - 0.129 slow, 0.056 fast
     - 0
     - not run (DRC), 0 (router)
     - 534,510
     - not counted
   * - f10 (release 1.2)
     - ff73f7e, sign-off at f8faa61, release runs at 5f23514
     - GDS and full sign-off: SIGNOFF PASS, power 69.96 mW; the same layout as f09
     - 0.156
     - 0
     - 0.120 slow, 0.056 fast
     - 0
     - 0 (DRC), 0 (router)
     - 531,670
     - 36,870
   * - f10 eco
     - fd719f1, sign-off at 3f3d93f, release runs at 5f23514
     - eco stage on f10's base, GDS and full sign-off: SIGNOFF PASS, power 70.06 mW, 193 cells added and none moved
     - 0.155
     - 0
     - 0.129 slow, 0.056 fast
     - 0
     - 0 (DRC), 0 (router)
     - 534,510
     - 37,065
   * - f11
     - 4ac2624 (working checkout, eight threads)
     - GDS and sign-off without record: SIGNOFF FAIL, power 71.28 mW against 70.9 (goals); rebuilt and record against release 1.2's views and figures; 28 checks passed (``f11_spares.rst``)
     - 0.115
     - 0
     - 0.216 slow, 0.054 fast
     - 0
     - 0 (DRC), 0 (router)
     - 549,410
     - 37,101
   * - f11 eco
     - 4ac2624; rerun at e99a7bd in a scratch folder
     - eco stage and final report: setup -0.121 ns, then +0.114 ns with the routed setup round; 193 cells added, none moved
     - 0.114
     - 0
     - 0.209 slow, 0.054 fast
     - 0
     - not run
     - not counted
     - not counted
   * - f12
     - 4ac2624 (clean checkout, empty build folder)
     - detailed route, stopped: global-route and routed databases equal to f11's byte for byte
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router)
     - not counted
     - not counted
   * - f13
     - cacba0f (clean checkout, empty build folder), eco stage at e99a7bd
     - GDS and the base's views; sign-off of the base stopped in DRC after electrical had failed on two drivers over a capacitance limit (``f13_first_build.rst``)
     - 0.100
     - 0
     - 0.233 slow, 0.056 fast
     - 0
     - not run (DRC), 0 (router)
     - 547,735
     - 37,051
   * - f14
     - 9649aa4 (clean checkout; run f13's build folder carried on from the electrical stage)
     - GDS, views and sign-off of both revisions (``f14_first_build.rst``)
     - 0.126
     - 0
     - 0.233 slow, 0.056 fast
     - 0
     - 0 (DRC), 0 (router)
     - 547,916
     - 37,055
   * - f15
     - 9649aa4 (clean checkout, empty build folder); release runs at f6a2a43
     - GDS and views of both revisions, equal to run f14's; release runs (``f15_release.rst``)
     - 0.126
     - 0
     - 0.233 slow, 0.056 fast
     - 0
     - 0 (DRC), 0 (router)
     - 547,916
     - 37,055
   * - m01
     - 0ba42f1 (scratch folder, four threads)
     - meco trial: route of the changed nets stopped at 22 violations at spare pins under other nets' Metal2; a clock net reaching TopMetal1 (``m01_meco_trials.rst``)
     - not timed
     - not timed
     - not timed
     - 0
     - 22 (router)
     - not counted
     - not counted
   * - m02
     - e67984f (scratch folder, six threads)
     - meco trial to GDS and sign-off without views: 29 checks passed, electrical failed on a packet bit at 390 fF (``m01_meco_trials.rst``)
     - 0.126
     - 0
     - 0.218 slow, 0.056 fast
     - 0
     - 0 (DRC), 0 (router)
     - 547,920
     - 37,055
   * - m03
     - c1a4088 and its forerunners (scratch folders, six threads)
     - meco trials: router violations chased through held nets round after round (``m01_meco_trials.rst``)
     - not timed
     - not timed
     - not timed
     - 0
     - 1 to 3 (router)
     - not counted
     - not counted
   * - m04
     - 3bbc2ef (working checkout, eight threads, on run f14's base); first attempt at 82dddb7
     - meco first build: four rounds, views, record's sign-off (``m04_first_build.rst``)
     - 0.126
     - 0
     - 0.224 slow, 0.049 fast
     - 0
     - 0 (DRC), 0 (router)
     - 547,916
     - 37,055
   * - f16
     - 32171e2 (clean checkout, empty build folder) for the base and eco revisions, 3bbc2ef for meco; release runs at 4e2565a
     - GDS and views of the three revisions, equal to runs f14 (base, eco) and m04 (meco); release runs (``f16_release.rst``)
     - 0.126
     - 0
     - 0.233 slow, 0.056 fast
     - 0
     - 0 (DRC), 0 (router)
     - 547,916
     - 37,055
   * - f17
     - 863ad80 (clean checkout, empty build folder) brought to 354496b as stages failed and were mended; release runs at dc0d44a
     - release 1.5: GDS, views, record and release sign-off of the three revisions (``f17_release.rst``)
     - 0.063
     - 0
     - 0.117 slow, 0.006 fast
     - 0
     - 0 (DRC), 0 (router)
     - 554,049
     - 37,827
