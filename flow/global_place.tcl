source flow/config.tcl
source flow/common.tcl
source flow/scan_chains.tcl

set build $::env(BUILD)
set reports $build/reports
set_thread_count $thread_count
read_libraries
read_db $build/2_2_pdn.odb
read_constraints $func_sdc
set_corner_rc slow
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set bands [floorplan_bands]

# channel mouths at the spine: the half next to each readout stage stays open for it
lassign [dict get $bands spine] spine_left spine_right
lassign [dict get $bands channel_a] a_bottom a_top
lassign [dict get $bands channel_b] b_bottom b_top
set a_middle [expr {($a_bottom + $a_top) / 2.0}]
set b_middle [expr {($b_bottom + $b_top) / 2.0}]
create_blockage -soft -region [list $spine_left $a_bottom $spine_right $a_middle]
create_blockage -soft -region [list $spine_left $b_middle $spine_right $b_top]

# write logic in front of each sram at limited density, leaving room for the late-segment change
foreach inst [sram_instances $block] {
  lassign [instance_box $inst] x1 y1 x2 y2
  set depth [expr {($a_top - $a_bottom) / 2.0 - $sram_halo}]
  if {[$inst getOrient] eq "R0"} {
    set region [list $x1 [expr {$y1 - $sram_halo - $depth}] $x2 [expr {$y1 - $sram_halo}]]
  } else {
    set region [list $x1 [expr {$y2 + $sram_halo}] $x2 [expr {$y2 + $sram_halo + $depth}]]
  }
  create_blockage -region $region -max_density [expr {round($write_logic_density * 100)}]
}

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# registers that belong beside fixed pins; detailed placement legalizes them with the rest
source flow/anchors.tcl
anchor_registers $block $bands
global_connect

# scan chains by location
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
stitch_scan_chains $block $core_chains [expr {round($scan_stripe * $dbu)}] $reports/scan_chains.txt
check_constraints

write_db $build/3_1_global_place.odb.tmp
file rename -force $build/3_1_global_place.odb.tmp $build/3_1_global_place.odb
