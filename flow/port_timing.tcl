# worst slack of the paths through a port for one check and data edge, in ns, or - where none is timed;
# the timer gives a figure for a port with no timed path too (an unread input, a constant), so each
# port is first looked up by path search
proc port_slack {port side edge} {
  set name [get_full_name $port]
  if {![info exists ::port_timed($name)]} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set ::port_timed($name) [llength [find_timing_paths $direction $port -path_delay min_max]]
  }
  set value [get_property $port slack_${side}_$edge]
  if {!$::port_timed($name) || $value eq "INF" || abs($value) > 1e6} {
    return -
  }
  return [format %.5f $value]
}

# an ideal edge at each input pin, with the slews given as {port {max_rise max_fall min_rise min_fall}}
proc set_pin_slews {pin_slews} {
  dict for {port slews} $pin_slews {
    lassign $slews max_rise max_fall min_rise min_fall
    set_input_transition -max -rise $max_rise [get_ports $port]
    set_input_transition -max -fall $max_fall [get_ports $port]
    set_input_transition -min -rise $min_rise [get_ports $port]
    set_input_transition -min -fall $min_fall [get_ports $port]
  }
}
