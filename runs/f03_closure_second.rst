f03: second closure run
=======================

``make signoff`` in a clean checkout of commit dfeee82, eight threads. The
checkout was brought to commit 3f6fe07 during detailed routing, which
changed only the post-route stage (buffers on the nets that upsizing leaves
over a limit), so the stages up to detailed routing are those of dfeee82
and the rest are those of 3f6fe07. Clocks could use TopMetal1, and the tree
clustered within 60 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Overflow, violations
   * - clock tree and repair
     - 1.4 min
     - 0.127 / 0
     - 0.245 / -
     -
   * - global route, after repair and diodes
     - 2.8 min
     - -0.127 / -0.24
     - 0.207 / -0.093
     - overflow 0
   * - detailed route
     - 26.5 min
     - -0.340 / -0.43
     - 0.131 / 0.020
     - 0 router violations
   * - post-route stage (one round)
     - 3.7 min
     - 0.169 / 0
     - 0.131 / 0.063
     - 0
   * - sign-off
     -
     - 0.169 in func; recovery in shift -0.083
     - 0.131 / 0.063
     - 0 DRC markers

The SRAM lead stayed in its window through routing (0.530 ns at slow after
the post-route stage, 0.529 ns in the own clock report), so no trim stage was
added, and the read paths that missed in f01 met.

Sign-off passed every check on the layout: DRC (0 markers), LVS, routing,
antenna, grid, power (78.6 mW), IR drop, placement, clocks (tree, port skew
and clock-pin slew), electrical (slew, capacitance and fanout at every
corner and mode), equivalence, RTL, gate simulation, bench, coverage and
mutants. It failed on three things:

* recovery in ``shift`` at slow, -0.083 ns, from ``ro_rst_n`` to
  ``ro_out_data[29]``. In scan mode the readout reset passes its
  synchronizer and reaches every readout register from the pin, through a
  buffer tree that repair_design sized for the slew limit alone::

     _45350_/X (sg13g2_mux2_2)    363 fF  1.155  2.4672
     place13583/X (sg13g2_buf_2)  434 fF  1.369  3.7613
     ...
     ro_out_data[29]$_DFF_PN0_/RESET_B    9.1127
     max_delay 10.0, required 9.0298

  The flow times ``func`` only, where the same tree starts at the
  synchronizer and has 10 ns. The post-route stage of commit ef45c7f upsizes
  every buffer, inverter and mux with over 1 ns of output slew (211 cells on
  this database);
* rows of ``signoff/pending`` that this run passes (removed in ef45c7f and
  c363f5e);
* the record check, since ``runs/signoff.csv`` still held f01's figures.

The own checks passed: scan shift through nine chains (3,120 flops), the
four-state simulation, the clock report (SRAM lead 0.529 ns) and the cell
count (37,211 placed cells, 16.3% over the estimate of 32,000; the
crossing copies and the clock repeaters account for most of the rise from
f01's 35,416).
