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
