Integration notes
=================

The block is hard and flat, with the outline, pins, grid and clock structure
fixed. This page gives what the chip needs to place, connect, power and time
it. The behaviour at the ports is in the Interface page.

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

Signal pins lie on the die edge on Metal2 to Metal4, in the order that
``make handoff`` writes to ``tsm_pin_order.csv`` (name, direction, edge,
layer and position).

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
run east to west. The block's static drop is judged with the feed at the
crossings of its TopMetal1 straps with TopMetal2 straps of the same net every
100 um, ``VDD`` at y = 50 um + 100 *k* and ``VSS`` at y = 100 *k* (die
coordinates). A chip grid that feeds the block more sparsely must allow for
a larger drop inside the block. The limit is 3% of the supply for each rail,
and the chip's own drop adds to it.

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
     - three times the crossing clock; the block builds its own tree, and the
       SRAM clocks lead the registers by 0.5 to 0.7 ns at the slow corner
   * - ``ro_clk``
     - 100 MHz
     - asynchronous to ``core_clk``, readout pass-through only

The Liberty views of ``make handoff`` carry the clock insertion delay from
each clock pin to the registers, and the port budgets count from the mean
register arrival. The chip's clock must therefore reach the block's clock pins
early by that insertion delay, as the views state it, or the boundary paths
miss their budgets.

Both clocks run at 50 MHz in scan shift. Each reset is asserted
asynchronously and released through the block's own two-stage synchronizer.
It must stay low for at least two cycles of its own clock. The reset pins are
timed by a maximum delay (4.0 ns for ``core_rst_n``, 5.0 ns for
``ro_rst_n``) from the pin, with no hold requirement.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, with an
``sg13g2_buf_4`` driver and a 10 fF load at each port.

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

``make handoff`` writes to ``build/tsm/handoff``: GDS, abstract LEF, Liberty
timing models at the slow, typical and fast corners, the netlist, SPEF, the
SDC of both modes and the pin order. Each revision is built in a folder of its
own.
