f01: first full sign-off run
============================

``make signoff`` in a clean checkout of commit eb2f8fd, which rebuilt every
stage to GDS and ran ``signoff run signoff/tsm.toml`` and the own checks. The
checkout was brought to commit 129e13a while it ran: the stages from global
route on were rerun with the repair at global route and the post-route fixes
of that commit, and the stages before them have the same content at 129e13a,
so the result is that of 129e13a. Eight threads.

.. image:: f01_routed_layout.png
   :width: 480

The picture shows the fill (blue) and the TopMetal1 straps and signal wires
(yellow). Signal wires on TopMetal1 cross the inner SRAM rows, which nothing
else can cross north to south.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Overflow, violations
   * - clock tree and repair
     - 2.5 min
     - -0.008 / -0.01
     - 0.207 / 0.080
     -
   * - global route with repair
     - 2.6 min
     - -0.018 / -0.02
     - 0.134 / 0.013
     - overflow 0
   * - detailed route
     - 104 min
     - -0.257 / -0.51
     - 0.154 / 0.006
     - 0 router violations, 0 antennas
   * - post-route stage, final (flow's nominal extraction)
     - 6 min
     - -0.285 / -2.84
     - -0.085 / 0.013
     - 0 router violations
   * - sign-off (maximum RC at slow)
     -
     - -0.378 / -5.12
     - -0.061 / 0.041
     - 0 DRC markers

Cell area at sign-off is 516,525 um2 in 35,416 cells (49.3% with the SRAMs).
The global route's usage, which stands in for the congestion map since no
gcell overflowed::

   Layer      Resource  Demand  Usage (%)  Overflow
   Metal2       265762  104391     39.28%   0
   Metal3       440385  174871     39.71%   0
   Metal4       455717   97803     21.46%   0
   Metal5       727229   67245      9.25%   0
   TopMetal1    162314   21207     13.07%   0

The worst setup path at sign-off, from the sign-off command's report::

   u_crossing.sync_captured$_DFF_PN0_/Q       2.6535 v
   _25554_/Y (sg13g2_nor2_1)                   3.3789 ^
   place12739/X (sg13g2_buf_1)   142 fF        4.1579 ^
   _25928_/Y (sg13g2_nor2_2)     190 fF  1.23  6.2812 ^
   _25959_/Y (sg13g2_a22oi_1)    185 fF  2.37  9.9360 ^
   u_link[4].u_sram.write_address[0]/D        10.0132
   slack (VIOLATED)                           -0.3784

Detailed routing converged slowly (2,657 violations after the first pass, 35
for several iterations, then 0) and ended clean. The sign-off verdict::

   SIGNOFF FAIL tsm (not signed off): 27 passed; failed: slack, clocks,
   electrical, record; not applicable: frozen, levels, faults

Passed, among others: bench, coverage (100% of lines and branches), mutants
(29 of 30 and 16 of 20), gate simulation of both netlists, equivalence, RTL
against the final netlist, structure, crossings, placement, routing (0
router violations), antenna, grid, power (74.5 mW on the workload, of which
32.5 mW in the SRAMs), static drop (0.073%, 0.88 mV), DRC (main and extra
rules, 0 markers) and LVS.

Misses, each listed in ``signoff/pending``:

* setup -0.378 ns at the slow corner, 57 endpoints, from the captured
  ``link_sync`` through the resynchronization into the write-address
  registers of the links. The gates in the mid band drive 185 to 190 fF into
  nets that detour around the inner SRAM rows, with slews up to 2.4 ns;
* hold -0.061 ns at the slow corner, 17 endpoints at SRAM ``A_DIN``. The
  post-route stage trimmed the SRAM clock lead with its new nets unextracted,
  predicted 0.619 ns, and the final extraction read 0.26 to 0.32 ns, so the
  early clock no longer covers the input hold;
* clock slew 283 ps at the typical corner at 61 register clock pins, against
  150 ps, on leaves at the east edge;
* slew (8 pins) and capacitance (26 pins at slow) on routed long nets, among
  them the readout stage-2 registers that drive the south pins;
* the record check, which needs a first recorded run. The figures were then
  recorded from this database with ``signoff run --record --only
  function,timing,layout,project`` and committed as ``runs/signoff.csv``.

The own checks: scan shift through all nine chains passed (chains of 328 and
329 registers on ``core_clk``, 292 on ``ro_clk``, synchronizer flops carried
0 and 1, no SRAM access), the four-state simulation passed, the cell count
passed (35,416 placed cells, 10.7% over the estimate of 32,000), and the
clock report failed on the SRAM clock lead (0.318 ns at slow).

The own clock report reads register insertion 0.68 ns shorter than the
sign-off command's mean arrival (1.47 against 2.14 ns at slow), while the
leads agree within 0.06 ns of the flow's own report. The absolute insertion
figures of the own report are therefore not used.

A trial of the post-route stage with ``repair_design`` and buffered setup
repair on a copy of this run's routed database gave the same final setup
(-0.284 ns, nominal extraction), so the next run needs the fixes below, not
more post-route repair:

* trim the SRAM clock lead on extracted parasitics and repeat until it lies
  in 0.5 to 0.7 ns. The figures do not yet explain the overshoot: the branch
  stage read a register mean of 2.392 ns and an SRAM mean of 1.778 ns
  (placement parasitics), the post-route stage predicted a lead of 0.619 ns
  after three ``sg13g2_buf_2`` trim stages placed beside the trunk, and the
  final extraction read 2.081 and 1.818 ns. The register tree's arrival fell
  by 0.31 ns while the branch's stayed, so the next step is to read both
  means before and after the post-route reroute in one session;
* place the resynchronization and buffer-count logic of each link beside its
  write logic (or register the broadcast once in each channel), so the mid
  band drives no long nets;
* build the clock tree's east leaves with a slew target, and place the
  readout stage-2 registers beside the south pins.

Not run: the ``eco`` revision.
