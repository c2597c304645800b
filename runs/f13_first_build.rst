f13: first build of release 1.3's base
=======================================

A clean checkout under ``/var/cache`` with an empty build folder, cloned at
commit cacba0f and built there with make at eight threads, every stage of
the base from synthesis on, then the hand-off views. Before the eco stage
ran, the checkout was moved to e99a7bd, which changes only the eco stage.
The base views of this run are committed; the release build, which must
reproduce this layout byte for byte from a commit with the same stage
inputs, has not run yet, nor has sign-off of this run.

.. image:: f13_routed_layout.png
   :width: 480

The picture shows the SRAMs (grey), the placed cells without fill (blue), the
58 spare clusters (green), the TopMetal1 straps and wires (yellow) and the
pin rows (red).

The base
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Time (s)
   * - synthesis to detailed placement, spares included
     - not timed here
     -
     - 235
   * - clock tree, reserved sinks, SRAM clock and repair
     - +0.100 / 0
     - +0.235 / +0.047
     - 275
   * - global route, after repair
     - -0.101 / -0.18
     - +0.255 / +0.058
     -
   * - global route, after antenna repair
     - -1.651 / -8.36
     - +0.255 / +0.059
     - 267
   * - detailed route (0 violations)
     - -0.777 / -3.58
     - +0.072 / +0.004
     - 3,809
   * - post-route stage, two rounds
     - +0.100 / 0
     - +0.233 / +0.056
     - 3,009

As in run f11, the antenna repair at global route loaded a few long nets
with diodes: the worst path went through an ``sg13g2_buf_1`` that then
drove 16 loads (0.60 pF) from the crossing control's phase count to the
links' bunch counts. The post-route stage repaired it in two rounds.

Spare cells, sinks and clock pins
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f13
   * - clusters, spares, tie cells
     - 58, 696, 174 (2.02% of the 34,424 cells placed before them)
   * - reserved sinks
     - 50 clusters on an ungated ``core_clk`` leaf with room within 300 um,
       8 with a tap (``clock_tap_cNN``)
   * - own spare check on the final base
     - passed: farthest cell 175.9 um (bound 200), register 164.3 um (200),
       reserved sink 261.2 um (300); 870 spares and ties compared with
       ``3_place.odb``, none moved, resized or removed
   * - ``core_clk`` pin, at slow
     - 0.0189 pF to one load 22 um away (release 1.2: 0.113 pF, 784 um)
   * - ``ro_clk`` pin, at slow
     - 0.0105 pF to one load 17 um away (release 1.2: 0.095 pF, 483 um)
   * - port-register skew, ``core_clk``, slow
     - 0.363 ns at the tree stage (bound 0.45), 0.439 ns routed (final
       report), at ``u_link[5].u_crossing.sync_captured``
   * - SRAM clock lead at slow (own clock report)
     - 0.633 ns
   * - register arrival spread at slow, ``core_clk`` and ``ro_clk``
     - 0.771 and 0.141 ns
   * - placed cells (own cell count)
     - 37,051, and 870 spare and tie cells

Power, estimated
----------------

Sign-off's power of this run was not measured. The flow's estimate
(``make power-estimate``, typical corner, routed parasitics, the activity
of run f11's sign-off) reads 69.4 mW for this run and 70.4 mW for run f11,
whose sign-off measured 71.28 mW. If the offset between estimate and
sign-off holds, this run's power is about 70.3 mW against the goal of at
most 70.9 mW. That is an estimate, not a measurement.

The eco revision
----------------

The eco stage at e99a7bd on this base: count plus one from links 5 and 7,
193 cells of the change and its electrical round (2 drivers over a limit
after routing, 4 nets routed again), 196 added as the stage counts them,
none moved, no spare buffer used. The routed change read -0.020 ns, and the
new setup round, which sizes only new cells, left it there: the worst path
is a base path, link 6's SRAM read to ``u_link[6].u_read.slot1_word[22]``,
disturbed by the eco's reroute, which sizing new cells cannot reach. Final
report: setup -0.020 ns, hold +0.228 ns slow and +0.056 ns fast. The eco
revision's views of this run are therefore not committed; ``handoff/eco``
still holds release 1.2's.

Sign-off of the base
--------------------

``signoff run signoff/tsm.toml`` on this run's base, in its checkout at
40fce89 (the same sign-off configuration as cacba0f): SIGNOFF FAIL at
``electrical``. Two drivers were over a capacitance limit at every corner
and mode: the SRAM pin ``u_link[6].u_sram.u_macro/B_DOUT[22]`` with 99.29 fF
at slow (at most 64) and the hold delay cell ``wire15975`` with 316 fF
(at most 300). Both were left by the post-route stage: its buffers go to
the driver cell's origin, so the buffer behind the SRAM pin stood at the
macro's corner, 513 um from the pin, and the delay cell drove loads 800 um
away. The checks up to ``lvs`` passed (the rebuilt views, bench,
coverage, structure, placement, crossings, grid, antenna, parasitics,
slack, corners, macros, equivalence, routing, IR and LVS); the run was
stopped during DRC, before power, once run f14 had taken its place.

The same two drivers were what the eco stage's electrical round buffered
on this base: its buffer behind the SRAM pin, again placed at the macro's
corner and legalized 282 um away, put a second ``sg13g2_buf_16`` stage and a
long wire on link 6's read word, and that is the -0.020 ns above, not a
disturbance of the reroute. The post-route electrical stage ``5_4_electrical``
(commit aea3041) and the eco stage's buffers at the driver pin are the fix;
run f14 carries this run's base on from there.

What did not run
----------------

DRC and power of this run's base, sign-off of its eco revision, and a
release build of it.
