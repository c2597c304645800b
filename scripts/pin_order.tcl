read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# edges west, north, east, south, each from its low end; the supply pins last, placed at their westmost strap
set edge_rank {west 0 north 1 east 2 south 3 area 4}
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    error "port $name has no pin shape"
  }

  if {[$bterm getSigType] in {POWER GROUND}} {
    set xs {}
    foreach box $boxes {
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
    set layer [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    set edge area
    set position [expr {([tcl::mathfunc::min {*}$xs] - [$die xMin]) / $dbu}]
  } else {
    if {[llength $boxes] != 1} {
      error "port $name has [llength $boxes] pin shapes, expected one"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } else {
      error "port $name is on no die edge"
    }
    if {$edge in {west east}} {
      set position [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]
    } else {
      set position [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]
    }
  }
  lappend rows [list $name [string tolower [$bterm getIoType]] $edge [join $layer " "] $position [dict get $edge_rank $edge]]
}

set handle [open $::env(OUTPUT).tmp w]
puts $handle "name,direction,edge,layer,position_um"
foreach row [lsort -integer -index 5 [lsort -real -index 4 [lsort -dictionary -index 0 $rows]]] {
  lassign $row name direction edge layer position
  puts $handle [format "%s,%s,%s,%s,%.3f" $name $direction $edge $layer $position]
}
close $handle
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
