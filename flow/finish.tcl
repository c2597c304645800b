source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl

set build $::env(BUILD)
set reports $build/reports
set_thread_count $thread_count
read_corner_views
read_db $build/5_4_electrical.odb
set block [ord::get_db_block]

# a net named like an instance breaks a netlist reader, so such nets take a suffix
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# plain fill, since the decap cells break Metal1 spacing next to the routes
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/final_placement.rpt

# the router's patches live only until an extraction, so every view is written first
write_db $build/6_final.odb.tmp
file rename -force $build/6_final.odb.tmp $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v
