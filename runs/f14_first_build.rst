f14: first build of release 1.3, with the post-route electrical stage
=====================================================================

Run f13's build folder, copied with its content hashes into a clean
checkout, carried on by make at eight threads from the stage that changed:
the post-route electrical stage ``5_4_electrical`` (``flow/electrical.tcl``),
then finish, extraction, final report, GDS, the base's views, the eco stage
and the eco revision's views. Every stage up to ``5_3_eco_timing`` has the
same inputs at this run's commit as at run f13's (cacba0f), so make took
them as built. The run went twice from ``5_4``: at af16eb7, whose stage let
one driver stay at 300.1 fF against 300 (below), and at 9649aa4, the commit
whose stage inputs are final. The figures here are those of 9649aa4. The
base views of this run are committed at 50a957e, the eco views after it;
they name run f14.

.. image:: f14_routed_layout.png
   :width: 480

The picture shows the SRAMs (grey), the placed cells without fill (blue), the
58 spare clusters (green), the TopMetal1 straps and wires (yellow) and the
pin rows (red).

The electrical stage
--------------------

Run f13's sign-off failed ``electrical`` on two drivers that the post-route
stage had left over a capacitance limit (``f13_first_build.rst``). At
af16eb7 the new stage mended those two, and sign-off of that layout then
failed on a third, ``u_link[1].u_read.slot0_word[11]$_DFF_PN0_/Q`` at
300.1 fF against 300: the flow's timer, in the stage's session, took
300.08 fF as met. At 9649aa4 the stage also mends every standard-cell driver
within 3% of its Liberty limit at slow, clock nets aside, and its buffers
take only the data loads, leaving scan inputs on the driver. Its summary
(``reports/electrical_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Driver
     - Why
     - Mend
   * - ``u_link[6].u_sram.u_macro/B_DOUT[22]``
     - 99 fF, limit 64 fF
     - its only load, ``max_capacitance_buffer118062``, moved 544.7 um to
       beside the pin
   * - ``wire15975/X`` (a hold delay cell)
     - 316 fF, limit 300
     - ``sg13g2_buf_16`` at the pin, 7 loads behind it
   * - ``u_link[1].u_read.slot0_word[11]$_DFF_PN0_/Q``
     - 300.1 fF, limit 300
     - ``sg13g2_buf_16`` at the pin, 6 loads behind it, the scan input
       left on the flop
   * - ``position_window[8]$_DFF_PN0_/Q``
     - within 3% of 300 fF
     - ``sg13g2_buf_16`` at the pin, 4 loads
   * - ``wire15954/X``
     - within 3% of 300 fF
     - ``sg13g2_buf_16`` at the pin, 6 loads

One round, 61 nets routed again, 471 s; no driver over a limit or within
3% of one after it. Setup at slow went from +0.100 to +0.126 ns, since the
moved buffer took the long wire off link 6's SRAM read; hold stayed at
+0.233 ns slow and +0.056 ns fast. The stage's database equals, byte for
byte, the one that the same stage made on a copy of run f13's build in a
working checkout.

The base
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Time (s)
   * - synthesis to post-route stage
     - as run f13 (``f13_first_build.rst``), the same databases
     - 
     - taken as built
   * - electrical stage, one round
     - +0.126 / 0
     - +0.233 / +0.056
     - 471
   * - final report
     - +0.126 / 0
     - +0.233 / +0.056
     - 38
   * - sign-off (``func``)
     - +0.126 / 0
     - +0.233 / +0.056
     -

Sign-off
--------

The record's sign-off ran in this run's checkout at 40bec79, which adds only
the committed views of this run to 9649aa4: ``signoff run signoff/tsm.toml
--record`` with ``make own-checks`` for the base, and ``make eco-signoff
SIGNOFF_FLAGS=--record`` for the eco revision, side by side; these are the
commands of ``make record``, which runs them one after the other. Before
it, a sign-off of the base without ``--record`` had passed every check but
``record`` (the figures of release 1.2's record moved: cell area +3.1%,
wire length +2.2%, excepted endpoints 6,552 for 6,530).

**SIGNOFF PASS tsm**, 29 checks passed (lock, frozen, levels and faults
not applicable here; record written, not compared). Setup +0.126 ns and hold
+0.233 ns at slow, hold +0.056 ns at fast, shift setup +0.511 ns; DRC 0
markers, LVS clean; IR drop 0.063% (0.76 mV); clock slew 94.8 ps at worst
(limit 150 ps); port-register skew 0.445 ns (limit 0.5 ns); 37,925 placed
cells as sign-off counts them (spares and ties among them). The constrained
check notes the 116 spare flops' reset pins as timed in no mode; no
register is reported unclocked. Power 70.29 mW against the goal of at most
70.9 mW.

**SIGNOFF PASS tsm-eco**, 30 checks passed (frozen and the goals among
them): 193 cells added, none moved, resized or removed, 498 nets rerouted;
setup +0.126 ns, hold +0.231 ns slow and +0.056 ns fast; power 70.40 mW
(reported). The eco stage on this base: 191 cells of the change, one
antenna diode, no driver over a limit after routing, setup of the routed
change +0.126 ns, so the setup round did not run; links 5 and 7 still serve
as the count sources; no spare buffer was needed.

Own checks, both revisions: scan shift (nine chains, 3,127 and 3,128 flops),
four-state, clock report (SRAM lead 0.635 and 0.632 ns), cell count (37,055
and 37,249 placed cells, 870 spare and tie cells apart), spares (farthest
cell 175.9 um, register 164.3 um, reserved sink 261.2 um; 0 spares used,
none moved, resized or removed), boundary timing (90 interface rows each,
views within 7.5 ps of the layout, ``f14_boundary_timing.txt``) and
abstract: all passed.

Power
-----

Sign-off's power, typical corner, ``func``, the workload run, by unit in
``f14_power_breakdown.txt``. Against release 1.2 (run f10, 69.96 mW) the
base costs 0.33 mW more: the clock network 9.58 to 9.71 mW (whose new
cells are the two clock-pin buffers and the eight tap buffers), the readout pipe 4.66 to
4.82 mW (delay cells of its hold repair), the rest within 0.05 mW a unit.
The spares do not switch: their inputs are tied, and their leakage is
below the table's resolution.
