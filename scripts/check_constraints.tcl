source flow/config.tcl
source flow/common.tcl

read_libraries
read_db $::env(DB)
set mode $::env(MODE)
read_constraints constraints/tsm_$mode.sdc
if {[info exists ::env(EXTRA_SDC)]} {
  read_constraints $::env(EXTRA_SDC)
}
check_constraints

# the clocks are asynchronous, so no path may join two of them
foreach from [get_clocks *] {
  foreach to [get_clocks *] {
    if {$from eq $to} {
      continue
    }
    set paths [find_timing_paths -from $from -to $to -path_delay min_max -group_path_count 1]
    if {[llength $paths]} {
      error "a path joins [get_name $from] to [get_name $to]"
    }
  }
}
puts "constraints $mode: clean"
