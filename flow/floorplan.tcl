source flow/config.tcl
source flow/common.tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

read_views
read_verilog $build/1_synth.v
link_design $top
read_constraints $func_sdc

# scan flops, before the power grid exists, since scan_replace crashes on a gridded block
scan_replace
set block [ord::get_db_block]
set flops_left [count_instances {sg13g2_df*}]
if {$flops_left > 0} {
  error "scan replacement left $flops_left plain flops"
}

# outline from utilization, standard cells and macros over the core
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[set site_master [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
if {$core_width eq "" || $core_height eq ""} {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [expr {round(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
  set core_height [expr {round($core_width / $aspect_ratio / $row_height) * $row_height}]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_right [expr {$core_right + $core_margin_x}]
set die_top [expr {$core_top + $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

set handle [open $reports/outline.txt w]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "core_width_um %.2f" $core_width]
puts $handle [format "core_height_um %.2f" $core_height]
puts $handle [format "die_width_um %.2f" $die_right]
puts $handle [format "die_height_um %.2f" $die_top]
puts $handle [format "utilization_pct %.2f" [expr {100.0 * $utilization}]]
close $handle

# tracks on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# srams by link index
foreach {link inst} [find_srams $block] {
  lassign [sram_slot $link] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# keep-outs: rows cut under each sram and its halo
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
foreach inst [sram_instances $block] {
  lassign [instance_box $inst $sram_halo] x1 y1 x2 y2
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# link pins at the height of their own channel
set bands [floorplan_bands]
foreach {band links} {channel_b {2 6 3 7} channel_a {0 4 1 5}} {
  set names {}
  foreach link $links {
    lappend names {*}[bus_bits link_data [expr {32 * $link}] [expr {32 * $link + 31}]] "link_valid\[$link\]"
  }
  if {$band eq "channel_a"} {
    lappend names link_sync
  }
  place_pin_row $names west $pin_layer_horizontal {*}[dict get $bands $band]
}

# clock, reset and scan in the mid band, where the clock trunk enters
set names [list core_clk core_rst_n scan_en scan_mode {*}[bus_bits scan_in 0 8] {*}[bus_bits scan_out 0 8]]
place_pin_row $names west $pin_layer_horizontal {*}[dict get $bands mid_band]

# track-finder output along the sort region
set names {}
for {set word 0} {$word < 8} {incr word} {
  lappend names {*}[bus_bits trk_data [expr {32 * $word}] [expr {32 * $word + 31}]] "trk_valid\[$word\]" "trk_sector\[$word\]"
}
place_pin_row $names east $pin_layer_horizontal [lindex [dict get $bands channel_b] 0] [lindex [dict get $bands channel_a] 1]

# readout bus through the spine, clear of the halos
lassign [dict get $bands spine] spine_left spine_right
set spine_from [expr {$spine_left + $sram_halo}]
set spine_to [expr {$spine_right - $sram_halo}]
set names [list ro_clk ro_rst_n ro_in_valid {*}[bus_bits ro_in_data 0 143]]
place_pin_row $names north $readout_pin_layers $spine_from $spine_to
set names [list ro_out_valid {*}[bus_bits ro_out_data 0 143]]
place_pin_row $names south $readout_pin_layers $spine_from $spine_to

set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

write_db $build/2_1_floorplan.odb.tmp
file rename -force $build/2_1_floorplan.odb.tmp $build/2_1_floorplan.odb
