source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl

set build $::env(BUILD)
set handoff $build/handoff
set view $::env(VIEW)
file mkdir $handoff

# abstract and netlist
if {$view eq "abstract"} {
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $handoff/tsm.lef

  set fill_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend fill_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill_cells $handoff/tsm.v
} else {
  # one timing view per session, since a second corner in the session gives every view the slow clock-to-output
  set corner_libs [dict create \
    slow $slow_libs \
    typ [list $stdcell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] \
    fast $fast_libs]
  set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  if {![dict exists $corner_libs $view]} {
    error "unknown view $view, expected abstract, slow, typ or fast"
  }
  foreach lib [dict get $corner_libs $view] {
    read_liberty $lib
  }
  read_db $build/6_final.odb

  # the corner's own parasitics, read ahead of the SDC, which picks its reference registers by clock arrival
  read_spef $build/6_final_$view.spef

  # the flow's constraints without the input driving cell, which write_timing_model would add to every arc
  set ::clock_tree_built 1
  set source [open $func_sdc]
  set lines [split [read $source] "\n"]
  close $source
  set handle [file tempfile sdc /tmp/tsm_views.sdc]
  foreach line $lines {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $handle $line
    }
  }
  close $handle
  set failed [catch {read_constraints $sdc} message]
  file delete $sdc
  if {$failed} {
    error $message
  }

  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  write_timing_model -library_name tsm_[dict get $corner_names $view] -cell_name tsm $handoff/tsm_$view.lib
}
