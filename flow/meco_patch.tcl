source flow/config.tcl
source flow/common.tcl

set build $::env(BUILD)
set base $::env(ECO_BASE)
set reports $build/reports
set round $::env(MECO_ROUND)
file mkdir $reports
read_db $base/6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_sequential {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_sdf* $master] || [string match sg13g2_dfr* $master] \
    || [string match sg13g2_*lgcp* $master] || [string match sg13g2_dl* $master] || [[$inst getMaster] isBlock]}]
}

# wire shapes of a net as {layer x1 y1 x2 y2}, vias by their bottom and top layers
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [[$via getBottomLayer] getName] {*}$box] [list [[$via getTopLayer] getName] {*}$box]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
      }
    }
  }
  return $shapes
}

# TopMetal1 carries the grid and straps that the chip joins, and must not change
proc on_top_metal {net} {
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "TopMetal1"} {
      return 1
    }
  }
  return 0
}

# endpoints that a pin's value reaches through logic, as {instance pin}
proc endpoints {iterm} {
  set found {}
  set seen [dict create]
  set pending [list $iterm]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set inst [$current getInst]
    if {[is_sequential $inst]} {
      lappend found [list [$inst getName] [[$current getMTerm] getName]]
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend pending $load
      }
    }
  }
  return $found
}

# nets in the logic cone ahead of a pin, up to registers
proc fanin_nets {iterm} {
  set nets [dict create]
  set pending [list [$iterm getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [is_sequential $inst]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [dict keys $nets]
}

# free spares
# a spare is free while every input but the flops' reset and scan enable sits on a tie net and no output is used
proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq [lindex $::tie_low 0]} {
      return 1
    }
  }
  return 0
}
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_([a-z]+)\d+$} [$inst getName] -> cluster kind] || $kind eq "tie"} {
    continue
  }
  set is_free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $pin in {RESET_B SCE}} {
      continue
    }
    if {[$iterm isOutputSignal] || ![is_tie_net $net]} {
      set is_free 0
    }
  }
  if {$is_free} {
    dict lappend free $cluster [$inst getName]
  }
}

# the base router was free to run over the pins of unused spares, and a spare whose pin lies under another
# net's Metal2 can't be joined without moving that net, so such spares are left out
proc pin_boxes {inst} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    lappend boxes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}
set bucket 20000
set spare_pins [dict create]
dict for {cluster names} $free {
  foreach name $names {
    foreach box [pin_boxes [find_inst $name]] {
      lassign $box pin_net x1 y1 x2 y2
      foreach x [list $x1 $x2] {
        foreach y [list $y1 $y2] {
          dict lappend spare_pins [list [expr {$x / $bucket}] [expr {$y / $bucket}]] [list $name {*}$box]
        }
      }
    }
  }
}
# half a via pad on Metal2 and the spacing to another net's wire
set clearance [expr {round((0.145 + 0.21) * $dbu)}]
set covers [dict create]
set tie_crossings [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set tie [is_tie_net $net]
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer ne "Metal2"} {
      continue
    }
    for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
      for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
        if {![dict exists $spare_pins [list $bx $by]]} {
          continue
        }
        foreach pin [dict get $spare_pins [list $bx $by]] {
          lassign $pin name pin_net px1 py1 px2 py2
          if {$pin_net eq [$net getName] || $x1 >= $px2 + $clearance || $x2 <= $px1 - $clearance \
            || $y1 >= $py2 + $clearance || $y2 <= $py1 - $clearance} {
            continue
          }
          if {$tie} {
            dict set tie_crossings $name [$net getName] 1
          } else {
            dict lappend covers [lrange $pin 0 5] [list $x1 $y1 $x2 $y2]
          }
        }
      }
    }
  }
}

# a pin is blocked when no point of it is far enough from the other nets' Metal2 for a via's pad
set step [expr {round(0.05 * $dbu)}]
set blocked [dict create]
dict for {pin shapes} $covers {
  lassign $pin name pin_net px1 py1 px2 py2
  set open 0
  for {set x $px1} {$x <= $px2 && !$open} {incr x $step} {
    for {set y $py1} {$y <= $py2 && !$open} {incr y $step} {
      set open 1
      foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        if {$x > $x1 - $clearance && $x < $x2 + $clearance && $y > $y1 - $clearance && $y < $y2 + $clearance} {
          set open 0
          break
        }
      }
    }
  }
  if {!$open} {
    dict set blocked $name 1
  }
}
dict for {cluster names} $free {
  dict set free $cluster [lmap name $names {expr {[dict exists $blocked $name] ? [continue] : $name}}]
}
puts "spares with a pin under another net's Metal2, left out: [dict size $blocked]"

# cluster sites and the free clock sink that the tree stage reserved for each
set sites [dict create]
set handle [open $base/reports/spare_cells.tsv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] cluster name master x y
  dict set sites [string map {spare_ {}} $cluster] [list $x $y]
}
close $handle
set sinks [dict create]
set handle [open $base/reports/spare_sinks.tsv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] cluster clock_net
  dict set sinks [string map {spare_ {}} $cluster] $clock_net
}
close $handle

# a tap's net took a suffix at the finish stage, where nets named like an instance were renamed
proc sink_net {cluster} {
  set name [dict get $::sinks $cluster]
  foreach candidate [list $name ${name}_net] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "the clock net $name of $cluster is not in the design"
}

# the nearest cluster that still has free spares of one of the sets of kinds, which are then taken; with a
# target, the cluster near the point on the way to the target
proc has_spares {cluster kinds} {
  set counts [dict create]
  foreach kind $kinds {
    dict incr counts $kind
  }
  dict for {kind count} $counts {
    if {[llength [lsearch -all -regexp [dict get $::free $cluster] "^spare_${cluster}_${kind}\\d+$"]] < $count} {
      return 0
    }
  }
  return 1
}

proc take_spares {point choices {target ""}} {
  if {[llength [lindex $choices 0]] == 1} {
    set choices [list $choices]
  }
  set best ""
  set best_distance 1e9
  dict for {cluster names} $::free {
    set d [distance $point [dict get $::sites $cluster]]
    if {$target ne ""} {
      set d [expr {2 * $d + [distance [dict get $::sites $cluster] $target]}]
    }
    foreach kinds $choices {
      if {$d < $best_distance && [has_spares $cluster $kinds]} {
        set best [list $cluster $kinds]
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "no cluster has free spares of kinds $choices"
  }
  lassign $best cluster kinds
  set taken {}
  foreach kind $kinds {
    set names [dict get $::free $cluster]
    set index [lsearch -regexp $names "^spare_${cluster}_${kind}\\d+$"]
    set inst [find_inst [lindex $names $index]]
    $inst setDoNotTouch 0
    lappend taken $inst
    dict set ::free $cluster [lreplace $names $index $index]
  }
  return [concat $cluster $taken]
}

# earlier rounds
# each round after the first takes the antenna and router reports of every round before it, the latest
# first. A gate input over its antenna ratio gets the diode of the nearest cluster that has one free, so a
# gate still over its ratio after the round before chooses first: in run f17 a scan hop's flop otherwise
# lost its cluster's diode to a gate that round 1 alone had reported, and kept one 360 um away, which did not
# serve it. A held net that the router
# could not keep clear of a changed net is routed again with the change, unless it is a tie net: then the
# spares tied to it are left out, since the base's routes there leave no other way to its pins.
set violations [dict create]
set crowding [dict create]
set excluded [dict create]
for {set earlier [expr {$round - 1}]} {$earlier >= 1} {incr earlier -1} {
  set handle [open $reports/meco_${earlier}_antennas.rpt]
  set net_name ""
  set inst_name ""
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {[regexp {^Net: (\S+)$} $line -> net_name]} {
      continue
    }
    if {[regexp {^Pin: +(\S+)/(\S+) } $line -> inst_name]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line]} {
      dict set violations [list $net_name $inst_name] 1
    }
  }
  close $handle
  set handle [open $reports/meco_${earlier}_route_drc.rpt]
  foreach line [split [read $handle] "\n"] {
    set names [lmap {-> net_name} [regexp -all -inline {net:(\S+)} $line] {set net_name}]
    set ties [lsearch -all -inline -regexp $names {^spare_c\d+_tie\d+_low$}]
    foreach net_name [expr {[llength $ties] ? $ties : $names}] {
      dict set [expr {[llength $ties] ? "excluded" : "crowding"}] $net_name 1
    }
  }
  close $handle
}
dict for {cluster names} $free {
  set kept {}
  foreach name $names {
    set on_excluded 0
    foreach iterm [[find_inst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $excluded [[$iterm getNet] getName]]} {
        set on_excluded 1
      }
    }
    if {!$on_excluded} {
      lappend kept $name
    }
  }
  dict set free $cluster $kept
}
puts "from earlier rounds: [dict size $violations] antenna pins, [dict size $crowding] nets in router violations, tie nets left out: [lsort [dict keys $excluded]]"

# connections, with every net whose pins change kept for rerouting
set changed [dict create]
set used {}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "cannot make net $name"
  }
  dict set ::changed $name 1
  return $net
}

proc use {inst role} {
  lappend ::used [list [$inst getName] [[$inst getMaster] getName] {*}[center $inst] $role]
}

proc register_q {names} {
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      return [[$inst findITerm Q] getNet]
    }
  }
  error "none of $names is a register"
}

# the accept of each link
# the mask gates the captured valid bit where it enters the accept: at each load of the register whose
# value reaches only the link's own filing registers. Link 0's valid bit is also the packet's, and
# synthesis merged its register into the configuration block, where its other loads stay as they are.
# Each link gets taps {net loads inverted}: the gated copy of the net drives the loads, through a spare
# inverter where they saw the net inverted. Where an inverter of the valid bit also serves other logic
# (link 0 in run f17), its own loads are such inverted loads; where that inverter's net runs on TopMetal1,
# which the change must not touch, a nor gate among them passes the valid bit and with it the mask, so the
# gate goes on that nor's output instead.
proc own_load {iterm link} {
  set reached [endpoints $iterm]
  foreach endpoint $reached {
    lassign $endpoint name pin
    if {![string match "u_link\\\[$link\\\].u_*" [string map {\\ {}} $name]] || $pin ni {D}} {
      return 0
    }
  }
  return [expr {[llength $reached] > 0}]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set accept_taps [dict create]
for {set link 0} {$link < 8} {incr link} {
  set valid [register_q [list "u_link\\\[$link\\\].u_write.captured_valid\$_DFF_PN0_" "u_config.packet_valid\$_DFF_PN0_"]]
  set direct {}
  set taps {}
  foreach iterm [input_loads $valid] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    if {[own_load $iterm $link]} {
      lappend direct $iterm
      continue
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      continue
    }
    set inverse [output_net $inst]
    set behind [lmap load [input_loads $inverse] {expr {[own_load $load $link] ? $load : [continue]}}]
    if {![llength $behind]} {
      continue
    }
    if {![on_top_metal $inverse]} {
      lappend taps [list $valid $behind 1]
      continue
    }
    foreach load $behind {
      set gate [$load getInst]
      set output [output_net $gate]
      if {[string match sg13g2_nor* [[$gate getMaster] getName]] && ![on_top_metal $output]} {
        lappend taps [list $output [input_loads $output] 0]
      } else {
        error "link $link: [$gate getName] behind the inverse of the valid bit, whose net runs on TopMetal1"
      }
    }
  }
  if {[llength $direct]} {
    set taps [linsert $taps 0 [list $valid $direct 0]]
  }
  if {![llength $taps]} {
    error "no accept load of link $link"
  }
  dict set accept_taps $link $taps
  dict set accept_points $link [center [[lindex [lindex $taps 0 1] 0] getInst]]
  puts "link $link: valid [$valid getName], taps [join [lmap tap $taps {format "%s (%d loads%s)" \
    [[lindex $tap 0] getName] [llength [lindex $tap 1]] [expr {[lindex $tap 2] ? ", inverted" : ""}]}] {, }]"
}

# address 8 and the packet strobe
# take is the packet strobe with the valid bit, which every load enable of the configuration block shares
set address {}
foreach bit {28 29 30 31} {
  lappend address [register_q [list "u_config.packet\\\[$bit\\\]\$_DFF_PN0_"]]
}
set packet_valid [register_q [list "u_config.packet_valid\$_DFF_PN0_"]]
set common ""
foreach inst [$block getInsts] {
  if {[string match "u_config.*gate.u_cell" [$inst getName]]} {
    set cone [fanin_nets [$inst findITerm GATE]]
    if {$common eq ""} {
      set common $cone
    } else {
      set common [lmap name $common {expr {$name in $cone ? $name : [continue]}}]
    }
  }
}
set take ""
set take_size 0
foreach name $common {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [is_sequential [$driver getInst]]} {
    continue
  }
  set cone [fanin_nets $driver]
  set has_address 0
  foreach bit_net $address {
    if {[$bit_net getName] in $cone} {
      set has_address 1
    }
  }
  if {!$has_address && [$packet_valid getName] in $cone && [llength $cone] > $take_size} {
    set take $net
    set take_size [llength $cone]
  }
}
if {$take eq ""} {
  error "the packet strobe was not found"
}
puts "take: [$take getName]"

# address 8 and the load strobe
# a rerouted net loses the layers that kept its antennas in bounds, so the change taps short nets where it
# can: the inverse of each address bit from the inverters beside the configuration decode, rather than the
# long nets of the packet register. One cluster beside the take builds mask_load = take and address 8.
proc driver_of {net} {
  return [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
}
set take_point [center [[driver_of $take] getInst]]
set inverse {}
foreach net $address {
  set best ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]] && ($best eq "" \
      || [distance [center $inst] $take_point] < [distance [center [$best getInst]] $take_point])} {
      set best [driver_of [output_net $inst]]
    }
  }
  if {$best ne ""} {
    lappend inverse [$best getNet]
    continue
  }
  # no inverter of this bit in the base (packet[28] in run f17): a spare one beside the take
  lassign [take_spares $take_point {inv}] cluster inverter
  set low [new_net "meco_[string map {u_config. {} \\ {} \[ _ \] {}} [$net getName]]_low"]
  connect $inverter A $net
  connect $inverter Y $low
  use $inverter "inverse of [$net getName]"
  lappend inverse $low
}
lassign $inverse bit28_low bit29_low bit30_low bit31_low
lassign [take_spares $take_point {nand aoi oai inv nor buf}] cluster nand aoi oai inv nor buffer
set low_either [new_net meco_address_low_either]
connect $nand A $bit29_low
connect $nand B $bit28_low
connect $nand Y $low_either
set high_bit [new_net meco_address_eight_of_three]
connect $aoi A1 $low_either
connect $aoi A2 $low_either
connect $aoi B1 $bit31_low
connect $aoi Y $high_bit
set not_address [new_net meco_address_not_eight]
connect $oai A1 $high_bit
connect $oai A2 $high_bit
connect $oai B1 $bit30_low
connect $oai Y $not_address
set take_low [new_net meco_take_low]
connect $inv A $take
connect $inv Y $take_low
set load_strobe [new_net meco_mask_load]
connect $nor A $take_low
connect $nor B $not_address
connect $nor Y $load_strobe
set mask_load [new_net u_config.mask_load]
connect $buffer A $load_strobe
connect $buffer X $mask_load
foreach inst [list $nand $aoi $oai] {
  use $inst "address 8"
}
foreach inst [list $inv $nor $buffer] {
  use $inst "load strobe"
}

# mask register
# each bit holds through a mux and is clocked from the free sink of its cluster, on an ungated core_clk
# leaf whose wiring stays below TopMetal1, since that net is routed again. A packet bit is tapped from the
# packet register's net at its pin nearest the cluster, through a spare buffer there when that pin is more
# than 500 um away. The bits are given clusters by the wire that they add: from that pin (counted three
# times, since the packet net keeps its drive-1 register), on to the link's accept, and from the load
# strobe. A greedy choice is improved by moving or swapping bits while the sum falls.
set long_reach 300.0
set far_tap 500.0
proc packet_taps {bit} {
  return [list [register_q [list "u_config.packet\\\[$bit\\\]\$_DFF_PN0_"]]]
}
proc nearest_tap {taps point} {
  set best ""
  foreach net $taps {
    lassign $point x1 y1
    lassign $point x2 y2
    set near ""
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] x y
      set x1 [expr {min($x1, $x)}]
      set y1 [expr {min($y1, $y)}]
      set x2 [expr {max($x2, $x)}]
      set y2 [expr {max($y2, $y)}]
      if {$near eq "" || [distance [list $x $y] $point] < [distance [center $near] $point]} {
        set near [$iterm getInst]
      }
    }
    set span [expr {$x2 - $x1 + $y2 - $y1}]
    if {$best eq "" || $span < [lindex $best 1]} {
      set best [list $net $span $near]
    }
  }
  return $best
}
set candidates {}
dict for {cluster names} $free {
  if {[has_spares $cluster {flop mux}] && ![on_top_metal [sink_net $cluster]]} {
    lappend candidates $cluster
  }
}
set costs [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
  set taps [packet_taps $bit]
  set accept_point [dict get $accept_points $bit]
  foreach cluster $candidates {
    set site [dict get $sites $cluster]
    set tap_inst [lindex [nearest_tap $taps $site] 2]
    dict set costs $bit $cluster [expr {3 * [distance [center $tap_inst] $site] + [distance $site $accept_point] \
      + [distance $site $take_point]}]
  }
}
set placed [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
  set best ""
  foreach cluster $candidates {
    if {$cluster ni [dict values $placed] && ($best eq "" || [dict get $costs $bit $cluster] < [dict get $costs $bit $best])} {
      set best $cluster
    }
  }
  dict set placed $bit $best
}
set improved 1
while {$improved} {
  set improved 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set current [dict get $placed $bit]
    foreach cluster $candidates {
      set owner [lsearch -exact [dict values $placed] $cluster]
      if {$owner < 0} {
        set gain [expr {[dict get $costs $bit $current] - [dict get $costs $bit $cluster]}]
      } else {
        set other [lindex [dict keys $placed] $owner]
        set gain [expr {[dict get $costs $bit $current] + [dict get $costs $other $cluster] \
          - [dict get $costs $bit $cluster] - [dict get $costs $other $current]}]
      }
      if {$gain > 1e-6} {
        if {$owner >= 0} {
          dict set placed $other $current
        }
        dict set placed $bit $cluster
        set current $cluster
        set improved 1
      }
    }
  }
}
set flops {}
for {set bit 0} {$bit < 8} {incr bit} {
  set cluster [dict get $placed $bit]
  lassign [take_spares [dict get $sites $cluster] {flop mux}] taken flop mux
  if {$taken ne $cluster} {
    error "the spares of $cluster were taken"
  }
  set clock [sink_net $cluster]
  set sink_count 0
  foreach iterm [$clock getITerms] {
    incr sink_count [$iterm isInputSignal]
  }
  if {$sink_count >= 8} {
    error "the clock net [$clock getName] of $cluster has no free sink"
  }
  set next [new_net "u_config.link_mask_next\\\[$bit\\\]"]
  set mask [new_net "u_config.link_mask\\\[$bit\\\]"]
  connect $mux A0 $mask
  lassign [nearest_tap [packet_taps $bit] [center $mux]] packet span tap_inst
  if {[distance [center $tap_inst] [center $mux]] > $far_tap} {
    lassign [take_spares [center $tap_inst] {buf} [center $mux]] buffer_cluster buffer
    set remote [new_net "u_config.packet_remote\\\[$bit\\\]"]
    connect $buffer A $packet
    connect $buffer X $remote
    use $buffer "packet bit $bit to link_mask\[$bit\]"
    set packet $remote
  }
  connect $mux A1 $packet
  connect $mux S $mask_load
  connect $mux X $next
  connect $flop D $next
  connect $flop CLK $clock
  connect $flop Q $mask
  use $flop "link_mask\[$bit\]"
  use $mux "link_mask\[$bit\] hold"
  lappend flops $flop
}

# the mask's gate on each accept
# the valid bit passes while the mask bit is 0: a nor of its inverse and the mask bit, or a mux to its
# tied-low input, from the nearest cluster that has either; a mask bit beyond reach is driven through its
# flop cluster's buffer
for {set link 0} {$link < 8} {incr link} {
  set point [dict get $accept_points $link]
  set flop [lindex $flops $link]
  set mask [[$flop findITerm Q] getNet]
  if {[distance [center $flop] $point] > $long_reach} {
    lassign [take_spares [center $flop] {buf} $point] cluster buffer
    set remote [new_net "u_config.link_mask_remote\\\[$link\\\]"]
    connect $buffer A $mask
    connect $buffer X $remote
    use $buffer "link_mask\[$link\] to link $link"
    set mask $remote
  }
  set tap_count 0
  foreach tap [dict get $accept_taps $link] {
    lassign $tap source loads inverted
    set suffix [expr {$tap_count ? "_$tap_count" : ""}]
    incr tap_count
    set here [center [[lindex $loads 0] getInst]]
    lassign [take_spares $here {{inv nor} {inv aoi} {mux}}] cluster first second
    set masked [new_net "u_link\\\[$link\\\].u_write.masked_valid$suffix"]
    if {$second eq ""} {
      connect $first A0 $source
      connect $first S $mask
      connect $first X $masked
      use $first "accept gate of link $link"
    } else {
      set valid_low [new_net "u_link\\\[$link\\\].u_write.valid_low$suffix"]
      connect $first A $source
      connect $first Y $valid_low
      if {[[$second getMaster] getName] eq "sg13g2_nor2_1"} {
        connect $second A $valid_low
        connect $second B $mask
      } else {
        connect $second A1 $valid_low
        connect $second A2 $valid_low
        connect $second B1 $mask
      }
      connect $second Y $masked
      use $first "accept gate of link $link"
      use $second "accept gate of link $link"
    }
    if {$inverted} {
      lassign [take_spares $here {inv}] cluster inverter
      set masked_low [new_net "u_link\\\[$link\\\].u_write.masked_valid_low$suffix"]
      connect $inverter A $masked
      connect $inverter Y $masked_low
      use $inverter "accept gate of link $link"
      set masked $masked_low
    }
    foreach iterm $loads {
      connect [$iterm getInst] [[$iterm getMTerm] getName] $masked
    }
  }
}

# scan chain
# the mask flops join a core_clk chain in one run, between the two registers that add the least wire, away
# from the synchronizers
proc chain_next {inst} {
  set pending [list [[$inst findITerm Q] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $load
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend pending [output_net $load]
      }
    }
  }
  return ""
}
set handle [open $base/reports/scan_chains.txt]
set chain_lines [split [string trim [read $handle]] "\n"]
close $handle
proc chain_order {point} {
  set order {}
  set remaining $::flops
  while {[llength $remaining] > 0} {
    set remaining [lsort -command [list apply {{point a b} {
      expr {[distance [center $a] $point] < [distance [center $b] $point] ? -1 : 1}
    }} $point] $remaining]
    set remaining [lassign $remaining flop]
    lappend order $flop
    set point [center $flop]
  }
  return $order
}
set best ""
set best_cost 1e9
foreach line $chain_lines {
  if {![regexp {^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$} $line -> index clock length first last]} {
    error "unread chain report line: $line"
  }
  if {$clock ne "core_clk"} {
    continue
  }
  set current [find_inst $first]
  for {set step 1} {$step < $length} {incr step} {
    set following [chain_next $current]
    if {$following eq ""} {
      error "chain $index ends after $step registers, not $length"
    }
    if {[string match *reset.* [$current getName]] || [string match *sync* [$current getName]] \
      || [string match *reset.* [$following getName]] || [string match *sync* [$following getName]]} {
      set current $following
      continue
    }
    set order [chain_order [center $current]]
    set cost [expr {[distance [center $current] [center [lindex $order 0]]] \
      + [distance [center [lindex $order end]] [center $following]]}]
    if {$cost < $best_cost} {
      set best [list $index $current $following $order]
      set best_cost $cost
    }
    set current $following
  }
  if {[$current getName] ne $last} {
    error "chain $index ends at [$current getName], not $last"
  }
}
lassign $best chain_index before after order
# a hop between two mask flops beyond reach goes through a spare buffer beside the first, since the flop's
# drive-1 output would carry the whole wire
set scan_net [[$after findITerm SCD] getNet]
set previous ""
foreach flop $order {
  if {$previous ne "" && [distance [center $previous] [center $flop]] > $long_reach} {
    lassign [take_spares [center $previous] {buf} [center $flop]] cluster buffer
    set hop [new_net "meco_scan_hop_[llength $used]"]
    connect $buffer A $scan_net
    connect $buffer X $hop
    use $buffer "scan hop from [$previous getName]"
    set scan_net $hop
  }
  connect $flop SCD $scan_net
  set scan_net [[$flop findITerm Q] getNet]
  set previous $flop
}
connect $after SCD $scan_net
puts "scan: chain $chain_index between [$before getName] and [$after getName], [llength $order] registers"
set handle [open $reports/scan_chains.txt w]
foreach line $chain_lines {
  regexp {^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$} $line -> index clock length first last
  if {$index == $chain_index} {
    incr length [llength $order]
  }
  puts $handle "chain $index clock $clock length $length first $first last $last"
}
close $handle

# diodes and crowded nets of earlier rounds
foreach entry [dict keys $violations] {
  lassign $entry net_name inst_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "an antenna report names net $net_name, which is not in the design"
  }
  lassign [take_spares [center [find_inst $inst_name]] {diode}] cluster diode
  connect $diode A $net
  use $diode "antenna diode of $net_name at $inst_name"
}
foreach net_name [dict keys $crowding] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "a router report names net $net_name, which is not in the design"
  }
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    error "the router could not keep the change clear of $net_name"
  }
  dict set changed $net_name 1
}

# a tie net that runs over a pin of a spare taken into use is routed again as well
foreach entry $used {
  set name [lindex $entry 0]
  if {[dict exists $tie_crossings $name]} {
    foreach tie_net [dict keys [dict get $tie_crossings $name]] {
      dict set changed $tie_net 1
    }
  }
}

# changed nets lose their wiring, which the route stage makes anew
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[on_top_metal $net]} {
    error "changed net $name has wiring on TopMetal1"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach entry $used {
  [find_inst [lindex $entry 0]] setDoNotTouch 1
}

set handle [open $reports/meco_${round}_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle
set handle [open $reports/meco_${round}_spares.tsv w]
puts $handle "instance\tmaster\tx_um\ty_um\tuse"
foreach entry $used {
  lassign $entry name master x y role
  puts $handle [format "%s\t%s\t%.1f\t%.1f\t%s" $name $master $x $y $role]
}
close $handle
puts "[llength $used] spares used, [dict size $changed] nets changed"

write_db $build/6_meco_${round}_patch.odb
write_def $build/6_meco_${round}_patch.def
