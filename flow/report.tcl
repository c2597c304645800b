source flow/config.tcl
source flow/common.tcl

set build $::env(BUILD)
set reports $build/reports
set_thread_count $thread_count
read_libraries
read_db $build/3_place.odb
read_constraints $func_sdc
set_corner_rc slow
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# slow-corner setup with derates and uncertainty from the constraints
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup_paths.rpt
report_checks -path_delay max -group_path_count 1000 -sort_by_slack -format end > $reports/place_setup_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# cells, area and utilization
set block [ord::get_db_block]
set cells 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffers
  }
}
lassign [core_box] x1 y1 x2 y2
set core_area [expr {($x2 - $x1) * ($y2 - $y1)}]

set handle [open $reports/place_summary.txt w]
puts $handle [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle "placed_cells $cells"
puts $handle "buffers $buffers"
puts $handle "macros [llength [sram_instances $block]]"
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle

write_def $build/3_place.def
