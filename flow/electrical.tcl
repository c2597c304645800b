source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl

# Post-route electrical stage: the drivers that are still over a capacitance or slew limit on the extracted
# post-route database, or within 3% of a standard cell's capacitance limit, get a buffer at their output pin, or, where the net's only load is a buffer that stands
# far from the driver, that buffer moves beside the driver's pin. In run f13 the post-route stage left two:
# the stage's buffers go to the driver cell's origin, which for an SRAM output is the macro's corner, so a
# buffer of link 6's read word 22 sat 513 um from its pin (99 fF against the pin's 64 fF), and a delay cell
# of the hold repair drove 316 fF (limit 300) to loads 800 um away. Up to three rounds, each routed and
# extracted; the stage fails if a driver is over its limit after the last.

set build $::env(BUILD)
set reports $build/reports
set summary $reports/electrical_summary.txt
file delete $summary
set_thread_count $thread_count
read_corner_views
read_db $build/5_3_eco_timing.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $func_sdc
set_corner_rc {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

proc net_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  return $signatures
}

# extraction in a process of its own (extract_parasitics drops the router's patches from the database that
# it runs on), read back at both corners
proc extract_state {name} {
  set db $::build/5_4_$name.odb
  set spef $::build/5_4_$name.spef
  write_db $db
  exec env DB=$db SPEF=$spef BUILD=$::build openroad -exit -no_init flow/extract.tcl >@ stdout 2>@ stderr
  read_corner_spefs $spef {slow fast}
}

# the capacitance limit of each standard-cell output pin at slow, read from its Liberty text
proc read_cap_limits {file} {
  set limits [dict create]
  set handle [open $file]
  set cell ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^)" ]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^)" ]+)"?\s*\)} $line -> pin]} {
      continue
    } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell/$pin $value
    }
  }
  close $handle
  if {![dict size $limits]} {
    error "no max_capacitance read from $file"
  }
  return $limits
}
set cap_limits [read_cap_limits [lindex $slow_libs 0]]

# drivers of standard cells whose net at slow is above a fraction of their limit: in run f14 the timer in
# this stage took 300.08 fF against a limit of 300 as met, and sign-off's electrical check read 300.1 fF
# as over, so the stage mends every driver within 3% of its limit
set cap_fraction 0.97
proc near_limit_drivers {} {
  set scene [sta::find_scene slow]
  set drivers {}
  foreach net [get_nets *] {
    set cap [expr {1e12 * [sta::Net_capacitance $net $scene max]}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[llength [get_property $pin clocks]]} {
        continue
      }
      set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
      if {[dict exists $::cap_limits $key] && $cap > $::cap_fraction * [dict get $::cap_limits $key]} {
        lappend drivers [get_full_name $pin]
      }
    }
  }
  return $drivers
}

proc electrical_drivers {} {
  set drivers {}
  foreach pin [concat [violator_drivers max_capacitance] [violator_drivers max_slew] [near_limit_drivers]] {
    if {$pin ni $drivers} {
      lappend drivers $pin
    }
  }
  return [lsort $drivers]
}

proc report_state {label} {
  set handle [open $::summary a]
  foreach corner {slow fast} {
    foreach side {max min} {
      set line [format "%s %s %s wns %.3f tns %.2f" $label $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [corner_slack $corner $side] [corner_tns $corner $side]]
      puts $line
      puts $handle $line
    }
  }
  close $handle
}

proc log_summary {line} {
  puts $line
  set handle [open $::summary a]
  puts $handle $line
  close $handle
}

# the signal loads of a net, antenna diodes and scan inputs aside
proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"
        && [[$iterm getMTerm] getName] ni {SCD SCE}} {
      lappend loads $iterm
    }
  }
  return $loads
}

# one driver: move its only load, a buffer far from it, beside its pin; else a buffer at its pin
set moved_count 0
set buffer_count 0
proc mend_driver {pin round} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
  regexp {/([^/]+)$} $pin -> pin_name
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  lassign [iterm_center $iterm] x y
  set loads [signal_loads $net]
  if {[llength $loads] == 1} {
    set load [[lindex $loads 0] getInst]
    lassign [iterm_center [lindex $loads 0]] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {[string match sg13g2_buf_* [[$load getMaster] getName]] && ![$load isDoNotTouch]
        && [$load getPlacementStatus] eq "PLACED" && $distance > 30.0} {
      $load setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
      incr ::moved_count
      log_summary [format "round %d: %s moved %.1f um to its driver %s" $round [$load getName] $distance $pin]
      return $load
    }
  }
  # the buffer takes the data loads; a scan input stays on the driver, so that shift hold does not change
  incr ::buffer_count
  set name electrical_buffer${round}_$::buffer_count
  if {![llength $loads]} {
    error "$pin is over a limit and drives only scan inputs"
  }
  set load_pins {}
  foreach load $loads {
    lappend load_pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
  }
  insert_buffer -load_pins $load_pins -buffer_cell sg13g2_buf_16 -location [list $x $y] \
    -buffer_name $name -net_name electrical_net${round}_$::buffer_count
  log_summary [format "round %d: %s at the pin of %s, %d loads behind it" $round $name $pin [llength $loads]]
  return [$::block findInst $name]
}

proc route_changes {before round} {
  set touched 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [net_signature $net])} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  log_summary "round $round: nets routed again $touched"
  end_incremental_route $::reports/electrical_congestion_$round.rpt
  set route_args [list -output_drc $::reports/electrical_route_drc_$round.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    global_connect
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::reports/electrical_antennas.rpt
}

set repair_dont_use [lsearch -all -inline -not $dont_use_cells sg13g2_dl*]
lappend repair_dont_use sg13g2_dlh* sg13g2_dll*
set_dont_use $repair_dont_use
set setup_margin 0.05
set hold_margin 0.05

# spares held in place: the antenna repair at global route left two of them PLACED in run f17, unmoved
set relocked 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus LOCKED
    incr relocked
  }
}
log_summary "spares locked again: $relocked"

# spare reach: a cell that the tree or a repair put more than 200 um from every spare cluster's centre moves
# toward the nearest one, to 190 um, so that a change in metal finds spares within reach (in run f17 a delay
# buffer of the core_clk root stood 209 um from its nearest cluster)
proc inst_center {inst} {
  lassign [instance_box $inst] x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}
set cluster_points [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} {
    dict lappend cluster_points $cluster [inst_center $inst]
  }
}
set centres {}
dict for {cluster points} $cluster_points {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  lappend centres [list $x $y]
}
set spare_reach 200.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set far_moves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 1e9
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < $best_distance} {
      set best $centre
      set best_distance $distance
    }
  }
  if {$best_distance > $spare_reach - 2.0} {
    set scale [expr {1.0 - 190.0 / $best_distance}]
    set dx [expr {($x - [lindex $best 0]) * $scale}]
    set dy [expr {($y - [lindex $best 1]) * $scale}]
    lassign [$inst getLocation] lx ly
    lappend far_moves [list $inst [expr {round($lx - $dx * $dbu)}] [expr {round($ly - $dy * $dbu)}]]
    log_summary [format "spare reach: %s moved from %.1f to about 190 um of its nearest cluster" [$inst getName] $best_distance]
  }
}

extract_state start
report_state start
set drivers [electrical_drivers]
log_summary "start: drivers over a capacitance or slew limit [llength $drivers] [join $drivers]"
for {set round 1} {$round <= 3 && ([llength $drivers] || [llength $far_moves])} {incr round} {
  set before [net_signatures]
  global_route -start_incremental
  set changed {}
  foreach move $far_moves {
    lassign $move inst x y
    $inst setLocation $x $y
    lappend changed $inst
  }
  set far_moves {}
  foreach pin $drivers {
    lappend changed [mend_driver $pin $round]
  }
  # the changed cells are legalized with every other cell held, then timing is repaired at both corners
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -repair_tns 100
  detailed_placement
  check_placement -verbose -report_file_name $reports/electrical_placement_$round.rpt
  global_connect
  route_changes $before $round
  extract_state round$round
  report_state round$round
  set drivers [electrical_drivers]
  log_summary "round $round: drivers over a capacitance or slew limit [llength $drivers] [join $drivers]"
}
if {[llength $drivers]} {
  error "drivers over a capacitance or slew limit after three rounds: [join $drivers]"
}
log_summary "buffers moved $moved_count, buffers added $buffer_count"

write_db $build/5_4_electrical.odb.tmp
file rename -force $build/5_4_electrical.odb.tmp $build/5_4_electrical.odb
