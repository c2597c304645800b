set fast_libs [list $stdcell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
# topmetal1 is the only vertical layer over the srams; a clock wire held below it detoured around a
# sram row and reached 276 ps of slew at typical in run f02
set signal_layers $min_routing_layer-$max_routing_layer
set clock_layers Metal2-TopMetal1

proc read_corner_views {} {
  foreach lef [list $::tech_lef $::cell_lef $::sram_lef] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# the router keeps only a pointer to the name of its congestion report and takes no new name with
# -end_incremental, so a name from an earlier call that has since been freed gave a report under a
# garbled name in the checkout; the name is set here from a global that outlives the call
proc end_incremental_route {report} {
  set ::congestion_reports($report) [file normalize $report]
  grt::set_congestion_report_file $::congestion_reports($report)
  global_route -end_incremental
}

proc corner_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc corner_tns {corner side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

# one line per corner and check, also appended to the stage's summary file
proc report_corner_slack {stage file} {
  set handle [open $file a]
  foreach corner {slow fast} {
    foreach side {max min} {
      set line [format "%s %s %s wns %.3f tns %.2f" $stage $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [corner_slack $corner $side] [corner_tns $corner $side]]
      puts $line
      puts $handle $line
    }
  }
  close $handle
}

proc report_corner_paths {file} {
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $file
  }
}

# clock pins of the srams by query, as {instance pin} pairs
proc sram_clock_pins {block} {
  set found {}
  foreach inst [sram_instances $block] {
    foreach name {A_CLK B_CLK} {
      lappend found [$inst findITerm $name]
    }
  }
  return $found
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc is_register {inst} {
  return [expr {[$inst findITerm Q] ne "NULL"}]
}
# nets from the clock ports through buffers, inverters and clock gates
proc clock_nets {roots} {
  set found {}
  set pending $roots
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend found $net
    foreach iterm [clock_sinks $net] {
      set inst [$iterm getInst]
      if {[is_register $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}
proc port_clock_nets {block} {
  set nets {}
  foreach port {core_clk ro_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  return $nets
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# rise arrival of a clock's rising edge at a pin, midway between the early and the late path
proc pin_arrival {pin clock corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> path_corner path_clock]
          && $path_corner eq $corner && $path_clock eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no arrival of $clock at $pin in corner $corner"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]]
}

proc sram_arrival {corner} {
  set sum 0.0
  set count 0
  foreach inst [sram_instances [ord::get_db_block]] {
    foreach name {A_CLK B_CLK} {
      set sum [expr {$sum + [pin_arrival [$inst getName]/$name core_clk $corner]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc sram_offset {corner} {
  return [expr {[mean_clock_arrival core_clk $corner] - [sram_arrival $corner]}]
}

# mean, earliest and latest register arrival of a clock
proc register_arrival_figures {clock corner} {
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq $::sram_master} {
      continue
    }
    if {[catch {pin_arrival [sta::get_full_name $pin] $clock $corner} time]} {
      continue
    }
    lappend times $time
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

proc report_clock_tree_figures {stage file} {
  set handle [open $file a]
  foreach corner {slow fast} {
    foreach clock {core_clk ro_clk} {
      lassign [register_arrival_figures $clock $corner] mean earliest latest count
      puts $handle [format "%s %s %s registers %d insertion_mean_ns %.3f earliest_ns %.3f latest_ns %.3f spread_ns %.3f" \
        $stage $corner $clock $count $mean $earliest $latest [expr {$latest - $earliest}]]
    }
    puts $handle [format "%s %s sram_clock_mean_ns %.3f sram_offset_ns %.3f" $stage $corner [sram_arrival $corner] [sram_offset $corner]]
  }
  close $handle
  report_clock_skew -setup -digits 3 >> [file rootname $file]_skew.rpt
  report_clock_skew -hold -digits 3 >> [file rootname $file]_skew.rpt
}

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

# strings of rebuffer cells that each drive only the next one, as repair_timing leaves them on side paths
proc rebuffer_chains {block min_length} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set head 1
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]] && [single_load $input] ne ""} {
        set head 0
      }
    }
    if {!$head} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while {[set next [single_load [[$current findITerm X] getNet]]] ne "" && [string match rebuffer* [$next getName]]} {
      lappend chain $next
      set current $next
    }
    if {[llength $chain] >= $min_length} {
      lappend found $chain
    }
  }
  return $found
}

# remove_buffers without names strips every buffer, the clock tree too, so it is only called with a list;
# the first cell of each chain stays, since it isolates the critical net from the side loads
proc shorten_rebuffer_chains {block min_length} {
  set names {}
  foreach chain [rebuffer_chains $block $min_length] {
    foreach inst [lrange $chain 1 end] {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "rebuffer cells removed from chains of $min_length or more: [llength $names]"
  return [llength $names]
}

# worst slew at the clock pins of every register, gate, buffer and macro, over the corners loaded
proc report_clock_pin_slew {stage file} {
  set handle [open $file a]
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  foreach net [clock_nets [port_clock_nets [ord::get_db_block]]] {
    foreach iterm [clock_sinks $net] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      incr count
      if {$slew > 0.150} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts $handle [format "%s clock_pins %d worst_slew_ns %.3f at %s, over 0.150 ns %d" $stage $count $worst $worst_pin $over]
  close $handle
}

# registers that capture from or launch to a data port, traced through the logic between them and the
# port, by clock; sign-off holds their arrivals to 0.5 ns of the clock's register mean
proc sequential_clock_pin {inst} {
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  set iterm [$inst findITerm CLK]
  return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create core_clk {} ro_clk {}]
  set seen [dict create]
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[string match {link_*} [$bterm getName]] || [string match {ro_in_*} [$bterm getName]]} {
      lappend pending [list forward [$bterm getNet]]
    } elseif {[string match {trk_*} [$bterm getName]] || [string match {ro_out_*} [$bterm getName]]} {
      lappend pending [list backward [$bterm getNet]]
    }
  }
  set visited [dict create]
  set registers {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item direction net
    if {$net eq "NULL" || [dict exists $visited $direction,[$net getName]]} {
      continue
    }
    dict set visited $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      if {($direction eq "forward") != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[sequential_clock_pin $inst] ne ""} {
        if {[is_register $inst] && ![dict exists $seen [$inst getName]]} {
          dict set seen [$inst getName] 1
          lappend registers $inst
        }
        continue
      }
      foreach other [$inst getITerms] {
        set wanted [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$wanted && [$other getNet] ne "NULL"} {
          lappend pending [list $direction [$other getNet]]
        }
      }
    }
  }
  foreach inst $registers {
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} {
      dict lappend found [get_property $clocks full_name] [get_full_name $pin]
    }
  }
  return $found
}

proc report_port_skew {stage file bound} {
  set handle [open $file a]
  set worst 0.0
  set registers [port_registers]
  foreach corner {slow fast} {
    foreach clock {core_clk ro_clk} {
      set mean [lindex [register_arrival_figures $clock $corner] 0]
      set skew 0.0
      set where ""
      foreach pin [dict get $registers $clock] {
        set offset [expr {abs([pin_arrival $pin $clock $corner] - $mean)}]
        if {$offset > $skew} {
          set skew $offset
          set where $pin
        }
      }
      set worst [expr {max($worst, $skew)}]
      puts $handle [format "%s %s %s port_registers %d port_skew_ns %.3f at %s" $stage $corner $clock \
        [llength [dict get $registers $clock]] $skew $where]
    }
  }
  close $handle
  if {$bound ne "" && $worst > $bound} {
    error [format "port skew %.3f ns above %.3f ns" $worst $bound]
  }
  return $worst
}

# the net behind the buffer at a clock pin, or the port's own net where there is none
proc clock_root_net {block port} {
  set net [[$block findBTerm $port] getNet]
  set loads [clock_sinks $net]
  if {[llength $loads] == 1 && [string match ${port}_pin_buffer* [[[lindex $loads 0] getInst] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}
