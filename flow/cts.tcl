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

# each spare flop gives up its place on the leaf that the tree built around it, which leaves a free
# sink near every cluster, and its clock pin is tied low
set handle [open $reports/spare_sinks.tsv w]
puts $handle "flop\tcluster\tleaf_net\tleaf_driver\tsinks_left\tdistance_um"
set released {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d+)_flop} [$inst getName] -> cluster]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} {
    error "spare flop [$inst getName] is not on the clock tree"
  }
  lassign [iterm_center $clock_pin] x y
  set driver ""
  set distance 1e9
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
    if {[$iterm getInst] ne $inst} {
      lassign [iterm_center $iterm] pin_x pin_y
      set distance [expr {min($distance, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
  }
  $clock_pin disconnect
  set tie ""
  foreach net [$block getNets] {
    if {[string match ${cluster}_tie* [$net getName]]
        && ($tie eq "" || [llength [$net getITerms]] < [llength [$tie getITerms]])} {
      set tie $net
    }
  }
  if {$tie eq "" || [llength [$tie getITerms]] > 8} {
    error "no tie of $cluster with room for the clock pin of [$inst getName]"
  }
  $clock_pin connect $tie
  $inst setDoNotTouch 1
  lappend released [list [$inst getName] $cluster $leaf $driver $distance]
}
set empty_leaves 0
foreach item $released {
  lassign $item name cluster leaf driver distance
  set left [llength [clock_sinks $leaf]]
  if {$left == 0} {
    incr empty_leaves
  }
  puts $handle [format "%s\t%s\t%s\t%s\t%d\t%.1f" $name $cluster [$leaf getName] $driver $left $distance]
}
close $handle
puts "spare flops released from the tree: [llength $released], leaves left empty: $empty_leaves"

# a leaf that held spare flops alone stays as the cluster's reserved tap, and nothing may remove it;
# supplies first, since global_connect passes by dont_touch instances
global_connect
foreach item $released {
  set leaf [lindex $item 2]
  if {[llength [clock_sinks $leaf]] == 0} {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}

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
