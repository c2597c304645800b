source flow/config.tcl
source flow/common.tcl
source flow/scan_chains.tcl

set problems 0
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::problems
  }
}

proc within {value low high} {
  return [expr {$value >= $low - 1e-6 && $value <= $high + 1e-6}]
}

# settings against the specification's targets
expect {$core_utilization == 0.46} "utilization target 46% (set $core_utilization)"
expect {$aspect_ratio == 1.25} "width to height 1.25 (set $aspect_ratio)"
expect {$sram_halo >= 10.0} "sram halo at least 10 um (set $sram_halo)"
expect {$spine_width == 130.0} "spine 130 um (set $spine_width)"
expect {abs($mid_band - 75.0) <= 5.0} "mid band about 75 um (set $mid_band)"
expect {$core_chains == 8} "eight core scan chains (set $core_chains)"
set metal_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
expect {[lsearch $metal_order $max_routing_layer] <= [lsearch $metal_order TopMetal1]} \
  "signal routing up to TopMetal1 at most (set $max_routing_layer)"
foreach layer [concat $pin_layers $readout_pin_layers $pin_layer_horizontal] {
  expect {$layer in {Metal2 Metal3 Metal4 Metal5}} "pin layer $layer within Metal2 to Metal5"
}

read_libraries
read_db $::env(DB)
set block [ord::get_db_block]
set database [file tail $::env(DB)]

# outline
lassign [core_box] core_left core_bottom core_right core_top
set core_width_now [expr {$core_right - $core_left}]
set core_height_now [expr {$core_top - $core_bottom}]
expect {abs($core_width_now / $core_height_now - $aspect_ratio) <= 0.01 * $aspect_ratio} \
  [format "core %.2f x %.2f um, ratio %.3f" $core_width_now $core_height_now [expr {$core_width_now / $core_height_now}]]
if {$core_width ne ""} {
  expect {abs($core_width_now - $core_width) < 0.001 && abs($core_height_now - $core_height) < 0.001} \
    "core equals the frozen outline $core_width x $core_height um"
}
set outline_report [file join $::env(BUILD) reports outline.txt]
if {[file exists $outline_report]} {
  set handle [open $outline_report]
  regexp {utilization_pct ([0-9.]+)} [read $handle] -> floorplan_utilization
  close $handle
  # the outline was fixed at 46.01% at RTL freeze; the crossing copies added after it (plan, RTL freeze)
  # bring the same outline to 46.6%, still about the target
  expect {abs($floorplan_utilization - 100.0 * $core_utilization) <= 1.0} \
    "floorplan utilization $floorplan_utilization% about the target"
} else {
  expect 0 "floorplan report $outline_report exists"
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ($core_width_now * $core_height_now)}]
expect {$utilization <= 100.0 * $max_utilization} [format "utilization now %.1f%%, at most %.0f%%" $utilization [expr {100.0 * $max_utilization}]]

# srams: slot, orientation, grid, halo
set grid [expr {round($manufacturing_grid * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set srams [find_srams $block]
set boxes {}
dict for {link inst} $srams {
  lassign [sram_slot $link] x y orientation
  set origin [$inst getBBox]
  set name [$inst getName]
  expect {abs([microns [$origin xMin]] - $x) < 0.001 && abs([microns [$origin yMin]] - $y) < 0.001} \
    "link $link sram at its slot ($x, $y)"
  expect {[$inst getOrient] eq $orientation} "link $link sram $orientation"
  expect {[$origin xMin] % $grid == 0 && [$origin yMin] % $grid == 0} "link $link sram on the manufacturing grid"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED}} "link $link sram fixed"
  lassign [instance_box $inst] x1 y1 x2 y2
  expect {$x1 >= $core_left && $y1 >= $core_bottom && $x2 <= $core_right && $y2 <= $core_top} "link $link sram inside the core"
  lappend boxes [instance_box $inst $sram_halo]
}
set overlaps 0
for {set i 0} {$i < 8} {incr i} {
  for {set j [expr {$i + 1}]} {$j < 8} {incr j} {
    lassign [lindex $boxes $i] a1 b1 a2 b2
    lassign [lindex $boxes $j] c1 d1 c2 d2
    if {$a1 < $c2 - 2 * $sram_halo && $c1 < $a2 - 2 * $sram_halo && $b1 < $d2 - 2 * $sram_halo && $d1 < $b2 - 2 * $sram_halo} {
      incr overlaps
    }
  }
}
expect {$overlaps == 0} "srams overlap nothing"

proc overlaps_any {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other a1 b1 a2 b2
    if {$x1 < $a2 - 1e-6 && $a1 < $x2 - 1e-6 && $y1 < $b2 - 1e-6 && $b1 < $y2 - 1e-6} {
      return 1
    }
  }
  return 0
}
set legalized [expr {![string match 3_1_* $database]}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {[overlaps_any [instance_box $inst] $boxes]} {
    lappend intruders [$inst getName]
  }
}
if {$legalized} {
  expect {[llength $intruders] == 0} "no cell inside an sram halo ([llength $intruders] found [lrange $intruders 0 4])"
} else {
  puts "note  [llength $intruders] cells overlap a halo before legalization; rows and blockages keep them out"
}
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps_any [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] $boxes]} {
    incr rows_inside
  }
}
expect {$rows_inside == 0} "no row inside an sram halo ($rows_inside found)"
set halo_blockages 0
foreach box $boxes {
  set found 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {![$blockage isSoft] && abs([microns [$b xMin]] - [lindex $box 0]) < 0.001 && abs([microns [$b yMin]] - [lindex $box 1]) < 0.001 \
      && abs([microns [$b xMax]] - [lindex $box 2]) < 0.001 && abs([microns [$b yMax]] - [lindex $box 3]) < 0.001} {
      set found 1
    }
  }
  incr halo_blockages $found
}
expect {$halo_blockages == 8} "a placement blockage over every sram halo ($halo_blockages of 8)"

# pins: edge, band and layer
set bands [floorplan_bands]
set die [$block getDieArea]
lassign [dict get $bands spine] spine_left spine_right
proc pin_side {box die} {
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
proc expected_pin {name bands} {
  if {[regexp {^link_data\[(\d+)\]$} $name -> bit]} {
    set link [expr {$bit / 32}]
  } elseif {[regexp {^link_valid\[(\d+)\]$} $name -> link]} {
  } elseif {$name eq "link_sync"} {
    set link 0
  }
  if {[info exists link]} {
    set band [expr {$link % 4 < 2 ? "channel_a" : "channel_b"}]
    return [list west y [dict get $bands $band]]
  }
  if {[regexp {^(core_clk|core_rst_n|scan_)} $name]} {
    return [list west y [dict get $bands mid_band]]
  }
  if {[regexp {^trk_} $name]} {
    return [list east y [list [lindex [dict get $bands channel_b] 0] [lindex [dict get $bands channel_a] 1]]]
  }
  lassign [dict get $bands spine] left right
  set spine [list [expr {$left + $::sram_halo}] [expr {$right - $::sram_halo}]]
  if {[regexp {^(ro_in_|ro_clk|ro_rst_n)} $name]} {
    return [list north x $spine]
  }
  if {[regexp {^ro_out_} $name]} {
    return [list south x $spine]
  }
  return {}
}
set pin_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected [expected_pin $name $bands]
  set pins [$bterm getBPins]
  if {![llength $expected] || ![llength $pins]} {
    lappend pin_faults "$name unexpected or without pin"
    continue
  }
  lassign $expected side axis range
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set allowed [expr {[string match ro_* $name] ? $readout_pin_layers : $pin_layers}]
      if {$layer ni $allowed} {
        lappend pin_faults "$name on $layer"
      }
      if {[pin_side $box $die] ne $side} {
        lappend pin_faults "$name on the [pin_side $box $die] edge, expected $side"
      }
      set position [expr {$axis eq "y" ? ([microns [$box yMin]] + [microns [$box yMax]]) / 2.0 : ([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
      if {![within $position {*}$range]} {
        lappend pin_faults "$name at $position outside [join $range { to }]"
      }
    }
  }
}
expect {[llength $pin_faults] == 0} "every port on its edge, band and layer ([llength $pin_faults] faults [lrange $pin_faults 0 4])"

# supply: top straps are the pins, nothing on TopMetal2, every supply pin connected
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    expect 0 "supply net $net_name exists"
    continue
  }
  set pin_layers_found {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_layers_found [[$box getTechLayer] getName]
      }
    }
  }
  expect {[lsort -unique $pin_layers_found] eq "TopMetal1"} "$net_name pins on TopMetal1 only ([lsort -unique $pin_layers_found])"
  set top_two 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_two
      }
    }
  }
  expect {$top_two == 0} "$net_name has no TopMetal2 shape"
}
set loose_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose_supplies
    }
  }
}
expect {$loose_supplies == 0} "every supply pin on a net ($loose_supplies loose)"

# routing layers of signal wires
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != 19} {
    if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getName] eq "TopMetal2"} {
      incr high_wires
    }
  }
}
expect {$high_wires == 0} "no signal wire on TopMetal2"

# scan chains, traced from each scan_in port
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port $bterm]
  }
  return $found
}
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# spare flops join a chain only when a change takes them into use
set flops {}
foreach inst [scan_flops $block] {
  if {![string match spare_c* [$inst getName]]} {
    lappend flops $inst
  }
}
set expect_chains [string match 3_* $database]
set stitched 0
foreach inst $flops {
  if {[[$inst findITerm SCE] getNet] ne "NULL"} {
    incr stitched
  }
}
if {!$expect_chains && $stitched == 0} {
  puts "note  scan chains are not stitched yet in $database"
} else {
  set member {}
  set lengths {}
  for {set index 0} {$index <= $core_chains} {incr index} {
    set clock [expr {$index < $core_chains ? "core_clk" : "ro_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    set ended 0
    set faults {}
    while {$net ne "NULL" && [llength $chain] <= [llength $flops]} {
      set next {}
      foreach sink [sinks $net] {
        lassign $sink kind sink
        if {$kind eq "port"} {
          if {[$sink getName] eq "scan_out\[$index\]"} {
            set ended 1
          }
        } elseif {[[$sink getMTerm] getName] eq "SCD"} {
          lappend next [$sink getInst]
        }
      }
      if {$ended} {
        break
      }
      if {[llength $next] != 1} {
        lappend faults "[llength $next] scan successors after [llength $chain] registers"
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $member [$inst getName]]} {
        lappend faults "[$inst getName] in two chains or a loop"
        break
      }
      dict set member [$inst getName] $index
      lappend chain $inst
      if {[clock_source $inst] ne $clock} {
        lappend faults "[$inst getName] on [clock_source $inst]"
      }
      if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
        lappend faults "[$inst getName] shift enable not from scan_en"
      }
      set net [[$inst findITerm Q] getNet]
    }
    expect {$ended && [llength $faults] == 0} "chain $index on $clock, [llength $chain] registers, scan_in to scan_out ([lrange $faults 0 2])"
    if {[llength $chain]} {
      expect {![string match *first_stage* [[lindex $chain end] getName]]} "chain $index does not end on a synchronizer first stage"
    }
    if {$index < $core_chains} {
      lappend lengths [llength $chain]
    }
  }
  expect {[dict size $member] == [llength $flops]} "every scan register in a chain ([dict size $member] of [llength $flops])"
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  set spread [expr {$mean > 0 ? 100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean : 100.0}]
  expect {$spread <= $chain_balance_pct} [format "core chains balanced within %d%% (lengths %s, spread %.1f%%)" $chain_balance_pct $lengths $spread]
}

if {$problems} {
  puts "FAIL check_floorplan $database: $problems problems"
  exit 1
}
puts "PASS check_floorplan $database"
