source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl

set build $::env(BUILD)
set reports $build/reports
set summary $reports/timing_summary.txt
set_thread_count $thread_count
read_corner_views
read_db $build/5_2_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $func_sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_2_route.spef
}
report_corner_slack route $summary

# each net's pins and their places, to find the nets that the repair touched
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}

# the branch stage judged the srams' lead on placement parasitics, which overstate its long
# wires, so the lead is trimmed here on routed parasitics with delay ahead of the trunk
global_route -start_incremental
set offset_low 0.5
set offset_high 0.7
set trunk [$block findInst sram_clock_trunk]
set trunk_x [microns [lindex [$trunk getLocation] 0]]
set trunk_y [microns [lindex [$trunk getLocation] 1]]
set trim 0
while {[set offset [sram_offset slow]] > $offset_high} {
  if {[incr trim] > 8} {
    error "sram clock offset [format %.3f $offset] ns still above $offset_high ns after 8 trim stages"
  }
  set cell [expr {$offset - $offset_high > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
  insert_buffer -load_pins [get_pins sram_clock_trunk/A] -buffer_cell $cell -location [list $trunk_x $trunk_y] \
    -buffer_name sram_clock_trim$trim -net_name sram_clock_trim_net$trim
}
if {$offset < $offset_low} {
  error "sram clock offset [format %.3f $offset] ns below $offset_low ns after trimming"
}
puts [format "sram clock trim stages %d, offset %.3f ns at the slow corner" $trim $offset]

set violated [expr {$trim > 0}]
foreach corner {slow fast} {
  foreach side {max min} {
    if {[corner_slack $corner $side] < 0} {
      set violated 1
    }
  }
}

if {$violated} {
  set repair_dont_use [lsearch -all -inline -not $dont_use_cells sg13g2_dl*]
  lappend repair_dont_use sg13g2_dlh* sg13g2_dll*
  set_dont_use $repair_dont_use

  set eco_hold_margin 0.03
  repair_timing -setup -repair_tns 100 -skip_buffering
  repair_timing -hold -hold_margin $eco_hold_margin
  global_connect
  detailed_placement
  check_placement -verbose -report_file_name $reports/eco_timing_placement.rpt

  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ![dict exists $before $name] || [dict get $before $name] eq [net_signature $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "nets rerouted by the timing change: $touched"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  set route_args [list -output_drc $reports/eco_route_drc.rpt \
    -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  set diode_cell sg13g2_antennanp
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $diode_cell -iterations 5 -ratio_margin 20
    global_connect
    detailed_route {*}$route_args
  }
  check_antennas -report_file $reports/eco_antennas.rpt
} else {
  global_route -end_incremental
}

write_db $build/5_3_eco_timing.odb.tmp
file rename -force $build/5_3_eco_timing.odb.tmp $build/5_3_eco_timing.odb
