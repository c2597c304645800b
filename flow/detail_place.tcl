source flow/config.tcl
source flow/common.tcl

set build $::env(BUILD)
set reports $build/reports
set_thread_count $thread_count
read_libraries
read_db $build/3_3_spares.odb
set block [ord::get_db_block]

# soft and partial blockages only guide global placement; the detailed placer would treat them as hard
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.rpt

# spares stay where they were legalized: no later placement, repair or recovery moves them
set handle [open $reports/spare_placement.tsv w]
puts $handle "instance\tmaster\tx_um\ty_um\torient"
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lassign [$inst getLocation] x y
  puts $handle [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] \
    [$inst getOrient]]
}
close $handle

write_db $build/3_place.odb.tmp
file rename -force $build/3_place.odb.tmp $build/3_place.odb
