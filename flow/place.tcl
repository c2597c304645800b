source flow/config.tcl
source flow/common.tcl

set build $::env(BUILD)
set reports $build/reports
set_thread_count $thread_count
read_libraries
read_db $build/3_1_global_place.odb
read_constraints $func_sdc
# scan_en is left free here, or repair skips its net as a constant and shift paths get no repair
unset_case_analysis [get_ports scan_en]
set_corner_rc slow
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# a buffer at every port; buffer_ports skips inputs under case analysis
buffer_ports -buffer_cell $port_buffer
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell $port_buffer -net [get_nets $port] \
    -buffer_name ${port}_input_buffer -net_name ${port}_buffered
}

# electrical and setup repair, then electrical again for what the setup moves undid
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_slack_margin -repair_tns 100
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
upsize_violators max_slew
global_connect

write_db $build/3_2_repair.odb.tmp
file rename -force $build/3_2_repair.odb.tmp $build/3_2_repair.odb
