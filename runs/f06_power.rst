f06: where the power goes
=========================

Release 1.0 (run f06) measured 78.83 mW in sign-off's power check, at the
typical corner in ``func``, with the activity of the gate-level workload run.
``make power-breakdown RUN=f06`` splits sign-off's table per instance
(``power/instances.tsv``) by unit, by kind of cell, by clock tree level and by
clock gate, and ``runs/f06_power_breakdown.txt`` keeps its output. Cells that
synthesis left without a unit name take the unit of the first named cell in
their fanout, and the clock tree counts as a unit of its own.

.. list-table::
   :header-rows: 1

   * - Unit
     - mW
   * - SRAM macros (and the cells at their pins)
     - 34.18
   * - clock tree
     - 14.80
   * - sort (with the output register)
     - 9.20
   * - link channels
     - 8.60
   * - readout pipe
     - 5.30
   * - buffer read
     - 2.77
   * - ghost compare
     - 1.70
   * - config
     - 1.15
   * - out-of-time compare
     - 0.70
   * - crossing control
     - 0.44

Of the 3,120 registers, 1,753 (56%) are on a gated clock, and every gate of
the read, compare and sort pipeline opens in one cycle of three (0.335). The
configuration gates open once per packet (0.004).

The three largest causes, named before any change:

1. The clock tree is built of ``sg13g2_buf_16`` at every level, leaves and
   the 90 balancing loads included: 1,028 cells and 14.6 mW. A leaf drives at
   most eight register clock pins of 2.9 fF, and the buffer's own input (17
   fF) and internal power dominate each leaf net. The tree builder was given
   a list of buffers but no leaf or trunk buffer, and took the largest.
2. Registers that load in every cycle although their value changes less
   often: 1,367 registers on a free-running clock take 10.6 mW, 6.9 mW of it
   in the link channels. The largest groups are the captured link words
   (240 registers, 2.4 mW, loaded also in the unused phase 2), the stored
   word of port A (216, 1.9 mW, reloaded in every cycle and zeroed for each
   close), the fill tables (256, 1.2 mW) and the copies of the crossing
   counters (160, 0.8 mW, which step once per crossing).
3. The SRAM accesses, 32.4 mW. Each macro writes in 0.62 of the cycles and
   reads in 0.66 (two slots of every crossing). The macro's model charges its
   clock only in a cycle with the port enabled, so an idle clock costs
   nothing, and every access carries a segment or a close. This is the
   largest figure but not a cause that the block can remove without changing
   the buffer's organisation, so it is left as it is.

The flow's own estimate (``make power-estimate``, the same activity on the
flow's database and parasitics) read 77.9 mW on run f06's routed database and
77.2 mW on run f07's placed database after the clock tree, against 78.83 and
78.82 mW from sign-off. Changes are judged with it after the clock tree,
allowing for its 1.6 mW shortfall there.
