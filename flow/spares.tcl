source flow/config.tcl
source flow/common.tcl

set build $::env(BUILD)
set reports $build/reports
set_thread_count $thread_count
read_libraries
read_db $build/3_2_repair.odb
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
set_corner_rc slow
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# a cluster's kinds as {name master count}. Clusters start at about 1.5% of the placed cells in spares
# and are added until every cell is within reach; the logic spreads over 2.3 mm2 between the srams, so a
# reach of 150 um would take some 100 clusters (4% of the cells), and 200 um takes about 60
set spare_kinds {
  {flop sg13g2_sdfrbpq_1 2}
  {nand sg13g2_nand2_1 1}
  {nor sg13g2_nor2_1 1}
  {inv sg13g2_inv_1 2}
  {mux sg13g2_mux2_1 1}
  {aoi sg13g2_a21oi_1 1}
  {oai sg13g2_o21ai_1 1}
  {buf sg13g2_buf_4 1}
  {delay sg13g2_dlygate4sd3_1 1}
  {diode sg13g2_antennanp 1}
}
set spare_fraction 0.015
set spare_reach 200.0
set spare_tie_fanout 8

# repair buffers can still sit over a macro before legalization; such a point counts at the nearest
# edge of the macro's halo, where the legalizer puts it
set macro_boxes {}
foreach inst [sram_instances $block] {
  lappend macro_boxes [instance_box $inst [expr {$sram_halo + 2.0}]]
}
proc outside_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set edges [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
        [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
      return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
    }
  }
  return [list $x $y]
}

# placed logic in bins of 20 um, each with its cell count and centroid
set bin_size 20.0
set bins [dict create]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {($x + [$master getWidth] / 2.0) / $dbu}]
  set y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
  lassign [outside_macros $x $y] x y
  set key [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] count sum_x sum_y
  } else {
    lassign {0 0.0 0.0} count sum_x sum_y
  }
  dict set bins $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  incr cells
}
set points {}
foreach key [lsort -dictionary [dict keys $bins]] {
  lassign [dict get $bins $key] count sum_x sum_y
  lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

set per_cluster 0
foreach kind $spare_kinds {
  incr per_cluster [lindex $kind 2]
}
set clusters [expr {max(1, round($spare_fraction * $cells / $per_cluster))}]
puts "placed cells $cells in [llength $points] bins, $clusters clusters of $per_cluster spares to start"

proc distance {x1 y1 x2 y2} {
  return [expr {hypot($x1 - $x2, $y1 - $y2)}]
}

proc nearest {centres x y} {
  set best -1
  set best_distance 1e9
  set index 0
  foreach centre $centres {
    set d [distance $x $y {*}$centre]
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return [list $best $best_distance]
}

# seeds spread by farthest point from the heaviest bin, then weighted k-means so that the clusters
# follow the logic's density
set heaviest [lindex [lsort -integer -decreasing -index 2 $points] 0]
set centres [list [lrange $heaviest 0 1]]
while {[llength $centres] < $clusters} {
  set far_point ""
  set far_distance -1.0
  foreach point $points {
    lassign [nearest $centres {*}[lrange $point 0 1]] index d
    if {$d > $far_distance} {
      set far_distance $d
      set far_point $point
    }
  }
  lappend centres [lrange $far_point 0 1]
}
for {set iteration 0} {$iteration < 30} {incr iteration} {
  set sums [lrepeat [llength $centres] {0 0.0 0.0}]
  foreach point $points {
    lassign $point x y count
    set index [lindex [nearest $centres $x $y] 0]
    lassign [lindex $sums $index] weight sum_x sum_y
    lset sums $index [list [expr {$weight + $count}] [expr {$sum_x + $x * $count}] [expr {$sum_y + $y * $count}]]
  }
  set moved 0.0
  set index 0
  foreach sum $sums {
    lassign $sum weight sum_x sum_y
    if {$weight > 0} {
      set centre [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
      set moved [expr {max($moved, [distance {*}$centre {*}[lindex $centres $index]])}]
      lset centres $index $centre
    }
    incr index
  }
  if {$moved < 1.0} {
    break
  }
}

# each centre moves onto the nearest bin of placed logic, so that no cluster lands on a macro or in an
# empty corner
set sites {}
foreach centre $centres {
  set best ""
  set best_distance 1e9
  foreach point $points {
    if {[lindex $point 2] < 4} {
      continue
    }
    set d [distance {*}$centre {*}[lrange $point 0 1]]
    if {$d < $best_distance} {
      set best [lrange $point 0 1]
      set best_distance $d
    }
  }
  lappend sites $best
}

# clusters added at the farthest bin until every bin is within reach; the margin covers the bin, the
# cluster's own spread and legalization
set reach [expr {$spare_reach - 25.0}]
while 1 {
  set far_point ""
  set far_distance -1.0
  foreach point $points {
    lassign [nearest $sites {*}[lrange $point 0 1]] index d
    if {$d > $far_distance} {
      set far_distance $d
      set far_point $point
    }
  }
  if {$far_distance <= $reach} {
    break
  }
  lappend sites [lrange $far_point 0 1]
}
puts [format "%d clusters, farthest bin %.1f um from a cluster" [llength $sites] $far_distance]

# the cluster's cells in rows around its site, for the detailed placer to legalize
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
proc place_cluster {insts x y} {
  set width 0.0
  foreach inst $insts {
    set width [expr {$width + [microns [[$inst getMaster] getWidth]] + 0.96}]
  }
  set rows [expr {max(1, int(ceil($width / 24.0)))}]
  set row_width [expr {$width / $rows}]
  set cursor_x [expr {$x - $row_width / 2.0}]
  set cursor_y [expr {$y - $rows * $::row_height / 2.0}]
  foreach inst $insts {
    set cell_width [expr {[microns [[$inst getMaster] getWidth]] + 0.96}]
    if {$cursor_x + $cell_width > $x + $row_width / 2.0 + 1.0} {
      set cursor_x [expr {$x - $row_width / 2.0}]
      set cursor_y [expr {$cursor_y + $::row_height}]
    }
    $inst setLocation [expr {round($cursor_x * $::dbu)}] [expr {round($cursor_y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set cursor_x [expr {$cursor_x + $cell_width}]
  }
}

# spare flops take the synchronized core reset and scan_en, both static in operation, and their clock
# pins are tied with the other inputs; the tree stage reserves a free clock sink near each cluster
set reset_net [$block findNet core_reset_n]
set scan_enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_enable_net [[$scan_enable_buffer findITerm X] getNet]
foreach net [list $reset_net $scan_enable_net] {
  if {$net eq "NULL"} {
    error "spare flops: reset or scan enable net not found"
  }
}
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set handle [open $reports/spare_cells.tsv w]
puts $handle "cluster\tinstance\tmaster\tsite_x_um\tsite_y_um"
set spares 0
set ties 0
set held {}
set flops_held {}
set cluster 0
foreach site $sites {
  set name [format spare_c%02d $cluster]
  set insts {}
  set tied {}
  foreach kind $spare_kinds {
    lassign $kind label master_name count
    set master [[ord::get_db] findMaster $master_name]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master ${name}_$label$i]
      lappend insts $inst
      puts $handle [format "%s\t%s\t%s\t%.2f\t%.2f" $name [$inst getName] $master_name {*}$site]
      incr spares
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch -- [[$iterm getMTerm] getName] {
          RESET_B { $iterm connect $reset_net }
          SCE { $iterm connect $scan_enable_net }
          default { lappend tied $iterm }
        }
      }
    }
  }

  set tie_count [expr {([llength $tied] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set j 0} {$j < $tie_count} {incr j} {
    set tie [odb::dbInst_create $block $tie_master ${name}_tie$j]
    set net [odb::dbNet_create $block ${name}_tie${j}_low]
    [$tie findITerm [lindex $tie_low 1]] connect $net
    foreach iterm [lrange $tied [expr {$j * $spare_tie_fanout}] [expr {($j + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend insts $tie
    incr ties
  }
  foreach inst $insts {
    if {[$inst findITerm Q] eq "NULL"} {
      lappend held $inst
    } else {
      lappend flops_held $inst
    }
  }
  place_cluster $insts {*}$site
  incr cluster
}
close $handle

# supplies first, since global_connect passes by dont_touch instances
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

set handle [open $reports/spares.txt w]
puts $handle [format "clusters %d spares %d ties %d placed_cells %d spare_fraction_pct %.2f farthest_bin_um %.1f" \
  [llength $sites] $spares $ties $cells [expr {100.0 * $spares / $cells}] $far_distance]
set cluster 0
foreach site $sites {
  puts $handle [format "spare_c%02d site %.1f %.1f" $cluster {*}$site]
  incr cluster
}
close $handle

# the reset and scan enable nets carry the spare flops too
estimate_parasitics -placement
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
global_connect

# the flops are held once their reset and scan enable nets are buffered
foreach inst $flops_held {
  $inst setDoNotTouch 1
}

write_db $build/3_3_spares.odb.tmp
file rename -force $build/3_3_spares.odb.tmp $build/3_3_spares.odb
