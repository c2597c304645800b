source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl

# slew at each input pin of the routed block behind the constraints' driving cell, at one corner
set build $::env(BUILD)
set corner_libs [dict create \
  slow $slow_libs \
  typ [list $stdcell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast $fast_libs]
foreach lib [dict get $corner_libs $::env(VIEW)] {
  read_liberty $lib
}
read_db $build/6_final.odb
read_spef $build/6_final_$::env(VIEW).spef
set ::clock_tree_built 1
read_constraints $func_sdc

foreach port [all_inputs] {
  set slews {}
  foreach side {max min} {
    foreach edge {rise fall} {
      lappend slews [format %.5f [get_property $port slew_${side}_$edge]]
    }
  }
  puts "input_slew [get_full_name $port] [join $slews " "]"
}
