Integration notes
=================

The block is hard and flat, with the outline, pins, grid and clock structure
fixed. This page gives what the chip needs to place, connect, power and time
it. The behaviour at the ports is in the Interface page.

Revisions
---------

Two revisions are handed over. The ``eco`` revision keeps late segments (see
Interface, Late segments) under ``late_enable``, bit 2 of the control
register, which resets to 0. With the bit clear it behaves as the base
revision, in which the bit is reserved and has no effect. The ``eco`` revision
is made by a script on the routed base database, so the outline, pins, power
grid, SRAMs, clock tree and every untouched cell are the same in both. It
changes only the link write logic and adds the ``late_enable`` flop on an
existing clock leaf and scan chain, within the specification's limits of 200
cells added and 300 moved.

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 20 20

   * - Revision
     - Build folder
     - Hand-off views
     - Command
     - ``late_enable``
   * - base
     - ``build/tsm``
     - ``build/tsm/handoff``
     - ``make handoff``
     - reserved, no effect
   * - ``eco``
     - ``build/tsm_eco``
     - ``build/tsm_eco/handoff``
     - ``make handoff-eco``
     - control bit 2, reset 0

Both revisions were built in run f06 (release 1.0), the ``eco`` revision by
its scripted stage on the base revision's routed database, and both were
signed off there (SIGNOFF PASS of ``tsm`` and ``tsm-eco``); the README gives
the figures and the outcome of the release runs.

Outline and layers
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - die
     - 2,109.12 x 1,693.44 um
   * - core
     - 2,088.96 x 1,670.76 um, at (10.08, 11.34)
   * - layers used
     - Metal1 to TopMetal1
   * - free for the chip over the block
     - TopMetal2

Signal pins lie on the die edge on Metal2 to Metal4, in the order that the
hand-off writes to ``tsm_pin_order.csv`` (name, direction, edge, layer and
position). The supply pins follow them, each at its westmost strap.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins
   * - west
     - ``link_*`` at the height of their own channel (links 0, 1, 4, 5 in the
       north channel, 2, 3, 6, 7 in the south one); ``core_clk``,
       ``core_rst_n``, ``scan_*`` in the mid band
   * - east
     - ``trk_*``
   * - north
     - ``ro_clk``, ``ro_rst_n``, ``ro_in_*``, inside the spine between the
       SRAM columns (x 695.6 to 815.5 um)
   * - south
     - ``ro_out_*``, inside the spine

Power
-----

``VDD`` and ``VSS`` are TopMetal1 straps 5 um wide that run over the whole
core from south to north. Each net has 35 straps at a pitch of 60 um,
``VSS`` at x = 25.08 um + 60 *k* and ``VDD`` at x = 55.08 um + 60 *k* (strap
centres, die coordinates). The chip connects them from TopMetal2 straps that
run east to west.

The block's static drop is judged with the feed at the crossings of its
TopMetal1 straps with TopMetal2 straps of the same net every 100 um, ``VDD``
at y = 50 um + 100 *k* and ``VSS`` at y = 100 *k* (die coordinates). With
that feed run f01
measured 0.073% (0.88 mV) against the limit of 3% for each rail. A chip grid
that feeds the block more sparsely must allow for a larger drop inside the
block, and the chip's own drop adds to the block's.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Frequency
     - Notes
   * - ``core_clk``
     - 120.24 MHz
     - three times the crossing clock
   * - ``ro_clk``
     - 100 MHz
     - asynchronous to ``core_clk``, readout pass-through only

Both clocks run at 50 MHz in scan shift. Each reset is asserted
asynchronously and released through the block's own two-stage synchronizer.
It must stay low for at least two cycles of its own clock. The reset pins are
timed by a maximum delay (4.0 ns for ``core_rst_n``, 5.0 ns for
``ro_rst_n``) from the pin, with no hold requirement.

Clock insertion
^^^^^^^^^^^^^^^

The block builds its own tree for each clock. Its insertion delay runs from
the clock pin, driven by an ``sg13g2_buf_4``, to the clock pin of each
register. A register's arrival is taken midway between its early and late
path with the 5% on-chip variation of the SDC, and the SRAM clock pins are
not counted. The port budgets count from the mean of these arrivals, so the
chip's clock must reach the block's clock pin earlier than the clock of the
chip registers that exchange data with the block, by the mean insertion, or
the boundary paths miss their budgets.

The figures below come from the project's clock report (``make
clock-report``) on the databases of run f06, with the parasitics of each
corner, the signed-off databases of release 1.0. There, sign-off's mean
arrival of ``core_clk`` at slow was 2.317 ns on the ``eco`` revision against
the report's 2.316 ns (on run f01's database the two agreed within 2 ps at
every corner).

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 18 18 20

   * - Clock
     - Corner
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
     - ``eco`` revision
   * - ``core_clk``
     - slow
     - 2.316
     - 2.088
     - 2.708
     - 2.316 mean
   * - ``core_clk``
     - typical
     - 1.477
     - 1.322
     - 1.727
     - 1.477 mean
   * - ``core_clk``
     - fast
     - 1.010
     - 0.905
     - 1.174
     - 1.010 mean
   * - ``ro_clk``
     - slow
     - 1.284
     - 1.137
     - 1.310
     - 1.286 mean
   * - ``ro_clk``
     - typical
     - 0.818
     - 0.723
     - 0.839
     - 0.819 mean
   * - ``ro_clk``
     - fast
     - 0.562
     - 0.494
     - 0.578
     - 0.562 mean

The wire from the ``core_clk`` pin to the root of the tree is long, and the
pin presents about 0.21 pF (slow Liberty view of run f01's database), so the
delay of the chip's driver into that load is part of the insertion. The
Liberty views state the insertion as clock tree path arcs from an ideal edge
at the pin, which read lower than the table by the delay of the
``sg13g2_buf_4``. A chip that drives the pin with another cell must time the
block with its own driver and the Liberty views, not with the table.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, with an
``sg13g2_buf_4`` driver and a 10 fF load at each port. The outside delay is
the part of the period that the chip may use outside the block. Each data
port is also timed with a minimum outside delay of 0 ns, so an input may
change no earlier than the mean register arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Clock
     - Outside delay
     - Direction
   * - ``link_*``
     - ``core_clk``
     - 3.3 ns
     - in
   * - ``trk_*``
     - ``core_clk``
     - 4.2 ns
     - out
   * - ``ro_in_*``
     - ``ro_clk``
     - 5.5 ns
     - in
   * - ``ro_out_*``
     - ``ro_clk``
     - 5.0 ns
     - out
   * - ``scan_in``, ``scan_out``
     - both, in shift
     - 5.0 ns
     - in, out

Scan
----

``scan_mode`` selects test mode and ``scan_en`` shifts. Chains 0 to 7 run on
``core_clk`` and chain 8 on ``ro_clk``, from ``scan_in[k]`` to
``scan_out[k]``. The chain lengths are listed in the flow's
``reports/scan_chains.txt``. In test mode both reset synchronizers pass their
pins through, so the tester controls the resets directly, and the SRAMs take
no access. There are no lockup latches, because no chain mixes clocks.

Hand-off views
--------------

Each revision's views are written to the ``handoff`` folder of its build
folder. Both revisions name their files alike.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``tsm.gds``
     - layout, with the standard cells and SRAMs from the kit
   * - ``tsm.lef``
     - abstract: outline, pins, and obstructions on Metal1 to TopMetal1
   * - ``tsm.v``
     - netlist, without fill cells
   * - ``tsm_slow.lib``, ``tsm_typ.lib``, ``tsm_fast.lib``
     - timing models of the ``func`` mode at 1.08 V 125 C, 1.20 V 25 C and
       1.32 V -40 C (the SRAM view of the fast corner is the kit's -55 C
       one), each made in a session of its own with that corner's
       parasitics
   * - ``tsm_slow.spef``, ``tsm_typ.spef``, ``tsm_fast.spef``
     - parasitics of each RC corner, one extraction with the kit's rules and
       its capacitance scaled by 1.12, 1.0 and 0.88, as sign-off reads them
   * - ``tsm_func.sdc``, ``tsm_shift.sdc``
     - the block's constraints of both modes
   * - ``tsm_pin_order.csv``
     - the pin order above

The timing models use the cell library views in the OpenROAD flow's platform
files, the copy that the sign-off command times with. The SDC files source
the sign-off command's helper to find the register nearest the mean clock
arrival, so they serve for timing the block alone.

What was checked
^^^^^^^^^^^^^^^^

``make handoff`` and ``make handoff-eco`` were run on the signed-off
databases of run f06 and wrote every file above for both revisions. Each
Liberty view was written in an OpenROAD session with only its corner loaded;
the base views' own timing reads setup +0.277, +2.022 and +2.349 ns and hold
+0.184, +0.124 and +0.059 ns at slow, typical and fast. In earlier checks on
copies of run f01's database, the LEF macro had the size of the die, its 853
pins matched the database's ports in name, direction, layer and shape, it had
obstructions on Metal1 to TopMetal1 and none on TopMetal2, and the pins of
each Liberty view matched the netlist's ports; those comparisons were not
repeated on f06's views.

The following were not checked:

* the Liberty views and SDC in a chip-level timing run;
* the LEF and GDS in a chip-level DRC or LVS.
