f00: first routed run
=====================

RTL of commit 9624f7e, flow of commits 48edce7 and 2bacd02 (routing layers),
``make route`` in ``build/tsm``, eight threads. The run decided the routing
layers and the repair at global route.

The first global route of the clock-tree database, on Metal2 to Metal5 with
adjustments of 0.65, 0.5 and 0.15, overflowed by 16,624, almost all of it
vertical at the inner SRAM rows and the mid band. The SRAMs block Metal1 to
Metal4 and Metal5 runs east to west, so no signal could cross an SRAM row
north to south, and all traffic between the mid band and the channels had to
pass the spine or the sort region. With TopMetal1, the specification's top
layer, open to signals and adjustments of 0.5 and 0.4 on Metal2 and Metal3,
the same database routed globally with no overflow::

   Layer      Resource  Demand  Usage (%)  Overflow
   Metal2       265762  102639     38.62%   0
   Metal3       440385  175165     39.78%   0
   Metal4       455717   95546     20.97%   0
   Metal5       727229   57386      7.89%   0
   TopMetal1    162314   23327     14.37%   0

Setup at the slow corner read -0.872 ns with global-route parasitics, on the
ghost compare's path from the neighbour-offset register through the common
position and the window compare, with the launch clock 0.53 ns later than the
capture clock. The RTL of 2bacd02 moved the offset out of that path.

Detailed routing took 1,631 s and ended with no violation, and the antenna
check found none::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   router_violations 0

The routed database holds 35,486 cells (no fill) and 3.32 m of wire.

A later run of the same flow on the RTL of eb2f8fd read -2.87 ns at global
route: a ``sg13g2_buf_1`` in the mid band drove 0.29 pF into a buffer-count
net that detours around an inner SRAM row to link 2. Repair now runs on
global-route parasitics with incremental rerouting (commit 7415183), which
brought that run to -0.018 ns.

Not run on this database: post-route repair, extraction, sign-off.
