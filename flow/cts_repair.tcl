source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl

set build $::env(BUILD)
set reports $build/reports
set summary $reports/timing_summary.txt
set_thread_count $thread_count
read_corner_views
read_db $build/4_2_sram_clock.odb
set block [ord::get_db_block]

# port budgets follow the tree once it is built
set ::clock_tree_built 1
read_constraints $func_sdc
set_corner_rc {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_corner_slack cts $summary

# delay cells may serve hold here, latches still may not
set repair_dont_use [lsearch -all -inline -not $dont_use_cells sg13g2_dl*]
lappend repair_dont_use sg13g2_dlh* sg13g2_dll*
set_dont_use $repair_dont_use

# one delay cell at every data and address input of the srams, whose input hold reaches 1.2 ns at slow
set hold_cell sg13g2_dlygate4sd3_1
set hold_cells 0
foreach inst [sram_instances $block] {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(A_DIN|A_ADDR|B_ADDR)\[} $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [iterm_center $iterm] x y
    if {abs($y - [microns [$box yMin]]) < abs($y - [microns [$box yMax]])} {
      set y [expr {[microns [$box yMin]] - $sram_halo - 2.0}]
    } else {
      set y [expr {[microns [$box yMax]] + $sram_halo + 2.0}]
    }
    incr hold_cells
    insert_buffer -load_pins [get_pins [$inst getName]/$pin] -buffer_cell $hold_cell -location [list $x $y] \
      -buffer_name sram_hold$hold_cells -net_name sram_hold$hold_cells
  }
}
puts "hold cells at sram inputs: $hold_cells"
global_connect
detailed_placement
estimate_parasitics -placement
report_corner_slack sram_hold_cells $summary

# repair_design passes by nets under case analysis, so the test controls get their fanout repaired with it lifted
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls

# setup first, then hold with margin at both corners; the setup margin leaves room for what routing
# takes, about 0.24 ns from global to detailed route in run f01
set setup_margin 0.2
set hold_margin 0.08
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
report_corner_slack cts_setup_repair $summary

# chains of rebuffer cells cost more than they save, so each is cut to one cell and setup is repaired
# again without buffering
if {[shorten_rebuffer_chains $block 4]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
  report_corner_slack cts_setup_rebuffer $summary
}

# cells that setup repair left with slack are sized down, and setup is then repaired back to the
# margin; at this stage that took 0.8 mW off the placed estimate for no setup slack
repair_timing -recover_power 100
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
report_corner_slack cts_power_recovery $summary

repair_timing -hold -hold_margin $hold_margin -repair_tns 100
global_connect
detailed_placement
check_placement -verbose -report_file_name $reports/cts_repair_placement.rpt
estimate_parasitics -placement
report_corner_slack cts_repair $summary
report_corner_paths $reports/cts_repair_paths.rpt
file delete -force $reports/clock_tree_cts.txt $reports/clock_tree_cts_skew.rpt
report_clock_tree_figures cts_repair $reports/clock_tree_cts.txt
report_port_skew cts_repair $reports/port_skew.txt 0.45

write_db $build/4_3_cts_repair.odb.tmp
file rename -force $build/4_3_cts_repair.odb.tmp $build/4_3_cts_repair.odb
