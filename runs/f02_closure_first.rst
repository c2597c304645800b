f02: first closure run
======================

``make signoff`` in a clean checkout of commit 32afdbf, eight threads. The
checkout was brought to commit 3f722ce while detailed routing ran, which
added the bench run ``scan`` and its cases and changed no input of a flow
stage, so every stage is that of 3f722ce.

The run carried the fixes that the reports of run f01 called for: a copy of
the crossing counters in each link channel (RTL commit fafc315), the cell
views and parasitics that sign-off uses (its cut resistances, and the
capacitance scaled by 1.12 at slow and 0.88 at fast), read-data registers at
their SRAM output pins, the readout stages at the north and south pins,
clock repeaters on wires over 600 um, SRAM branch nets named apart from
their buffers, and setup margins of 0.2 ns after the clock tree and 0.25 ns
at global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS slow (ns)
     - Hold WNS slow (ns)
     - Overflow, violations
   * - clock tree and repair
     - 1.9 min
     - 0.130 / 0
     - 0.247
     -
   * - global route, before repair
     - 3.4 min
     - -1.935 / -79.72
     - -0.011
     - overflow 0
   * - global route, after repair and diodes
     -
     - -0.017 / -0.02
     - 0.250
     -
   * - detailed route
     - 25.6 min
     - 0.074 / 0
     - 0.206 (fast 0.059)
     - 0 router violations
   * - post-route stage
     - 12.7 min
     - -1.636 / -24.74
     - 0.213 (fast 0.058)
     -

Detailed routing converged in eight iterations (23,556 violations after the
first pass, 0 after the eighth), against 104 minutes in f01. Before the
change of the output buffers (below), a trial global route of this placement
overflowed at 1,012 gcell edges.

Setup and hold were met after detailed routing, with sign-off's parasitics
and cell views. The post-route stage then broke setup::

   [INFO RSZ-0035] Found 44 fanout violations.
   [INFO RSZ-0038] Inserted 108 buffers in 75 nets.
   eco_round1 slow setup wns -1.636 tns -24.74

``repair_design`` counted the antenna diodes as loads and buffered 75 nets,
``link_sync`` and the core reset among them. The new nets were timed unrouted
until the stage's own extraction showed the miss, and the stage repairs setup
only before that extraction. The extraction in the same session also dropped
the router's patches from the database that was written after it, so
sign-off's routing check found 8,035 minimum-area markers on Metal2, 1,237 on
Metal3 and 614 on Metal4.

Sign-off (``signoff run signoff/tsm.toml``) failed on slack (setup -1.620 ns
from ``link_sync`` to the link copies, recovery -0.986 ns), clocks, routing
and electrical, and passed bench, coverage, mutants (30 of 30, 19 of 20),
gate simulation, equivalence, structure, crossings, placement, antenna, grid,
power, IR drop and LVS.

The clock check found two faults of the tree itself:

* ``ro_out_data[84]`` at the south edge hung on a leaf buffer at the north
  end of the spine, 0.67 ns after the mean of ``ro_clk`` (port skew limit
  0.5 ns). The tree builder clustered it there at a cluster diameter of
  100 um; at 60 um every readout register stays within 0.06 ns of the mean on
  placement parasitics;
* ``angle_window[4]`` reached 276 ps of clock slew at typical (9 pins over
  150 ps). Its leaf buffer stands in the mid band and the register in channel
  A, and with clocks held to Metal2 to Metal5 the wire detours around an SRAM
  row.

The next run (commit dfeee82) upsizes the drivers of slew and capacitance
misses after routing instead of buffering, extracts a copy of the database
in a process of its own, repairs again when that extraction shows a miss,
lets clocks use TopMetal1 and clusters the tree within 60 um.
