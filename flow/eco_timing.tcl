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
set_corner_rc {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
read_corner_spefs $build/5_2_route.spef {slow fast}
report_corner_slack route $summary

# each net's pins and their places, to find the nets that a change touched
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  return $signatures
}

# the sram lead moves by delay ahead of the branch trunk: a buffer is added while the lead is long,
# and a delay stage of the branch stage is taken out while it is short
set offset_low 0.5
set offset_high 0.7
set trunk [$block findInst sram_clock_trunk]
set trunk_x [microns [lindex [$trunk getLocation] 0]]
set trunk_y [microns [lindex [$trunk getLocation] 1]]
proc trim_sram_lead {round} {
  set changes 0
  while {[set offset [sram_offset slow]] > $::offset_high || $offset < $::offset_low} {
    if {[incr changes] > 8} {
      error "sram clock offset [format %.3f $offset] ns outside $::offset_low to $::offset_high ns after 8 changes"
    }
    if {$offset > $::offset_high} {
      set cell [expr {$offset - $::offset_high > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
      insert_buffer -load_pins [get_pins sram_clock_trunk/A] -buffer_cell $cell -location [list $::trunk_x $::trunk_y] \
        -buffer_name sram_clock_trim${round}_$changes -net_name sram_clock_trim_net${round}_$changes
    } else {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins sram_clock_trunk/A]] -filter "direction == output"]]
      set name [get_full_name $driver]
      if {![string match sram_clock_delay* $name] && ![string match sram_clock_trim* $name]} {
        error "sram clock offset [format %.3f $offset] ns below $::offset_low ns and no delay stage is left"
      }
      remove_buffers $name
    }
    puts [format "sram lead round %d change %d: %.3f ns" $round $changes [sram_offset slow]]
  }
  return $changes
}

proc route_changes {block before reports round} {
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [net_signature $net])} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "round $round: nets routed again $touched"
  end_incremental_route $reports/eco_congestion_$round.rpt
  set route_args [list -output_drc $reports/eco_route_drc_$round.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    global_connect
    detailed_route {*}$route_args
  }
  check_antennas -report_file $reports/eco_antennas.rpt
}

# extraction of the state so far in a process of its own, since extract_parasitics drops the router's
# patches from the database that it runs on; the corner files are read back here
proc extract_round {build round} {
  set db $build/5_3_eco_round$round.odb
  set spef $build/5_3_eco_round$round.spef
  write_db $db
  exec env DB=$db SPEF=$spef BUILD=$build openroad -exit -no_init flow/extract.tcl >@ stdout 2>@ stderr
  read_corner_spefs $spef {slow fast}
}

# round 1: the lead, then electrical and timing repair on routed parasitics at both corners
set before [net_signatures $block]
global_route -start_incremental
trim_sram_lead 1
set repair_dont_use [lsearch -all -inline -not $dont_use_cells sg13g2_dl*]
lappend repair_dont_use sg13g2_dlh* sg13g2_dll*
set_dont_use $repair_dont_use
set eco_setup_margin 0.05
set eco_hold_margin 0.05
upsize_violators max_slew
upsize_violators max_capacitance
buffer_violators max_slew
buffer_violators max_capacitance
upsize_slow_drivers 1.0
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -repair_tns 100
global_connect
detailed_placement
check_placement -verbose -report_file_name $reports/eco_timing_placement.rpt
route_changes $block $before $reports 1
extract_round $build 1
report_corner_slack eco_round1 $summary

# round 2 only where the extraction shows the lead out of its window, or a timing or electrical miss
# that the new nets, timed unrouted in round 1, brought
set before [net_signatures $block]
global_route -start_incremental
set changes [trim_sram_lead 2]
set missed 0
foreach corner {slow fast} {
  foreach side {max min} {
    if {[corner_slack $corner $side] < 0} {
      set missed 1
    }
  }
}
set electrical [llength [concat [violator_drivers max_slew] [violator_drivers max_capacitance]]]
if {$changes || $missed || $electrical} {
  upsize_violators max_slew
  upsize_violators max_capacitance
  buffer_violators max_slew
  buffer_violators max_capacitance
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $eco_hold_margin -repair_tns 100
  detailed_placement
  route_changes $block $before $reports 2
  extract_round $build 2
  report_corner_slack eco_round2 $summary
} else {
  end_incremental_route $reports/eco_congestion_2.rpt
}

set handle [open $reports/sram_lead.txt w]
foreach corner {slow fast} {
  puts $handle [format "%s register_mean_ns %.3f sram_mean_ns %.3f offset_ns %.3f" $corner \
    [mean_clock_arrival core_clk $corner] [sram_arrival $corner] [sram_offset $corner]]
}
puts $handle "second_round_lead_changes $changes timing_misses_after_round1 $missed electrical_misses_after_round1 $electrical"
close $handle

write_db $build/5_3_eco_timing.odb.tmp
file rename -force $build/5_3_eco_timing.odb.tmp $build/5_3_eco_timing.odb
