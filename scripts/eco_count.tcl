set max_added 200
set max_moved 300
set fill_pattern sg13g2_fill_*
# antenna diodes are counted apart: they carry no function, and sign-off's cells_added leaves them out too
set diode_master sg13g2_antennanp

proc read_placements {path} {
  if {![file exists $path]} {
    error "missing database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set placements [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $::fill_pattern $master]} {
      dict set placements [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
    }
  }
  odb::dbDatabase_destroy $db
  return $placements
}

set base [read_placements $::env(BASE_DB)]
set eco [read_placements $::env(ECO_DB)]

set added 0
set diodes 0
set moved 0
set resized 0
set removed 0
dict for {name placement} $eco {
  if {![dict exists $base $name]} {
    if {[lindex $placement 0] eq $diode_master} {
      incr diodes
    } else {
      incr added
    }
    continue
  }
  lassign $placement master location orient
  lassign [dict get $base $name] base_master base_location base_orient
  if {$location ne $base_location || $orient ne $base_orient} {
    incr moved
  }
  if {$master ne $base_master} {
    incr resized
  }
}
dict for {name placement} $base {
  if {![dict exists $eco $name]} {
    incr removed
  }
}

set lines [list \
  "base_cells [dict size $base]" \
  "eco_cells [dict size $eco]" \
  "added $added limit $max_added" \
  "antenna_diodes_added $diodes" \
  "moved $moved limit $max_moved" \
  "resized $resized" \
  "removed $removed"]
set handle [open $::env(OUTPUT).tmp w]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)

if {$added > $max_added || $moved > $max_moved} {
  puts "FAIL: more than $max_added cells added or $max_moved moved"
  exit 1
}
puts "PASS"
