source flow/config.tcl
source flow/common.tcl

read_libraries
read_db $::env(DB)
set mode $::env(MODE)
read_constraints constraints/tsm_$mode.sdc
check_constraints
puts "constraints $mode: clean"
