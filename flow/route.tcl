source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl

set build $::env(BUILD)
set reports $build/reports
set_thread_count $thread_count
read_corner_views
read_db $build/5_1_global_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $func_sdc
set_corner_rc {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

set route_args [list -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# diodes where the detailed routes still break the ratio, each round routed again
set diode_cell sg13g2_antennanp
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas $diode_cell -iterations 5 -ratio_margin 20
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/route_antennas.rpt

set handle [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
set handle [open $reports/route_summary.txt w]
puts $handle "router_violations $markers"
close $handle
puts "router violations: $markers"

write_db $build/5_2_route.odb.tmp
file rename -force $build/5_2_route.odb.tmp $build/5_2_route.odb
