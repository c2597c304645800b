source flow/config.tcl
source flow/common.tcl

set build $::env(BUILD)
set base $::env(ECO_BASE)
set reports $build/reports
set round $::env(MECO_ROUND)
set_thread_count $thread_count
read_db $build/6_meco_${round}_patch.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build/6_meco_${round}_route.odb
set routed [[$routed_db getChip] getBlock]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base/6_final.odb
set base_block [[$base_db getChip] getBlock]

set listed [dict create]
set handle [open $reports/meco_${round}_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  foreach {design found} [list patched [$block findNet $name] routed [$routed findNet $name]] {
    if {$found eq "NULL"} {
      error "changed net $name is not in the $design design"
    }
  }
  dict set listed $name 1
}
close $handle

# wire copy
# vias by name: the tech's own, and the block's, which are made here from their boxes where the router
# generated one that the patched block lacks
proc target_layer {layer} {
  set found [$::tech findLayer [$layer getName]]
  if {$found eq "NULL"} {
    error "no layer [$layer getName]"
  }
  return $found
}

proc target_via {via} {
  set found [$::block findVia [$via getName]]
  if {$found ne "NULL"} {
    return $found
  }
  set found [odb::dbVia_create $::block [$via getName]]
  foreach box [$via getBoxes] {
    odb::dbBox_create $found [target_layer [$box getTechLayer]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "via [$via getName] made in the block"
  return $found
}

proc target_rule {rule} {
  if {$rule eq "NULL"} {
    return ""
  }
  set ndr [$::block findNonDefaultRule [[$rule getNonDefaultRule] getName]]
  if {$ndr eq "NULL"} {
    error "no non-default rule [[$rule getNonDefaultRule] getName]"
  }
  return [$ndr getLayerRule [target_layer [$rule getLayer]]]
}

# a path is begun once its rule, which follows it in the wire, is known
proc begin_path {encoder start} {
  lassign $start kind layer type junction rule
  switch $kind {
    path {
      $encoder newPath $layer $type {*}$rule
    }
    junction {
      $encoder newPath $junction $type {*}$rule
    }
    short {
      $encoder newPathShort $junction $layer $type {*}$rule
    }
    virtual {
      $encoder newPathVirtualWire $junction $layer $type {*}$rule
    }
  }
}

proc copy_wire {source target} {
  set wire [$source getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $target]
  set junctions [dict create]
  set start ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set start [list path [target_layer [$decoder getLayer]] [$decoder getWireType] "" ""]
      continue
    }
    if {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set kind [dict get [list $odb::dbWireDecoder_JUNCTION junction $odb::dbWireDecoder_SHORT short \
        $odb::dbWireDecoder_VWIRE virtual] $opcode]
      set start [list $kind [target_layer [$decoder getLayer]] [$decoder getWireType] \
        [dict get $junctions [$decoder getJunctionValue]] ""]
      continue
    }
    if {$opcode == $odb::dbWireDecoder_RULE} {
      lset start 4 [target_rule [$decoder getRule]]
      continue
    }
    if {$start ne ""} {
      begin_path $encoder $start
      set start ""
    }
    set id ""
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set id [$encoder addPoint {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set id [$encoder addPoint {*}[$decoder getPoint_ext]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$::tech findVia [[$decoder getTechVia] getName]]
      if {$via eq "NULL"} {
        error "no tech via [[$decoder getTechVia] getName]"
      }
      set id [$encoder addTechVia $via]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set id [$encoder addVia [target_via [$decoder getVia]]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set first [$decoder getJunctionId]
      set deltas {}
      for {set i 0} {$i < 4} {incr i} {
        lappend deltas [$wire getData [expr {$first + $i}]]
      }
      set id [$encoder addRect {*}$deltas]
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      $encoder addITerm [[$::block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
      $encoder addBTerm [$::block findBTerm [[$decoder getBTerm] getName]]
    } else {
      error "wire opcode $opcode of [$source getName] not copied"
    }
    if {$id ne ""} {
      dict set junctions [$decoder getJunctionId] $id
    }
  }
  $encoder end
}

# shapes of a net, one item per wire segment, via, patch, special box and port pin; vias are kept whole
# here and split into their layers' boxes where masks are counted
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
        } else {
          lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    # patches, which the path iterator skips
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        set first [$decoder getJunctionId]
        lassign [lmap i {0 1 2 3} {$wire getData [expr {$first + $i}]}] x1 y1 x2 y2
        lappend shapes [list [[$decoder getLayer] getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
          [expr {$y + $y2}]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list via [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# the boxes that a via puts on each of its layers, from the via of that name in the given block's tech
proc via_boxes {block name x y} {
  set via [[$block getTech] findVia $name]
  if {$via eq "NULL"} {
    set via [$block findVia $name]
  }
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# mask shapes of a net: wires and patches as they are, vias as their boxes, without port pins
proc mask_shapes {block net} {
  set boxes {}
  foreach shape [net_shapes $net] {
    switch [lindex $shape 0] {
      via {
        lappend boxes {*}[via_boxes $block {*}[lrange $shape 1 end]]
      }
      pin {
      }
      default {
        lappend boxes $shape
      }
    }
  }
  return $boxes
}

# splice
set spliced 0
foreach name [dict keys $listed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has its wiring in the patched design"
  }
  set source [$routed findNet $name]
  if {[$source getWire] ne "NULL"} {
    copy_wire $source $net
    incr spliced
  }
  if {[net_shapes $net] ne [net_shapes $source]} {
    error "the wiring of $name differs from the routed design after the copy"
  }
}
puts "nets spliced: $spliced of [dict size $listed]"

# cells as in the base
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set failures {}
set base_places [cell_places $base_block]
set places [cell_places $block]
set cell_changes 0
dict for {name place} $base_places {
  if {![dict exists $places $name] || [dict get $places $name] ne $place} {
    incr cell_changes
  }
}
dict for {name place} $places {
  if {![dict exists $base_places $name]} {
    incr cell_changes
  }
}
puts "cells added, removed, moved or resized: $cell_changes"
if {$cell_changes} {
  lappend failures "$cell_changes cells differ from the base"
}

# every other net as in the base
set differing {}
set compared 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $listed $name]} {
    continue
  }
  set base_net [$base_block findNet $name]
  if {$base_net eq "NULL" || [net_shapes $net] ne [net_shapes $base_net]} {
    lappend differing $name
  }
  incr compared
}
foreach net [$base_block getNets] {
  if {![dict exists $listed [$net getName]] && [$block findNet [$net getName]] eq "NULL"} {
    lappend differing [$net getName]
  }
}
puts "nets compared with the base: $compared, differing: [llength $differing] [lrange $differing 0 19]"
if {[llength $differing]} {
  lappend failures "[llength $differing] nets not in meco_${round}_nets.txt differ from the base, first [lindex $differing 0]"
}

# changed nets: layers, connection and length
# two boxes join where they touch on one layer; a via joins its own boxes, and a pin its shapes
proc touches {a b} {
  lassign $a layer ax1 ay1 ax2 ay2
  lassign $b other bx1 by1 bx2 by2
  return [expr {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# centre-line length of a wire, from its points
proc wire_length {wire} {
  set length 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
      $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [microns $length]
}

proc find_root {parents node} {
  while {[lindex $parents $node] != $node} {
    set node [lindex $parents $node]
  }
  return $node
}

# groups of boxes that are joined, as lists of box indices
proc joined_groups {boxes groups} {
  set count [llength $boxes]
  set parents {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parents $i
  }
  set links {}
  foreach group $groups {
    foreach other [lrange $group 1 end] {
      lappend links [list [lindex $group 0] $other]
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[touches [lindex $boxes $i] [lindex $boxes $j]]} {
        lappend links [list $i $j]
      }
    }
  }
  foreach link $links {
    set first [find_root $parents [lindex $link 0]]
    set second [find_root $parents [lindex $link 1]]
    if {$first != $second} {
      lset parents $first $second
    }
  }
  set roots [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend roots [find_root $parents $i] $i
  }
  return [dict values $roots]
}

# open if the wiring and the pins form more than one group
proc open_count {net} {
  set boxes {}
  set groups {}
  set terminals 0
  foreach shape [net_shapes $net] {
    set group {}
    switch [lindex $shape 0] {
      via {
        foreach box [via_boxes $::block {*}[lrange $shape 1 end]] {
          lappend group [llength $boxes]
          lappend boxes $box
        }
      }
      pin {
      }
      default {
        lappend group [llength $boxes]
        lappend boxes $shape
      }
    }
    lappend groups $group
  }
  foreach iterm [$net getITerms] {
    set group {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend group [llength $boxes]
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    if {![llength $group]} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    lappend groups $group
    incr terminals
  }
  foreach bterm [$net getBTerms] {
    set group {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend group [llength $boxes]
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend groups $group
    incr terminals
  }
  if {$terminals < 2 && [$net getWire] eq "NULL"} {
    return 0
  }
  return [expr {[llength [joined_groups $boxes $groups]] - 1}]
}

set top_number [[$tech findLayer Metal5] getNumber]
set masks [dict create]
set opens {}
set high {}
set high_removed [dict create]
set lengths {}
dict for {name flag} $listed {
  set net [$block findNet $name]
  set after [mask_shapes $block $net]
  set before {}
  set base_net [$base_block findNet $name]
  if {$base_net ne "NULL"} {
    set before [mask_shapes $base_block $base_net]
  }
  set counts [dict create]
  foreach box $before {
    dict incr counts $box -1
  }
  foreach box $after {
    dict incr counts $box 1
  }
  dict for {box count} $counts {
    set layer [lindex $box 0]
    if {$count > 0} {
      dict update masks $layer entry {
        dict incr entry added $count
      }
    } elseif {$count < 0} {
      dict update masks $layer entry {
        dict incr entry removed [expr {-$count}]
      }
      if {[[$tech findLayer $layer] getNumber] > $top_number} {
        dict set high_removed $name 1
      }
    }
  }
  foreach box $after {
    if {[[$tech findLayer [lindex $box 0]] getNumber] > $top_number} {
      lappend high $name
      break
    }
  }
  if {[set count [open_count $net]]} {
    lappend opens "$name ($count)"
  }
  set wire [$net getWire]
  lappend lengths [list $name [expr {$wire eq "NULL" ? 0.0 : [wire_length $wire]}] \
    [llength [$net getITerms]] [llength [lsearch -all -index 0 [net_shapes $net] via]]]
}

set handle [open $reports/meco_${round}_layers.txt w]
puts $handle "layer added removed"
set layers_changed {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[dict exists $masks $name]} {
    set entry [dict merge {added 0 removed 0} [dict get $masks $name]]
    puts $handle "$name [dict get $entry added] [dict get $entry removed]"
    lappend layers_changed $name
    if {[$layer getNumber] > $top_number} {
      lappend failures "layer $name changed"
    }
  }
}
close $handle
puts "layers changed: [join $layers_changed]"

set handle [open $reports/meco_${round}_route.txt w]
puts $handle "net length_um pins vias"
set total 0.0
foreach entry [lsort -index 1 -real -decreasing $lengths] {
  lassign $entry name length pins vias
  puts $handle [format "%s %.2f %d %d" $name $length $pins $vias]
  set total [expr {$total + $length}]
}
puts $handle [format "total %.2f nets %d" $total [llength $lengths]]
close $handle
puts [format "changed nets %d, wire %.1f um" [llength $lengths] $total]

if {[llength $opens]} {
  lappend failures "open changed nets: [join $opens {, }]"
}
if {[llength $high]} {
  lappend failures "changed nets above Metal5: [join $high {, }]"
}
if {[dict size $high_removed]} {
  lappend failures "changed nets that lost base wiring above Metal5: [join [dict keys $high_removed] {, }]"
}

# antennas
# reported only: a diode or a layer jump is chosen by hand, since repair_antennas would add cells
set antenna_report $reports/meco_${round}_antennas.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
set handle [open $antenna_report]
set antenna_changed {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Net: (\S+)$} [string trim $line] -> name] && [dict exists $listed $name]} {
    lappend antenna_changed $name
  }
}
close $handle
puts "antenna violations: $antenna_nets nets, of them changed: [llength $antenna_changed] [join $antenna_changed]"

# the last round leaves no antenna over its ratio, since the rounds before it gave their diodes
set last_round [expr {$round == $::env(MECO_ROUNDS)}]
if {$last_round && $antenna_nets > 0} {
  lappend failures "$antenna_nets nets over an antenna ratio in the last round"
}
if {[llength $failures]} {
  error "the spliced design fails: [join $failures {; }]"
}
write_db $build/6_meco_${round}_splice.odb.tmp
file rename -force $build/6_meco_${round}_splice.odb.tmp $build/6_meco_${round}_splice.odb

# the revision's final database and netlist
if {$last_round} {
  write_db $build/6_final.odb.tmp
  file rename -force $build/6_final.odb.tmp $build/6_final.odb
  write_def $build/6_final.def
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v
}
