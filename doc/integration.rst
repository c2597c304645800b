Integration notes
=================

The block is hard and flat, with the outline, pins, grid and clock structure
fixed. This page gives what the chip needs to place, connect, power and time
it. The behaviour at the ports is in the Interface page.

Revisions
---------

Three revisions are handed over. The ``eco`` revision keeps late segments
(see Interface, Late segments) under ``late_enable``, bit 2 of the control
register, which resets to 0. With the bit clear it behaves as the base
revision, in which the bit is reserved and has no effect. The ``eco`` revision
is made by a script on the routed base database, so the outline, pins, power
grid, SRAMs, clock tree and every untouched cell are the same in both. It
changes only the link write logic and adds the ``late_enable`` flop on an
existing clock leaf and scan chain, within the specification's limits of 200
cells added and 300 moved.

The ``meco`` revision adds the register ``link_mask`` at configuration
address 8 (bits 7:0, reset 0 by the core reset, kept by a resynchronization).
While bit *i* is 1, segment words of link *i* are not taken; link 0's
configuration packets still are (see the ``meco`` Interface page, Link
mask). In the base and ``eco`` revisions address 8 is ignored. The ``meco``
revision is made in metal only from the spares of the same release's base: every cell, fill
included, stands as in the base, and TopMetal1 and TopVia1, which carry the
grid and straps that the chip joins, are unchanged. It is built against the
base alone, so it does not keep late segments.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 30 22

   * - Revision
     - Build folder
     - Committed views
     - Commands
     - Added control
   * - base
     - ``build/tsm``
     - ``handoff/base``
     - ``make handoff``, then ``make views``
     - none
   * - ``eco``
     - ``build/tsm_eco``
     - ``handoff/eco``
     - ``make handoff-eco``, then ``make views``
     - ``late_enable``, control bit 2, reset 0
   * - ``meco``
     - ``build/tsm_meco``
     - ``handoff/meco``
     - ``make handoff-meco``, then ``make views``
     - ``link_mask``, address 8, bits 7:0, reset 0

Both revisions were built in run f10 (release 1.2), the ``eco`` revision by
its scripted stage on the base revision's routed database, and both were
signed off there (SIGNOFF PASS of ``tsm`` and ``tsm-eco``). The README gives
the figures and the outcome of the release runs. Every figure on this page is
of run f10 unless it names another run.

Release 1.2 changed what the chip sees in the clock figures below and in the
arcs of the timing views (the clock tree was rebuilt for power, and clock
gates were added in the link channels); it added no port and no control bit,
and the outline, pins and layers are those of release 1.1.

Release 1.3 adds spare cells and a buffer at each clock pin, and no
function. It adds no port and no control bit, and the outline, pins and
layers are those of release 1.2. The spares are clusters of unused gates and
flops spread over the logic, so that a later change can be made in metal
alone (see Implementation plan, Spare cells). The clock-pin buffers change
the pin loads, the clock figures and the timing views (see Clock budget for
the chip).

Release 1.4 adds the ``meco`` revision and changes neither the base nor
``eco``. The ``meco`` revision's outline, pins, pin order, layers, LEF and
power grid are the base's: its LEF equals the base's but for the header
line, and its TopMetal1 and TopVia1 shapes, where the chip joins the grid
and straps, are the base's shape for shape. Its timing views differ from
the base's in their values, since the change reroutes about a hundred nets
(see Implementation plan, Metal-only revision).

Release 1.5 mends the empty-read count of the crossing control (an offset
packet followed by a resynchronization in the next crossing, see Interface,
Requests that meet) and is laid out anew in run f17, with the ``eco`` and
``meco`` revisions made again on its routed base. It adds no port and no
control bit. The outline, pins, pin order, LEF (but for its header line),
grid and layers are those of release 1.4. Every timing view changes, since
every cell moved, and so do the clock figures: the README gives run f17's
clock insertion, port slacks and sign-off figures, and the tables on this
page keep the runs that they name.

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
that feed the sign-off command measured 0.054% on ``VDD`` (0.65 mV) and
0.063% on ``VSS`` (0.75 mV) in run f10, against the limit of 3% for each rail.
A chip grid that feeds the block more sparsely must allow for a larger drop
inside the block, and the chip's own drop adds to the block's.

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
the clock pin to the clock pin of each register. A register's arrival is
taken midway between its early and late path with the 5% on-chip variation of
the SDC, and the SRAM clock pins are not counted. The port budgets of the
block's own constraints count from the mean of these arrivals, with the
clock pin driven by an ``sg13g2_buf_4``.

The project's clock report (``make clock-report``, run f10, each corner's
parasitics) gives these arrivals from the clock source ahead of the
``sg13g2_buf_4``, in ns:

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 18 18 20

   * - Clock
     - Corner
     - Mean
     - Earliest
     - Latest
     - ``eco`` revision
   * - ``core_clk``
     - slow
     - 2.453
     - 2.089
     - 2.932
     - 2.454 mean
   * - ``core_clk``
     - typical
     - 1.533
     - 1.304
     - 1.849
     - 1.534 mean
   * - ``core_clk``
     - fast
     - 1.014
     - 0.880
     - 1.254
     - 1.015 mean
   * - ``ro_clk``
     - slow
     - 1.113
     - 1.061
     - 1.149
     - 1.119 mean
   * - ``ro_clk``
     - typical
     - 0.696
     - 0.662
     - 0.719
     - 0.702 mean
   * - ``ro_clk``
     - fast
     - 0.461
     - 0.438
     - 0.476
     - 0.466 mean

In release 1.3 each clock pin drives a buffer beside it, and the tree starts
at that buffer (see Implementation plan, Clock-pin buffers). The figures
above are those of release 1.2, and the table at the end of the next section
sets both releases side by side.

Clock budget for the chip
^^^^^^^^^^^^^^^^^^^^^^^^^

The chip times the block from an ideal edge at the block's clock pin, through
the Liberty views. For the block's port budgets to hold, the chip's clock
must reach the block's clock pin earlier than the clock of the chip registers
that exchange data with the block, by the block's insertion from the pin to
the register whose arrival is nearest the mean. That insertion, late and
early, is in the table below. The boundary timing check measures it on the
layout with an ideal edge at the pin and the slew of an ``sg13g2_buf_4``
(``make boundary-timing``, run f10, base revision; the ``eco`` revision reads
within 1 ps for ``core_clk`` and up to 7 ps later for ``ro_clk``). With the clock skewed so, an input launched by the chip
arrives at the pin at most 3.3 ns (links) or 5.5 ns (readout) after the
chip's edge at its register, and an output is given to the chip at least
4.2 ns (track finder) or 5.0 ns (readout) before the next edge there, as
the specification states.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 16 20 22

   * - Clock pin
     - Corner
     - Insertion, late (ns)
     - Insertion, early (ns)
     - Pin load (pF)
     - Of it wire (pF)
   * - ``core_clk``
     - slow
     - 2.443
     - 2.210
     - 0.113
     - 0.095
   * - ``core_clk``
     - typical
     - 1.535
     - 1.388
     - 0.104
     - 0.085
   * - ``core_clk``
     - fast
     - 1.024
     - 0.926
     - 0.095
     - 0.075
   * - ``ro_clk``
     - slow
     - 1.058
     - 0.957
     - 0.095
     - 0.079
   * - ``ro_clk``
     - typical
     - 0.670
     - 0.607
     - 0.088
     - 0.070
   * - ``ro_clk``
     - fast
     - 0.452
     - 0.409
     - 0.080
     - 0.062

The pin load is the capacitance of the net behind the pin, as the clock
report reads it from each corner's parasitics, and it is the pin capacitance
of the Liberty views. In release 1.2 most of it is wire. The ``core_clk`` pin
drives two loads, the tree's first buffer and the first delay cell of the
early SRAM clock, the farther 784 um from the pin (Manhattan distance), and
the ``ro_clk`` pin drives its first buffer 483 um from the pin. A chip's
timer sees that net only as a lumped load, so the delay of the chip's driver
into it is misjudged, and the longer wire makes the block's insertion depend
on the driver's strength.

Release 1.3 removes that weakness. An ``sg13g2_buf_16`` on ``core_clk`` and
an ``sg13g2_buf_8`` on ``ro_clk`` sit just inside the core edge, within
about 20 um of their pins, and drive the tree and, on ``core_clk``, the early
SRAM clock. Each pin then drives one input over a short wire. The buffer
moves every clock arc of the timing views, so release 1.3's views replace
release 1.2's as a whole. The two releases compare as follows (insertion from
an ideal edge at the pin, as above):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Clock
     - release 1.2 (run f10)
     - release 1.3 (runs f14, f15)
     - release 1.5 (run f17)
   * - pin load at slow (pF)
     - ``core_clk``
     - 0.113
     - 0.019
     - 0.021
   * - pin load at slow (pF)
     - ``ro_clk``
     - 0.095
     - 0.010
     - 0.011
   * - pin-net length (um)
     - ``core_clk``
     - 784
     - 22
     - 44
   * - pin-net length (um)
     - ``ro_clk``
     - 483
     - 17
     - 17
   * - insertion late at slow (ns)
     - ``core_clk``
     - 2.443
     - 2.505
     - 2.458
   * - insertion early at slow (ns)
     - ``core_clk``
     - 2.210
     - 2.267
     - 2.224
   * - insertion late at fast (ns)
     - ``core_clk``
     - 1.024
     - 1.056
     - 1.041
   * - insertion early at fast (ns)
     - ``core_clk``
     - 0.926
     - 0.955
     - 0.942
   * - insertion late at slow (ns)
     - ``ro_clk``
     - 1.058
     - 1.156
     - 1.130
   * - insertion early at slow (ns)
     - ``ro_clk``
     - 0.957
     - 1.046
     - 1.022
   * - insertion late at fast (ns)
     - ``ro_clk``
     - 0.452
     - 0.489
     - 0.479
   * - insertion early at fast (ns)
     - ``ro_clk``
     - 0.409
     - 0.442
     - 0.433
   * - register arrival spread at slow (ns)
     - ``core_clk``
     - 0.843
     - 0.779
     - 0.662
   * - register arrival spread at slow (ns)
     - ``ro_clk``
     - 0.088
     - 0.141
     - 0.157
   * - port-register skew at slow (ns)
     - worst of both
     - 0.477 (``core_clk``)
     - 0.445
     - 0.295
   * - SRAM clock lead at slow (ns)
     - ``core_clk``
     - 0.564
     - 0.635
     - 0.616

The pin-net length is the Manhattan distance from the pin to the farthest
load of its net. The spread is the latest less the earliest register arrival
of the clock report, and the SRAM lead is the clock report's. The
port-register skew is sign-off's for release 1.2 and the flow's final
report's for release 1.3, against sign-off's limit of 0.5 ns; on release
1.2's layout the final report read sign-off's 0.477 ns to the picosecond.
Release 1.3's figures are those of runs f14 and f15, its first and release
builds, which are the same layout; sign-off's port-register skew of it is
0.445 ns, equal to the final report's. Release 1.5's are those of run f17,
with sign-off's port-register skew; its ``core_clk`` pin buffer stands 44 um
from the pin, since the tree stage stepped it clear of a locked spare cell.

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

Neither ``scan_mode`` nor a reset pin in test mode is timed against the
clocks: ``func`` holds ``scan_mode`` at 0, and ``shift`` bounds the reset
pins by a 10 ns maximum delay alone. The Interface page (Scan) therefore
lets them change only while the clock is stopped, at least 5 ns after its
last rising edge and 20 ns before its next one. In run f17 at the slow corner
``scan_mode`` reaches the last register's reset pin 6.96 ns after the pin,
``core_rst_n`` 6.47 ns and ``ro_rst_n`` 5.71 ns, each with 0.61 ns of
recovery, and the latest register clock arrives 2.73 ns after the clock
pin's edge.

Hand-off views
--------------

Each revision's views are built in the ``handoff`` folder of its build
folder, and both revisions name their files alike. The small views are
committed in ``handoff/base`` and ``handoff/eco``. The first line of each
names the make target, the scripts and the run that wrote it, and ``make
views`` copies them there from a build. The sign-off command compares each
committed view with the one just built (its ``rebuilt`` check, within 1% for
Liberty figures), so the committed views are those of the signed-off layout.
The GDS, netlist and SPEF stay in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - File
     - Committed
     - Contents
   * - ``tsm.lef``
     - yes
     - abstract: outline, pins, and an obstruction over the whole die on
       Metal1 to TopMetal1 that leaves each pin clear by the layer's
       narrowest spacing (0.21 um on Metal2 to Metal4, 1.64 um on
       TopMetal1), so that a chip wire or via reaches a pin without meeting
       it; nothing on TopMetal2
   * - ``tsm_slow.lib``, ``tsm_typ.lib``, ``tsm_fast.lib``
     - yes
     - timing views of the ``func`` mode at 1.08 V 125 C, 1.20 V 25 C and
       1.32 V -40 C (the SRAM view of the fast corner is the kit's -55 C
       one), each made in a session of its own with that corner's
       parasitics
   * - ``tsm_func.sdc``, ``tsm_shift.sdc``
     - yes
     - the block's constraints of both modes
   * - ``tsm_pin_order.csv``
     - yes
     - the pin order above
   * - ``tsm.gds``
     - no
     - layout, with the standard cells and SRAMs from the kit
   * - ``tsm.v``
     - no
     - netlist, without fill cells
   * - ``tsm_slow.spef``, ``tsm_typ.spef``, ``tsm_fast.spef``
     - no
     - parasitics of each RC corner, one extraction with the kit's rules and
       its capacitance scaled by 1.12, 1.0 and 0.88, as sign-off reads them

The timing views use the cell library views in the OpenROAD flow's platform
files, the copy that the sign-off command times with. The SDC files source
the sign-off command's helper to find the register nearest the mean clock
arrival, so they serve for timing the block alone.

Timing views
^^^^^^^^^^^^

OpenSTA's ``write_timing_model`` gives each view its pins, pin capacitances,
output slew tables and clock tree path arcs. Its delays leave out the
constraints' derates and start from an edge without slew. Held to run f06's
layout by the boundary check below, the views of release 1.0 read input hold
up to 0.24 ns, input setup up to 0.11 ns and output setup up to 0.09 ns better
than the layout at slow, and the release of ``core_rst_n`` 2 ns better. The values of the arcs are therefore measured
on the layout in the chip's frame. Each clock and data input gets an ideal
edge at its pin with the slew that an ``sg13g2_buf_4`` gives it there, every
port delay is zero, the constraints' 5% derates stay, and the clock
uncertainty is left to the chip.

* A setup arc is the period less the port's setup slack, with late data
  against an early clock. A hold arc is the negative of the port's hold
  slack, with early data against a late clock. Both are given for a rising
  and a falling input.
* A delay arc is taken from the arrival at the constraints' 10 fF load,
  without derate: the mean of the late arrival over 1.05 and the early
  arrival over 0.95. Its table over load is moved to that value at 10 fF.
* An output pin has no capacitance of its own, because the delay arcs hold
  the block's wire to the pin.

The chip then derates the delay arcs as it derates any cell, while the setup
and hold arcs already hold the block's own variation, since a timing check is
not derated. The views carry the ``func`` mode alone. The following are not
in them:

* a reset's assertion, which reaches the registers through their
  asynchronous clear and meets no check. The release is a setup arc against
  the clock, from the block's bound of 4.0 ns (``core_rst_n``) or 5.0 ns
  (``ro_rst_n``), and the chip must bound the reset to the pin in the same
  way;
* the reset pins in ``shift`` mode, where each bypasses its synchronizer and
  reaches every register of its domain. The tester holds both resets
  inactive while it shifts;
* ``scan_en`` and ``scan_mode``, which the block's constraints hold constant
  in both modes.

What was checked
^^^^^^^^^^^^^^^^

In run f10, ``make handoff`` and ``handoff-eco`` wrote every file above for
both revisions from the signed-off databases, the small views were copied to
``handoff/`` as ``make views`` copies them, and the release runs'
``rebuilt`` check found the committed views equal to the ones built again.
Two own checks hold the committed views to the layout, on both revisions.

* ``make boundary-timing`` times every port of the layout flat, with each
  corner's parasitics and each mode's constraints, and then through the
  committed Liberty view of that corner inside a wrapper with the same ports,
  external delays, drivers and loads. The wrapper is timed in the chip's
  frame, with an ideal edge at each clock pin. Each budget of the block's
  constraints is moved there by the arrival of its reference register from
  that edge, late for setup and early for hold. An input is moved further by
  the spread that the constraints' derate of the clock pin's driving cell
  gives between its launch and its capture (13 ps for ``core_clk`` and 10 ps
  for ``ro_clk`` at slow), because in the chip that cell is the chip's own.
  A reset bound, which ignores clock latency, keeps the block's frame. Every
  port's setup and hold slack, for a rising and a falling edge, must agree
  within 20 ps. What remains is the delay of each data pin's driver, which
  the wrapper times into the view's lumped pin load and the layout into the
  pin's wire, up to 8.8 ps in run f10. The per-interface summary is
  ``runs/f10_boundary_timing.txt``. With one setup arc of the slow view made
  100 ps longer, the check failed on that port (``make
  boundary-timing-bad``).
* ``make abstract`` finds each pin shape of the committed LEF in the GDS, on
  the same layer and place as a pin shape of its own net and with its label,
  and each signal pin on the edge, layer and position of the committed pin
  order. It checks that the LEF has the die's size, that every routing layer
  is obstructed over the die but for each pin and its clearance, with
  nothing over a pin and nothing on TopMetal2, and that each supply net has
  35 TopMetal1 straps at a pitch of 60 um. With one link pin moved by 1 um,
  the check failed on that pin (``make abstract-bad``).

The views were not used in a chip-level timing, DRC or LVS run.
