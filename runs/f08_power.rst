f08: power recovery trials
==========================

The fixes for the causes named in the f06 power record were judged one at a
time on the flow's estimate after the clock tree, then built together to GDS
in a working checkout (eight threads, from synthesis on) and measured by
sign-off's power check alone (``signoff run ... --only power``). A second
build of the same tree without power recovery (six threads) measured what the
recovery gave. Neither build was signed off in full.

Judged after the clock tree
---------------------------

The clock tree steps were built on run f07's placed database, so only the
tree and its repair differ. The flow's estimate (``make power-estimate``,
``POWER_STAGE=4_3_cts_repair``) gave:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock tree (mW)
     - Total (mW)
     - Setup after repair (ns)
   * - run f07, ``sg13g2_buf_16`` at every level, 100 um, balancing loads
     - 14.7
     - 77.2
     - +0.192
   * - leaves ``sg13g2_buf_4``, trunk ``sg13g2_buf_8``
     - 9.4
     - 71.9
     - +0.169
   * - and trunk buffers 200 um apart, no balancing loads
     - 8.2
     - 70.8
     - +0.167
   * - and trunk ``sg13g2_buf_4``
     - 8.0
     - 70.5
     - +0.115
   * - leaves ``sg13g2_buf_2``
     - not measured
     - not measured
     - stopped: SRAM lead 0.81 ns after 8 delay stages

A trunk of ``sg13g2_buf_4`` gave 0.24 mW for 52 ps of setup and a register
spread of 1.02 ns at slow, so the trunk stays at ``sg13g2_buf_8``.
``repair_timing -recover_power 100`` after the setup repair took the estimate
from 70.8 to 70.0 mW and setup from +0.167 to +0.084 ns; a second setup
repair brought setup back to +0.195 ns at the same power. The clock gates
could not be judged this way, since the estimate takes the register activity
of the old netlist. They were judged on the bench (which passed on both
revisions, with coverage and mutants at their bars) and measured at sign-off.

Built to GDS
------------

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - run f06 (release 1.0)
     - f08 without recovery
     - f08
   * - SRAM macros
     - 32.42
     - not split
     - 32.06
   * - clock network
     - 14.80
     - not split
     - 9.58
   * - sequential
     - 17.29
     - not split
     - 15.38
   * - combinational
     - 14.32
     - not split
     - 12.94
   * - leakage
     - 0.01
     - not split
     - 0.01
   * - total ``power_mw``
     - 78.83
     - 71.04
     - 69.96

The final report of f08 read setup +0.156 ns and hold +0.120 ns (slow) and
+0.052 ns (fast), and an SRAM lead of 0.564 ns. Without recovery it read
+0.288 ns, +0.104 ns and +0.045 ns. Power recovery gave 1.07 mW, without which
the bound of 70.9 mW is missed. Most of it comes from the long-wire repeaters
and port buffers, which the recovery replaced by ``sg13g2_dlygate4sd3_1`` and
``sg13g2_dlygate4sd2_1`` where the paths have slack (346 and 310 cells). They are slow cells, and the units with the most
slack got the most of them: the readout pipe's delay cells take 1.38 mW in
f08 against 0.29 mW in run f06.

In f08 2,381 of 3,127 registers are on gated clocks (76%, against 56%). The
capture gates open in 0.64 of the cycles and the counter gates in 0.336. The
link channels fell from 8.60 to 6.22 mW and the clock tree from 14.80 to
9.58 mW, 0.39 mW of it in the 63 clock gates. The SRAM figure stays, as
expected.

The eco stage on f08's base
---------------------------

The eco stage ran on f08's routed base. Its change took 189 cells, but the
antenna repair after its detailed route added 25 diodes on 8 pins, 214 cells
in all against the limit of 200. The repair ran five iterations a pass, and
on a detailed route it does not see the diodes of its own earlier iterations
(the tool warns with GRT-0121), so the same pins got diodes again. The stage
now runs one iteration a pass. The trial also showed that ``BUILD`` given on
make's command line overrides the eco folder of the eco stage, which then
wrote into the base folder; the eco targets are run without it.

A trial with layer jumpers on the global routes ahead of the detailed route
(``repair_antennas -jumper_only``) stopped the router with DRT-1231 on a
clock net, and was dropped. With one iteration a pass, the stage on the base
built without recovery added 5 diodes on 5 pins, 197 cells in all. The margin
to the limit is small, and the diodes depend on how the base's routing
leaves room for the eco nets.
