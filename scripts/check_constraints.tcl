source flow/config.tcl
source flow/common.tcl

read_libraries
read_db $::env(DB)
set mode $::env(MODE)
read_constraints constraints/tsm_$mode.sdc
if {[info exists ::env(EXTRA_SDC)]} {
  read_constraints $::env(EXTRA_SDC)
}
# free spare flops have their clock pins tied low, so check_setup lists them as unclocked register
# pins; that list may hold nothing else, and any other finding fails
utl::redirectStringBegin
check_setup -verbose
set output [utl::redirectStringEnd]
puts -nonewline $output
set findings {}
set spare_pins 0
set listed 0
foreach line [split $output "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> listed]} {
    continue
  }
  if {[regexp {^spare_c\d+_flop\d+/CLK$} $line]} {
    incr spare_pins
    continue
  }
  lappend findings $line
}
if {[llength $findings] || $listed != $spare_pins} {
  error "check_setup is not clean: [lrange $findings 0 4]"
}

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
