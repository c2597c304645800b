proc read_views {} {
  foreach lef [list $::tech_lef $::cell_lef $::sram_lef] {
    read_lef $lef
  }
  read_libraries
}

# a database carries its own lef views, so later stages read only the timing views
proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc count_instances {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc on_grid {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc instance_box {inst {margin 0.0}} {
  set box [$inst getBBox]
  return [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
    [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
}

proc sram_instances {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend found $inst
    }
  }
  return $found
}

# {link instance ...}; the link index comes from the generate scope u_link[i] around each wrapper
proc find_srams {block} {
  set found {}
  foreach inst [sram_instances $block] {
    if {![regexp {u_link\\?\[(\d+)\\?\]} [$inst getName] -> link]} {
      error "no link index in SRAM instance [$inst getName]"
    }
    if {[dict exists $found $link]} {
      error "two SRAMs for link $link"
    }
    dict set found $link $inst
  }
  if {[lsort -integer [dict keys $found]] ne {0 1 2 3 4 5 6 7}} {
    error "SRAMs found for links [lsort -integer [dict keys $found]], expected 0 to 7"
  }
  return $found
}

proc sram_size {} {
  set master [[ord::get_db] findMaster $::sram_master]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# rows from south: 0 lower sram of channel B, 1 upper of B, 2 lower of A, 3 upper of A
proc sram_row_bottoms {} {
  lassign [core_box] x1 y1 x2 y2
  lassign [sram_size] width height
  set channel [on_grid [expr {($y2 - $y1 - 4 * $height - $::mid_band) / 2.0}] $::manufacturing_grid]
  set middle [expr {$y2 - $y1 - 4 * $height - 2 * $channel}]
  return [list $y1 [expr {$y1 + $height + $channel}] [expr {$y1 + 2 * $height + $channel + $middle}] \
    [expr {$y2 - $height}]]
}

proc sram_column_lefts {} {
  lassign [core_box] x1 y1 x2 y2
  lassign [sram_size] width height
  return [list $x1 [on_grid [expr {$x1 + $width + $::spine_width}] $::manufacturing_grid]]
}

# channel A carries stations 0 and 1, channel B stations 2 and 3; the home sector's link is the upper sram
proc sram_slot {link} {
  set slots {0 {0 3} 4 {0 2} 1 {1 3} 5 {1 2} 2 {0 1} 6 {0 0} 3 {1 1} 7 {1 0}}
  lassign [dict get $slots $link] column row
  set orientation [expr {$row % 2 ? "R0" : "MX"}]
  return [list [lindex [sram_column_lefts] $column] [lindex [sram_row_bottoms] $row] $orientation]
}

# {bottom top} of channel A, channel B, mid band and spine {left right}
proc floorplan_bands {} {
  lassign [sram_size] width height
  lassign [sram_row_bottoms] row0 row1 row2 row3
  lassign [sram_column_lefts] west east
  return [dict create \
    channel_a [list [expr {$row2 + $height}] $row3] \
    channel_b [list [expr {$row0 + $height}] $row1] \
    mid_band [list [expr {$row1 + $height}] $row2] \
    spine [list [expr {$west + $width}] $east]]
}

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# spreads pins evenly along one die edge between two coordinates, on the routing grid, alternating layers
proc place_pin_row {names side layers from to} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  if {$side in {west east}} {
    set grid $::track_pitch_y
    set size {0.8 0.2}
    set x [expr {$side eq "west" ? [microns [$die xMin]] : [microns [$die xMax]]}]
  } else {
    set grid $::track_pitch_x
    set size {0.2 0.8}
    set y [expr {$side eq "south" ? [microns [$die yMin]] : [microns [$die yMax]]}]
  }
  set i 0
  foreach name $names {
    set along [on_grid [expr {$from + ($i + 0.5) * $step}] $grid]
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    if {$side in {west east}} {
      set location [list $x $along]
    } else {
      set location [list $along $y]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

# a constraint that matches nothing only warns in the timer, so any warning stops the flow here
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$failed} {
    error "$sdc: $message"
  }
  if {[regexp -nocase -line {^.*warning.*$} $output line]} {
    error "$sdc: $line"
  }
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {[string trim $output] ne ""} {
    error "check_setup is not clean"
  }
}

# repair_design leaves slew misses at some sram inputs, and after routing it would buffer nets whose
# antenna diodes it counts as loads; a stronger driver of the same function mends these misses
# driver pins of the nets that miss a slew or capacitance limit
proc violator_drivers {check} {
  utl::redirectStringBegin
  report_check_types -$check -violators
  set report [utl::redirectStringEnd]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      error "unread $check report line: $line"
    }
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] 1
    }
  }
  return [dict keys $drivers]
}

proc upsize_violators {check} {
  set drivers {}
  foreach pin [violator_drivers $check] {
    dict set drivers [get_full_name [get_cells -of_objects [get_pins $pin]]] 1
  }
  set resized 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_(\d+)$} $master -> base strength]} {
      continue
    }
    foreach stronger {2 4 8 16} {
      if {$stronger > $strength && [llength [get_lib_cells -quiet */${base}_$stronger]]} {
        replace_cell $cell ${base}_$stronger
        incr resized
        break
      }
    }
  }
  puts "upsized $resized drivers of $check violations"
}

# drivers whose output slew passes a bound, for paths that only another mode times: the readout reset
# reaches every readout register straight from its pin in scan mode, through a tree that repair_design
# sized for the slew limit alone (1.7 ns of slew, 0.08 ns late against its bound in run f03)
proc upsize_slow_drivers {bound} {
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(sg13g2_(?:buf|inv|mux2))_(\d+)$} [$master getName] -> base strength]} {
      continue
    }
    set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
    if {[get_property $output slew_max_rise] < $bound && [get_property $output slew_max_fall] < $bound} {
      continue
    }
    foreach stronger {2 4 8 16} {
      if {$stronger > $strength * 2 && [llength [get_lib_cells -quiet */${base}_$stronger]]} {
        replace_cell [get_cells [$inst getName]] ${base}_$stronger
        incr resized
        break
      }
    }
  }
  puts "upsized $resized drivers with output slew over $bound ns"
}

# a strong buffer right after the driver of each net that still misses, for the few long routed nets
# that upsizing leaves
proc buffer_violators {check} {
  set inserted 0
  foreach pin [violator_drivers $check] {
    set net [get_nets -of_objects [get_pins $pin]]
    # the database's own instance: its name escapes the brackets that the timer's name leaves bare
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    lassign [$inst getLocation] x y
    incr inserted
    insert_buffer -net $net -buffer_cell sg13g2_buf_16 -location [list [microns $x] [microns $y]] \
      -buffer_name ${check}_buffer$inserted -net_name ${check}_net$inserted
  }
  puts "buffered $inserted nets of $check violations"
}

# the platform's wire and layer rc, with sign-off's cut resistances and each corner's capacitance scale;
# a session with one corner gets the slow figures
proc set_corner_rc {corners} {
  set handle [open $::rc_script]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach corner $corners {
    set scale [dict get $::corner_cap_scale $corner]
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach line $lines {
      set line [string trim $line]
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer ohms farads]} {
        set_layer_rc {*}$corner_args -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
      } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind ohms farads]} {
        set_wire_rc {*}$corner_args -$kind -resistance $ohms -capacitance [expr {$farads * $scale}]
      } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> via ohms]} {
        continue
      } elseif {$line ne "" && ![string match "#*" $line]} {
        error "unread line in $::rc_script: $line"
      }
    }
    dict for {layer ohms} $::cut_resistances {
      if {$layer ne "Cont"} {
        set_layer_rc {*}$corner_args -via $layer -resistance [expr {$ohms / 1000.0}]
      }
    }
  }
}

# spef of each corner from one extraction, with the capacitance unit scaled as sign-off scales it
proc corner_spef {spef corner} {
  return "[file rootname $spef]_$corner.spef"
}

proc write_corner_spefs {spef} {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  foreach corner [dict keys $::corner_cap_scale] {
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $::corner_cap_scale $corner] PF"]
    if {$scaled eq $text && [dict get $::corner_cap_scale $corner] != 1.0} {
      error "no *C_UNIT 1 PF line in $spef"
    }
    set handle [open [corner_spef $spef $corner].tmp w]
    puts -nonewline $handle $scaled
    close $handle
    file rename -force [corner_spef $spef $corner].tmp [corner_spef $spef $corner]
  }
}

proc read_corner_spefs {spef corners} {
  foreach corner $corners {
    set file [corner_spef $spef $corner]
    if {![file exists $file]} {
      error "missing $file"
    }
    read_spef -corner $corner $file
  }
}
