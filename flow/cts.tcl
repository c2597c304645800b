source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
file delete -force $reports/timing_summary.txt
set_thread_count $thread_count
read_corner_views
read_db $build/3_place.odb
read_constraints $func_sdc
set_corner_rc {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# the srams get their own early branch in the next stage, so the register tree is built without them
foreach iterm [sram_clock_pins $block] {
  $iterm disconnect
}

# leaves of eight sinks at most, since the library's fanout limit of 8 binds the tree too; at a
# cluster diameter of 100 um a south readout register joined a north leaf (0.67 ns late in run f02)
# given only a list, the builder took sg13g2_buf_16 for every level and for its balancing loads,
# 14.6 mW of run f06's 78.8; a leaf of eight flops needs no more than a sg13g2_buf_4, the trunk's
# buffers are 200 um apart, and the loads are left out
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets -dont_use_dummy_load

# a buffer beside each clock pin drives the tree, so that the chip's driver sees one input and a short wire;
# it sits in the row nearest the pin with its input pin toward it, and the legalizer moves others around it
set clock_pin_buffers {core_clk sg13g2_buf_16 ro_clk sg13g2_buf_8}
lassign [core_box] core_left core_bottom core_right core_top
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {port cell} $clock_pin_buffers {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [microns [$box xCenter]]
  set pin_y [microns [$box yCenter]]
  insert_buffer -net [get_nets $port] -buffer_cell $cell -location [list $pin_x $pin_y] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_pin
  set buffer [[lindex [clock_sinks [[$block findBTerm $port] getNet]] 0] getInst]
  set master [$buffer getMaster]
  set input [$master findMTerm A]
  set input_x [microns [expr {([[$input getBBox] xMin] + [[$input getBBox] xMax]) / 2}]]
  set width [microns [$master getWidth]]
  set row_height [microns [$master getHeight]]
  set nearest ""
  set nearest_distance 1e9
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [microns [$row_box yMin]]
    set row_x [expr {min(max($pin_x, [microns [$row_box xMin]]), [microns [$row_box xMax]])}]
    set distance [expr {abs($row_y + $row_height / 2.0 - $pin_y) + abs($row_x - $pin_x)}]
    if {$distance < $nearest_distance} {
      set nearest $row
      set nearest_distance $distance
      set y $row_y
      set row_left [microns [$row_box xMin]]
      set row_right [microns [$row_box xMax]]
    }
  }
  set row_orient [$nearest getOrient]
  set x [expr {$pin_x - $input_x}]
  set orient $row_orient
  if {$pin_x - $row_left < 2 * $width} {
    set x $row_left
    set orient [expr {$row_orient eq "R0" ? "MY" : "R180"}]
  }
  set x [expr {min(max($x, $row_left), $row_right - $width)}]
  set x [expr {$row_left + ceil(($x - $row_left) / $track_pitch_x - 1e-6) * $track_pitch_x}]

  # a locked spare can stand on that spot, and the legalizer moves neither (run f17's first pass), so the
  # buffer takes the nearest free site of the row
  set fixed {}
  foreach inst [$block getInsts] {
    if {$inst eq $buffer || [$inst getPlacementStatus] ni {LOCKED FIRM}} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[microns [$inst_box yMin]] < $y + $row_height - 1e-3 && [microns [$inst_box yMax]] > $y + 1e-3} {
      lappend fixed [list [microns [$inst_box xMin]] [microns [$inst_box xMax]]]
    }
  }
  set start $x
  for {set step 0} {$step < 1000} {incr step} {
    set free ""
    foreach candidate [list [expr {$start + $step * $track_pitch_x}] [expr {$start - $step * $track_pitch_x}]] {
      if {$candidate < $row_left - 1e-3 || $candidate + $width > $row_right + 1e-3} {
        continue
      }
      set overlap 0
      foreach span $fixed {
        if {$candidate < [lindex $span 1] - 1e-3 && $candidate + $width > [lindex $span 0] + 1e-3} {
          set overlap 1
          break
        }
      }
      if {!$overlap} {
        set free $candidate
        break
      }
    }
    if {$free ne ""} {
      set x $free
      break
    }
  }
  if {$step == 1000} {
    error "no free site for [$buffer getName] in the row nearest $port"
  }
  if {$step > 0} {
    puts "[$buffer getName] moved [format %.2f [expr {$x - $start}]] um along its row, clear of a fixed cell"
  }
  $buffer setOrient $orient
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus FIRM
}

# the tree builder hangs a few sinks on branch points a millimetre away; repeaters on every clock
# wire longer than 600 um keep those pins within 150 ps at the typical corner, while shorter
# repeater spacing (150 and 400 um tried on placement parasitics) spreads the register arrivals
set clock_wire_length 600
set before_repeaters {}
foreach inst [$block getInsts] {
  dict set before_repeaters [$inst getName] 1
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_length
set upsized 0
foreach net [clock_nets [port_clock_nets $block]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $before_repeaters [$inst getName]]} {
      continue
    }
    if {[$iterm isOutputSignal] && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_8
      incr upsized
    }
  }
}
puts "clock repeaters upsized to sg13g2_buf_8: $upsized"

# the tree builder can leave a branch point of a gated tree over the limit; its loads are
# split by position into groups of eight, each behind a buffer at the group's centre
set split 0
foreach net [clock_nets [port_clock_nets $block]] {
  set sinks [clock_sinks $net]
  if {[llength $sinks] <= 8} {
    continue
  }
  set placed {}
  foreach iterm $sinks {
    lappend placed [list $iterm {*}[iterm_center $iterm]]
  }
  set placed [lsort -real -index 1 $placed]
  set groups [expr {([llength $placed] + 7) / 8}]
  set net_name [$net getName]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {8 * $group}] [expr {8 * $group + 7}]]
    set pins {}
    set x 0.0
    set y 0.0
    foreach member $members {
      lassign $member iterm px py
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set x [expr {$x + $px / [llength $members]}]
      set y [expr {$y + $py / [llength $members]}]
    }
    incr split
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name clock_split_buffer_$split -net_name clock_split_net_$split
  }
  puts "split clock net $net_name into $groups groups"
}

detailed_placement
check_placement -verbose -report_file_name $reports/cts_placement.rpt

# a free sink near every spare cluster: the nearest ungated core_clk leaf with room, within 300 um of a
# spare flop, else a tap buffer at the cluster fed from the nearest ungated clock net with room. A tap's
# feed toggles in every cycle (some 15 uW), so leaves with room are taken first; spare flops on the tree
# itself cost 1.3 mW in a trial (run f11), and 300 um of clock wire to a new flop adds about 30 ps
set sink_reach 300.0
set ungated {}
set pending [list [clock_root_net $block core_clk]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend ungated $net
  foreach iterm [clock_sinks $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
set room [dict create]
set pins [dict create]
foreach net $ungated {
  set sinks [clock_sinks $net]
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [iterm_center $iterm]
  }
  dict set pins [$net getName] $points
  set registers 0
  foreach iterm $sinks {
    incr registers [is_register [$iterm getInst]]
  }
  if {[llength $sinks] < 8} {
    dict set room [$net getName] [list [expr {8 - [llength $sinks]}] [expr {$registers > 0}] $net]
  }
}
proc nearest_pin {points flops} {
  set best 1e9
  foreach flop $flops {
    lassign $flop x y
    foreach point $points {
      lassign $point px py
      set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
  }
  return $best
}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c\d+)_flop} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster [iterm_center [$inst findITerm CLK]]
  }
}
set candidates {}
dict for {cluster flops} $clusters {
  dict for {name entry} $room {
    lassign $entry free is_leaf net
    if {$is_leaf} {
      lappend candidates [list [nearest_pin [dict get $pins $name] $flops] $cluster $name]
    }
  }
}
set reserved [dict create]
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate distance cluster name
  lassign [dict get $room $name] free is_leaf net
  if {$distance > $sink_reach || [dict exists $reserved $cluster] || $free == 0} {
    continue
  }
  dict set reserved $cluster [list $name leaf $distance]
  dict set room $name [list [expr {$free - 1}] $is_leaf $net]
}
set taps 0
set tap_master [[ord::get_db] findMaster sg13g2_buf_2]
dict for {cluster flops} $clusters {
  if {[dict exists $reserved $cluster]} {
    continue
  }
  set best ""
  set best_distance 1e9
  dict for {name entry} $room {
    lassign $entry free is_leaf net
    set distance [nearest_pin [dict get $pins $name] $flops]
    if {$free > 0 && $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated clock net with room for the tap of $cluster"
  }
  lassign [dict get $room $best] free is_leaf net
  dict set room $best [list [expr {$free - 1}] $is_leaf $net]
  set x 0.0
  set y 0.0
  foreach flop $flops {
    set x [expr {$x + [lindex $flop 0] / [llength $flops]}]
    set y [expr {$y + [lindex $flop 1] / [llength $flops]}]
  }
  set tap_name clock_tap_[string map {spare_ {}} $cluster]
  set tap [odb::dbInst_create $block $tap_master $tap_name]
  $tap setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $net
  set output [odb::dbNet_create $block $tap_name]
  $output setSigType CLOCK
  [$tap findITerm X] connect $output
  dict set reserved $cluster [list [$output getName] tap $best_distance]
  incr taps
}
detailed_placement
global_connect
set handle [open $reports/spare_sinks.tsv w]
puts $handle "cluster\tclock_net\tkind\tfree_sinks\tdistance_um"
dict for {cluster entry} $reserved {
  lassign $entry name kind distance
  if {$kind eq "tap"} {
    set tap [$block findInst $name]
    $tap setDoNotTouch 1
    puts $handle [format "%s\t%s\ttap\t8\t%.1f" $cluster $name [nearest_pin [list [iterm_center [$tap findITerm X]]] \
      [dict get $clusters $cluster]]]
  } else {
    puts $handle [format "%s\t%s\tleaf\t%d\t%.1f" $cluster $name [lindex [dict get $room $name] 0] $distance]
  }
}
close $handle
puts "spare clusters with a free sink on a leaf within $sink_reach um: [expr {[dict size $clusters] - $taps}], with a tap: $taps"

# every clock net within the fanout limit, and the control word's leaf with room for one more flop
set control_gate ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [string match {*u_config*u_control_gate*} [$inst getName]]} {
    set control_gate $inst
  }
}
if {$control_gate eq ""} {
  error "no clock gate of the configuration control word"
}
set control_root [[$control_gate findITerm GCLK] getNet]
set overloaded {}
set largest 0
set handle [open $reports/clock_leaves.txt w]
foreach net [clock_nets [port_clock_nets $block]] {
  set fanout [llength [clock_sinks $net]]
  set largest [expr {max($largest, $fanout)}]
  if {$fanout > 8} {
    lappend overloaded "[$net getName] $fanout"
  }
}
puts $handle "control_gate [$control_gate getName]"
foreach net [clock_nets [list $control_root]] {
  set flops 0
  foreach iterm [clock_sinks $net] {
    incr flops [is_register [$iterm getInst]]
  }
  if {$flops} {
    puts $handle "control_leaf [$net getName] sinks $flops"
  }
  if {$flops > 7} {
    lappend overloaded "[$net getName] $flops on the control word leaf"
  }
}
puts $handle "largest_clock_fanout $largest"
puts $handle "clock_nets_over_limit [llength $overloaded]"
close $handle
if {[llength $overloaded]} {
  error "clock nets over the fanout limit: $overloaded"
}

# tree figures before the srams join
estimate_parasitics -placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
report_clock_latency > $reports/cts_latency.rpt
report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_pin_slew cts $reports/clock_slew.txt

write_db $build/4_1_cts.odb.tmp
file rename -force $build/4_1_cts.odb.tmp $build/4_1_cts.odb
