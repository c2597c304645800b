s00: sign-off checks on a copy of f00
=====================================

The routed database of f00 (RTL of 9624f7e) was taken through the post-route
stage, fill and extraction in a folder of its own, and the sign-off command
ran its timing, structure, crossing and layout checks on it
(``signoff run signoff/tsm.toml -D build=... --only
timing,structure,crossings,placement,macros,grid,antenna,routing``). The run
decided four changes to the flow.

SRAM clock lead. The branch stage had set the lead to 0.677 ns on placement
parasitics. After routing the flow's own extraction read 0.998 ns at the slow
corner, because the estimate overstates the branch's long wires more than the
register tree's. The post-route stage now trims the lead on routed parasitics
(three stages on this database)::

   sram clock trim stages 3, offset 0.619 ns at the slow corner
   final slow sram_clock_mean_ns 1.661 sram_offset_ns 0.600

Open trim net and netlist names. The sign-off command found::

   fail opens: 1 of 36110 signal nets open: sram_clock_trim119397
   error run: yosys exited with 1: ... Cannot add cell `\sram_clock_channel_a'
     because a signal with the same name was already created

The trim nets were made before ``global_route -start_incremental``, so the
router never saw them, and the branch names its buffers and their nets alike.
Incremental routing now starts before the trim, and the finish stage renames
any net named like an instance.

Remaining failures of this database, which the repair at global route (commit
7415183) was meant to address in the next run::

   fail setup/func/slow_1p08V_125C: -0.39505 ns, u_sort.u_oot_compare.
     winner_station[0]$_DFF_PN0_/Q to u_sort.drop[11]$_DFF_PN0_/D;
     22 of 6222 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 20 pins over; worst
     ro_out_data[109]$_DFF_PN0_/Q 365.6 fF (at most 300)
   fail capacitance/func/fast_1p32V_m40C: 2 pins over; worst
     u_link[7].u_sram.u_macro/B_DOUT[19] 72.44 fF (at most 64)
   fail slew/func/slow_1p08V_125C: 5 pins over; worst
     u_link[4].u_sram.write_address[1]$_DFF_PN0_/D 2.952 ns (at most 2.507)
   fail slew/func/typ_1p20V_25C: 216.38 ps (at most 150),
     trk_valid[4]$_DFF_PN0_/CLK; 2 of 2896 pins over

Passed: placement, grid, macros, antenna, corners, constrained, exceptions,
sdc. Hold slack was +0.027 ns. Not run: function, equivalence, power, drop,
DRC and LVS.
