source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl

set build $::env(BUILD)
set reports $build/reports
set_thread_count $thread_count
read_corner_views
read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_corner_rc {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc add_clock_buffer {name cell x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# branch: trunk in the mid band at the spine, one buffer per channel at its mouth, one per facing pair
# between the pair's clock pins
set bands [floorplan_bands]
set spine_x [expr {([lindex [dict get $bands spine] 0] + [lindex [dict get $bands spine] 1]) / 2.0}]
set band_y [expr {([lindex [dict get $bands mid_band] 0] + [lindex [dict get $bands mid_band] 1]) / 2.0}]
set srams [find_srams $block]
set root_net [clock_root_net $block core_clk]
set sram_clock_cell sg13g2_buf_8
set trunk [add_clock_buffer sram_clock_trunk $sram_clock_cell $spine_x $band_y $root_net]
foreach {channel pairs} {channel_a {{0 4} {1 5}} channel_b {{2 6} {3 7}}} {
  set channel_y [expr {([lindex [dict get $bands $channel] 0] + [lindex [dict get $bands $channel] 1]) / 2.0}]
  set mouth [add_clock_buffer sram_clock_$channel $sram_clock_cell $spine_x $channel_y $trunk]
  foreach pair $pairs {
    set pins {}
    foreach link $pair {
      foreach name {A_CLK B_CLK} {
        lappend pins [[dict get $srams $link] findITerm $name]
      }
    }
    set xs {}
    foreach iterm $pins {
      lappend xs [lindex [iterm_center $iterm] 0]
    }
    set pair_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set leaf [add_clock_buffer sram_clock_pair[join $pair _] $sram_clock_cell $pair_x $channel_y $mouth]
    foreach iterm $pins {
      $iterm connect $leaf
    }
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# delay ahead of the trunk until the srams lead the registers by 0.5 to 0.7 ns at the slow corner
set offset_low 0.5
set offset_high 0.7
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set step 0
while {[set offset [sram_offset slow]] > $offset_high} {
  if {[incr step] > 8} {
    error "sram clock offset [format %.3f $offset] ns still above $offset_high ns after 8 delay stages"
  }
  set cell [expr {$offset - $offset_high > 0.25 ? [lindex $delay_cells 0] : [lindex $delay_cells 1]}]
  insert_buffer -load_pins [get_pins sram_clock_trunk/A] -buffer_cell $cell \
    -location [list $spine_x $band_y] -buffer_name sram_clock_delay$step -net_name sram_clock_delay_net$step
  detailed_placement
  estimate_parasitics -placement
}
if {$offset < $offset_low} {
  error "sram clock offset [format %.3f $offset] ns below $offset_low ns: the branch is too slow"
}

# registers on port paths against the mean, with margin on the 0.5 ns that sign-off allows, since
# routing moves the arrivals again
file delete -force $reports/port_skew.txt
report_port_skew sram_clock $reports/port_skew.txt 0.45

set handle [open $reports/sram_clock.txt w]
foreach corner {slow fast} {
  puts $handle [format "%s register_mean_ns %.3f sram_mean_ns %.3f offset_ns %.3f" $corner \
    [mean_clock_arrival core_clk $corner] [sram_arrival $corner] [sram_offset $corner]]
}
puts $handle "delay_stages $step"
close $handle
exec cat $reports/port_skew.txt >> $reports/sram_clock.txt

write_db $build/4_2_sram_clock.odb.tmp
file rename -force $build/4_2_sram_clock.odb.tmp $build/4_2_sram_clock.odb
