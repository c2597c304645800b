source flow/config.tcl
source flow/common.tcl

set build $::env(BUILD)
set_thread_count $thread_count
read_views
read_db $::env(DB)

# the kit's rules hold one nominal model; the corners differ only by the capacitance scale of write_corner_spefs
dict for {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF).tmp
file rename -force $::env(SPEF).tmp $::env(SPEF)
write_corner_spefs $::env(SPEF)
