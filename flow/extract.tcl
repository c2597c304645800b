source flow/config.tcl
source flow/common.tcl

set build $::env(BUILD)
set_thread_count $thread_count
read_views
read_db $::env(DB)

# one nominal extraction serves both corners of the flow's own reports and repairs
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF).tmp
file rename -force $::env(SPEF).tmp $::env(SPEF)
