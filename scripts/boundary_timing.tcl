source flow/config.tcl
source flow/port_timing.tcl

set side $::env(SIDE)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc constraints/tsm_$mode.sdc

set typ_libs [list $stdcell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
set fast_libs [list $stdcell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}

# worst slack of each port by check and data edge, in ns
proc report_ports {ports} {
  set named {}
  foreach port $ports {
    lappend named [list [get_full_name $port] $port]
  }
  foreach pair [lsort -dictionary -index 0 $named] {
    lassign $pair name port
    set direction [get_property $port direction]
    set slacks {}
    foreach side {max min} {
      foreach edge {rise fall} {
        lappend slacks [port_slack $port $side $edge]
      }
    }
    puts [format "port %s %s setup %s %s hold %s %s" $name $direction {*}$slacks]
  }
}

# earliest and latest arrival of a clock's rising edge at a register clock pin, in ns
proc pin_arrivals {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $side] || ($side eq "min" && $time < [dict get $found $side]) \
          || ($side eq "max" && $time > [dict get $found $side])} {
          dict set found $side $time
        }
      }
    }
    $paths finish
  }
  if {[dict size $found] != 2} {
    error "no propagated arrival of $clock at [get_full_name $pin]"
  }
  return $found
}

# the chip drives each clock pin with the slew that the constraints' driving cell gives it and no delay
proc ideal_clock_pins {pin_slews} {
  rename set_driving_cell boundary_set_driving_cell
  proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
      if {![dict exists $::pin_slews [get_full_name $port]]} {
        lappend ports $port
      }
    }
    set call [concat [list boundary_set_driving_cell] [lrange $args 0 end-1] [list $ports]]
    eval $call
  }
}

proc read_pin_slews {text} {
  set pin_slews {}
  foreach line [split [string trim $text] ";"] {
    lassign $line port max_rise max_fall min_rise min_fall
    dict set pin_slews $port [list $max_rise $max_fall $min_rise $min_fall]
  }
  return $pin_slews
}

if {$side eq "flat"} {
  # the signed-off layout, with the corner's parasitics and the mode's own constraints
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_db $::env(DB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc

  # the register that each clock's port budgets count from, and the slew at each clock pin
  foreach clock {core_clk ro_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    set arrivals [pin_arrivals $reference $clock]
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set slews {}
    foreach side {max min} {
      foreach edge {rise fall} {
        lappend slews [format %.5f [get_property $port slew_${side}_$edge]]
      }
    }
    puts [format "frame %s reference %s max %.5f min %.5f pin %s slew %s" $clock [get_full_name $reference] \
      [dict get $arrivals max] [dict get $arrivals min] [get_full_name $port] [join $slews " "]]
  }
  report_ports [get_ports *]
} elseif {$side eq "pin"} {
  # the same layout with an ideal edge at each clock pin: the arrival of each reference register then
  # counts from the pin, which is the chip's frame
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_db $::env(DB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  set pin_slews [read_pin_slews $::env(PIN_SLEWS)]
  ideal_clock_pins $pin_slews
  read_sdc $sdc
  set_pin_slews $pin_slews
  foreach line [split [string trim $::env(REFERENCES)] ";"] {
    lassign $line clock reference
    set arrivals [pin_arrivals [get_pins $reference] $clock]
    puts [format "pin_frame %s reference %s max %.5f min %.5f" $clock $reference \
      [dict get $arrivals max] [dict get $arrivals min]]
  }
} elseif {$side eq "model"} {
  # the block as one cell of its committed timing view, inside a wrapper with the same ports
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_liberty $::env(LIB)
  read_verilog $::env(WRAPPER)
  link_design tsm_boundary

  # the chip's frame: an ideal edge at the block's clock pin, so every budget of the block's own
  # constraints is moved by the arrival of its reference register from that pin, late for setup and early
  # for hold. The block's constraints derate the driving cell at the clock pin too, late where an input
  # is launched and early where it is captured; in the chip that cell is the chip's, so the spread that
  # its derate gives is kept on the inputs here. A bound that ignores clock latency keeps the launch of
  # the block's own frame, behind the driving cell, since no clock pin takes part in it.
  set frame {}
  set input_frame {}
  set block_frame {}
  foreach line [split [string trim $::env(FRAME)] ";"] {
    lassign $line clock late early block_late block_early
    set spread [expr {($block_late - $late) - ($block_early - $early)}]
    dict set frame $clock max $late
    dict set frame $clock min $early
    dict set input_frame $clock max [expr {$late + $spread}]
    dict set input_frame $clock min [expr {$early - $spread}]
    dict set block_frame $clock max $block_late
    dict set block_frame $clock min $block_early
  }
  set input_delays {}
  set pin_slews [read_pin_slews $::env(PIN_SLEWS)]
  ideal_clock_pins $pin_slews
  rename set_input_delay boundary_set_input_delay
  rename set_output_delay boundary_set_output_delay
  proc framed_delay {command sign arguments} {
    set ports [lindex $arguments end]
    set delay [lindex $arguments end-1]
    set flags {}
    set clock ""
    set sides {max min}
    for {set index 0} {$index < [llength $arguments] - 2} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -clock {
          incr index
          set clock [lindex $arguments $index]
          lappend flags -clock $clock
        }
        -max - -min {
          set sides [list [string range $word 1 end]]
        }
        -reference_pin {
          error "the wrapper's clocks are ideal, so no delay can have a reference pin"
        }
        default {
          lappend flags $word
        }
      }
    }
    if {![string is double -strict $delay] || ![dict exists $::frame $clock]} {
      error "unread delay: $arguments"
    }
    set moves [expr {$sign > 0 ? $::input_frame : $::frame}]
    foreach side $sides {
      set call [concat [list $command] $flags [list -$side [expr {$delay + $sign * [dict get $moves $clock $side]}] $ports]]
      eval $call
      if {$sign > 0} {
        foreach port $ports {
          dict set ::input_delays [get_full_name $port] $side [list $clock $delay]
        }
      }
    }
  }
  rename set_max_delay boundary_set_max_delay
  proc set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {$from >= 0 && [lsearch -exact $args -ignore_clock_latency] >= 0} {
      foreach port [lindex $args [expr {$from + 1}]] {
        set name [get_full_name $port]
        dict for {side delay} [dict get $::input_delays $name] {
          lassign $delay clock value
          boundary_set_input_delay -clock $clock -$side [expr {$value + [dict get $::block_frame $clock $side]}] $port
        }
      }
    }
    set call [linsert $args 0 boundary_set_max_delay]
    eval $call
  }
  proc set_input_delay {args} {
    framed_delay boundary_set_input_delay 1 $args
  }
  proc set_output_delay {args} {
    framed_delay boundary_set_output_delay -1 $args
  }
  read_sdc $sdc

  # the constraints' derates stay, as the chip's apply to the view's delay arcs like any cell's
  set_pin_slews $pin_slews
  # a propagated clock reaches the block's pin with no tree outside it; an ideal one would be taken to
  # reach the registers inside, and the timer would take the view's clock tree delay off every arc
  set_propagated_clock [all_clocks]
  report_ports [get_ports *]
} else {
  error "SIDE is flat or model, not $side"
}
puts "boundary timing done"
