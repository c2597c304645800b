source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl

set build $::env(BUILD)
set reports $build/reports
set summary $reports/timing_summary.txt
set_thread_count $thread_count
read_corner_views
read_db $build/4_3_cts_repair.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $func_sdc
set_corner_rc {slow fast}

# metal2 and metal3 carry the pin escapes, so they are held back most
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose

estimate_parasitics -global_routing
report_corner_slack global_route $summary

# long nets between the channels detour around the srams, so their drivers are repaired with
# global-route parasitics, and the nets that change are routed again
set setup_margin 0.25
set hold_margin 0.05
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
detailed_placement
end_incremental_route $reports/congestion_repair.rpt

# the antenna repair's own incremental route took the usage that this one left below zero in run f17
# (GRT-0228, usage 65535 on an edge beside link 2's sram), with or without jumpers, while on the tree
# stage's database routed afresh the repair by diodes alone ran clean; so the design is routed again
# here, and the repair inserts diodes only
global_route -congestion_iterations 100
estimate_parasitics -global_routing
report_corner_slack global_route_repair $summary

# antennas on the global routes, diodes legalized in place
set diode_cell sg13g2_antennanp
repair_antennas $diode_cell -iterations 5 -ratio_margin 20 -diode_only
check_placement -verbose -report_file_name $reports/global_route_placement.rpt
check_antennas -report_file $reports/global_route_antennas.rpt
global_connect

estimate_parasitics -global_routing
report_corner_slack global_route_antennas $summary
report_corner_paths $reports/global_route_paths.rpt
write_guides $build/route.guide

write_db $build/5_1_global_route.odb.tmp
file rename -force $build/5_1_global_route.odb.tmp $build/5_1_global_route.odb
