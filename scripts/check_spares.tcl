read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return "[microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# back through plain buffers to the first net that something else drives; core_reset_n and scan_en are roots
proc buffer_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set name [$net getName]
    if {$name in {core_reset_n scan_en}} {
      return $name
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] ? "port:$name" : "undriven:$name"}]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      return $name
    }
    set net [first_input [$driver getInst]]
    if {$net eq "NULL"} {
      return "floating:[[$driver getInst] getName]"
    }
  }
  return "loop:$name"
}

# spares: placement, then every signal pin with its net
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_c* $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts "spare $name [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient] \
[$inst getPlacementStatus] [$inst isDoNotTouch] [centre $inst]"
  if {$::env(ROLE) ne "final"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      puts "spare_pin $name $pin supply [expr {$net eq "NULL" ? "-" : [$net getName]}] -"
    } elseif {[$iterm isInputSignal] && $net eq "NULL"} {
      puts "spare_pin $name $pin input - - -"
    } elseif {[$iterm isInputSignal]} {
      set driver [driver_of $net]
      if {$driver ne ""} {
        set driver [[$driver getInst] getName]
      } else {
        set driver [expr {[llength [$net getBTerms]] ? "port" : "-"}]
      }
      puts "spare_pin $name $pin input [$net getName] $driver [buffer_root $net]"
    } else {
      set others 0
      if {$net ne "NULL"} {
        set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
      puts "spare_pin $name $pin output [expr {$net eq "NULL" ? "-" : [$net getName]}] $others"
    }
  }
}
if {$::env(ROLE) ne "final"} {
  puts "spare check done"
  exit
}

# the net of each spare tie cell with its loads
foreach inst [$block getInsts] {
  if {![regexp {^spare_c\d+_tie\d+$} [$inst getName]]} {
    continue
  }
  set loads {}
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    puts "tie_net [$inst getName] - 0 -"
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts "tie_net [$inst getName] [$net getName] [llength $loads] [expr {[llength $loads] ? [join $loads ,] : "-"}]"
}

# the synchronized core reset must come from the synchronizer's own logic
set reset [$block findNet core_reset_n]
if {$reset eq "NULL"} {
  puts "reset_root missing"
} else {
  set reached 0
  set frontier [list $reset]
  set seen [dict create]
  for {set depth 0} {$depth < 8 && !$reached && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver [driver_of $net]
      if {$driver eq "" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set inst [$driver getInst]
      if {[string match {u_core_reset.*} [string map {\\ {}} [$inst getName]]]} {
        set reached 1
        break
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  puts "reset_root [expr {$reached ? "synchronizer" : "elsewhere"}]"
}

# placed standard cells and registers; fill, antenna and tie cells, macros and spares left out
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_c* [$inst getName]] ||
      [regexp {^sg13g2_(tiehi|tielo|fill|decap|antenna)} $master_name]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
    incr unplaced
    continue
  }
  set kind [expr {[string match sg13g2_sdfrbpq_* $master_name] ? "register" : "logic"}]
  puts "cell $kind [centre $inst] [$inst getName]"
}
puts "unplaced $unplaced"

# root of a clock net through buffers, inverters and delay cells: ungated from core_clk, gated or other
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk" ? "ungated" : "other"}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return other
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return gated
    }
    if {![regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
      return other
    }
    set net [first_input [$driver getInst]]
    if {$net eq "NULL"} {
      return other
    }
  }
  return other
}

# clock leaves: nets on register clock pins, and buffer outputs on the ungated tree that drive nothing, which
# the tree stage leaves as the reserved taps of clusters whose spare flops held a leaf alone
set counts [dict create ungated 0 gated 0 other 0 empty 0]
foreach net [$block getNets] {
  if {[string match spare_c* [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set sinks {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend sinks $iterm
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdfrbpq_* $master]} {
      incr registers
    }
  }
  if {!$registers} {
    set driver [driver_of $net]
    if {![llength $sinks] && ![llength [$net getBTerms]] && $driver ne "" &&
        [regexp {^sg13g2_(buf_|inv_)} [[[$driver getInst] getMaster] getName]] && [clock_root $net] eq "ungated"} {
      dict incr counts empty
      puts "leaf [$net getName] 0"
      lassign [$driver getAvgXY] found x y
      if {$found} {
        puts "leaf_pin [$net getName] [microns $x] [microns $y]"
      }
    }
    continue
  }
  set kind [clock_root $net]
  dict incr counts $kind
  if {$kind ne "ungated"} {
    continue
  }
  puts "leaf [$net getName] [llength $sinks]"
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      puts "leaf_pin [$net getName] [microns $x] [microns $y]"
    }
  }
}
puts "leaf_count [dict get $counts ungated] [dict get $counts gated] [dict get $counts other] [dict get $counts empty]"
puts "spare check done"
