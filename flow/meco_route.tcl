source flow/config.tcl
source flow/common.tcl

set build $::env(BUILD)
set reports $build/reports
set round $::env(MECO_ROUND)
set_thread_count $thread_count
foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
# the patched database itself stops the router at its old guides (DRT-0155), so the routes are made in a
# session of their own from the patched DEF and spliced back by the next stage
read_def $build/6_meco_${round}_patch.def
set block [ord::get_db_block]

# changed nets
set listed [dict create]
set handle [open $reports/meco_${round}_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the patched design"
  }
  if {[$net isSpecial]} {
    error "changed net $name is special"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has its wiring in the patched design"
  }
  dict set listed $name $net
}
close $handle
puts "changed nets: [dict size $listed]"

# every other net is held
# the router moves other nets' wires whatever their wire type, but never a special box, so each wire and
# via of those nets becomes one. Patches are rect records, which the path iterator skips, so they are read
# from the wire data.
proc hold_wiring {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net FIXED]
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
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set rects 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      set deltas {}
      for {set i 0} {$i < 4} {incr i} {
        lappend deltas [$wire getData [expr {$id + $i}]]
      }
      lassign $deltas x1 y1 x2 y2
      odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
        [expr {$y + $y2}] NONE
      incr rects
    }
  }
  odb::dbWire_destroy $wire
  return $rects
}

set held 0
set rects 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr rects [hold_wiring $net]
  }
  $net setSpecial
  incr held
}
puts "nets held as special wiring: $held, with $rects patches"

# routing on metal2 to metal5
set bottom_layer Metal2
set top_layer Metal5
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/meco_${round}_congestion.rpt -verbose

# jumpers to a higher layer break long runs that a gate sees alone, since a diode from a spare cluster often
# stands too far from the gate to serve it (run f17: packet[4], packet_remote[6] and a scan hop at 204 to
# 256 against 200 after four rounds of diodes)
repair_antennas -jumper_only
set drc_report $reports/meco_${round}_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 12 -verbose 1
if {![file exists $drc_report]} {
  error "the router wrote no $drc_report"
}

set handle [open $drc_report]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle

# results
set unrouted {}
dict for {name net} $listed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts "router violations: $markers"
puts "changed nets without wiring: [llength $unrouted] [join $unrouted]"

# a round before the last is a trial, whose violations and antennas the next round's patch takes up
write_db $build/6_meco_${round}_route.odb.tmp
file rename -force $build/6_meco_${round}_route.odb.tmp $build/6_meco_${round}_route.odb
if {[llength $unrouted] || ($markers && $round == $::env(MECO_ROUNDS))} {
  error "the change routed with $markers violations and [llength $unrouted] nets without wiring"
}
