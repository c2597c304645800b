proc scan_flops {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# the clock port behind a register, through clock gates, buffers and inverters
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set iterm [$gate findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$gate findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# boustrophedon order over horizontal stripes, so that neighbours in a chain are neighbours on the die
proc serpentine {units stripe} {
  set keyed {}
  foreach unit $units {
    lassign [location [lindex $unit 0]] x y
    set band [expr {$y / $stripe}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# a reset synchronizer's two stages stay together, first then second, so no chain ends on a first stage
proc scan_units {flops} {
  set by_name {}
  foreach inst $flops {
    dict set by_name [$inst getName] $inst
  }
  set seconds {}
  foreach name [dict keys $by_name] {
    if {[string match *first_stage* $name]} {
      set second [string map {first_stage second_stage} $name]
      if {![dict exists $by_name $second]} {
        error "no second stage beside synchronizer register $name"
      }
      dict set seconds $second 1
    }
  }
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $seconds $name]} {
      continue
    }
    if {[string match *first_stage* $name]} {
      lappend units [list $inst [dict get $by_name [string map {first_stage second_stage} $name]]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

proc cut_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set done 0
  foreach unit $units {
    lappend chain {*}$unit
    incr done [llength $unit]
    if {[llength $chains] < $count - 1 && $done >= round(double($total) * ([llength $chains] + 1) / $count)} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  return $chains
}

proc output_net {inst} {
  set block [$inst getBlock]
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

# removes a port's old driver, such as the tie cell behind a tied-off scan output
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      } elseif {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_driver $input
        if {[llength [$input getITerms]] == 0} {
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

proc stitch_chain {block chain index enable_net} {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  remove_driver $old
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  $port connect $previous
}

proc stitch_scan_chains {block core_chains stripe report} {
  set domains {}
  foreach inst [scan_flops $block] {
    dict lappend domains [clock_source $inst] $inst
  }
  set clocks [lsort [dict keys $domains]]
  if {$clocks ne {core_clk ro_clk}} {
    error "scan registers on clocks {$clocks}, expected core_clk and ro_clk"
  }
  set chains [cut_chains [serpentine [scan_units [dict get $domains core_clk]] $stripe] $core_chains]
  lappend chains [join [serpentine [scan_units [dict get $domains ro_clk]] $stripe]]

  set enable_net [[$block findBTerm scan_en] getNet]
  set handle [open $report w]
  set index 0
  foreach chain $chains {
    stitch_chain $block $chain $index $enable_net
    set clock [expr {$index < $core_chains ? "core_clk" : "ro_clk"}]
    puts $handle "chain $index clock $clock length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    incr index
  }
  close $handle
}
