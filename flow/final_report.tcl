source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl

set build $::env(BUILD)
set reports $build/reports
set summary $reports/timing_summary.txt
set_thread_count $thread_count
read_corner_views
read_db $build/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $func_sdc
set_corner_rc {slow fast}
read_corner_spefs $build/6_final.spef {slow fast}

report_corner_slack final $summary
report_corner_paths $reports/final_paths.rpt
file delete -force $reports/clock_tree_final.txt $reports/clock_tree_final_skew.rpt
report_clock_tree_figures final $reports/clock_tree_final.txt
file delete -force $reports/port_skew_final.txt
report_port_skew final $reports/port_skew_final.txt ""
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
