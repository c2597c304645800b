source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl
source flow/port_timing.tcl

set build $::env(BUILD)
set handoff $build/handoff
set view $::env(VIEW)
file mkdir $handoff

# abstract and netlist; flow/lef_view.py clears the pins of the abstract's obstruction
if {$view eq "abstract"} {
  read_db $build/6_final.odb
  file mkdir $build/handoff_work
  write_abstract_lef -bloat_occupied_layers $build/handoff_work/tsm_abstract.lef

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
  # slew that the constraints' driving cell gives each input pin, from a session of its own because a
  # driving cell once set can not be taken back
  set pin_slews {}
  set probe [exec env BUILD=$build VIEW=$view openroad -exit -no_init flow/input_slews.tcl]
  foreach line [split $probe "\n"] {
    if {[regexp {^input_slew (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> port max_rise max_fall min_rise min_fall]} {
      dict set pin_slews $port [list $max_rise $max_fall $min_rise $min_fall]
    }
  }
  if {![dict size $pin_slews]} {
    error "no input slew from flow/input_slews.tcl"
  }

  foreach lib [dict get $corner_libs $view] {
    read_liberty $lib
  }
  read_db $build/6_final.odb

  # the corner's own parasitics, read ahead of the SDC, which picks its reference registers by clock arrival
  read_spef $build/6_final_$view.spef

  # the flow's constraints in the chip's frame: every port delay counts from an ideal clock edge at the
  # clock pin and is zero, the pins have no driving cell, which write_timing_model would add to every arc,
  # and there is no clock uncertainty; each port's clock, each bound and the derates are kept for the arcs
  set ::clock_tree_built 1
  set ::port_clocks {}
  set ::port_bounds {}
  set ::derates {}
  set ::output_load ""
  foreach command {set_input_delay set_output_delay set_max_delay set_timing_derate set_load} {
    rename $command sdc_$command
  }
  # the timer reads each caller's command as a list to name the SDC line, so none is written with {*}
  proc run_sdc {command arguments} {
    set call [linsert $arguments 0 $command]
    eval $call
  }
  proc port_delay {command arguments} {
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    if {$clock eq "" || [lsearch -exact $arguments -clock] < 0} {
      error "a port delay without a clock: $arguments"
    }
    foreach port [lindex $arguments end] {
      dict set ::port_clocks [get_full_name $port] $clock
    }
    sdc_$command -clock $clock 0 [lindex $arguments end]
  }
  proc set_input_delay {args} {
    port_delay set_input_delay $args
  }
  proc set_output_delay {args} {
    port_delay set_output_delay $args
  }
  proc first_number {arguments} {
    foreach word $arguments {
      if {[string is double -strict $word]} {
        return $word
      }
    }
    error "no value in $arguments"
  }
  proc set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {$from < 0 || [lsearch -exact $args -ignore_clock_latency] < 0} {
      error "a bound that the view can not carry: set_max_delay $args"
    }
    foreach port [lindex $args [expr {$from + 1}]] {
      dict set ::port_bounds [get_full_name $port] [first_number $args]
    }
    run_sdc sdc_set_max_delay $args
  }
  proc set_timing_derate {args} {
    dict set ::derates [lsearch -all -inline -regexp $args {^-(early|late|cell_delay|net_delay)$}] [first_number $args]
    run_sdc sdc_set_timing_derate $args
  }
  proc set_load {args} {
    set ::output_load [lindex $args 0]
    run_sdc sdc_set_load $args
  }
  proc set_driving_cell {args} {
  }
  proc set_clock_uncertainty {args} {
  }
  read_constraints $func_sdc

  # each edge is ideal at its pin but has the slew of the driving cell, which the first stage behind it feels
  set_pin_slews $pin_slews

  # delay arcs of the tool's model, which leaves out the derates, and the port timing with them
  file mkdir $build/handoff_work
  set model $build/handoff_work/tsm_$view.model.lib
  write_timing_model -library_name tsm_[dict get $corner_names $view] -cell_name tsm $model

  set handle [open $build/handoff_work/tsm_$view.arcs w]
  puts $handle "load $::output_load"
  dict for {key value} $::derates {
    puts $handle "derate [join $key ,] $value"
  }
  dict for {name clock} $::port_clocks {
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    set slacks {}
    foreach side {max min} {
      foreach edge {rise fall} {
        lappend slacks [port_slack $port $side $edge]
      }
    }
    set bound [expr {[dict exists $::port_bounds $name] ? [dict get $::port_bounds $name] : "-"}]
    puts $handle [format "port %s %s %s period %.5f bound %s slack %s" $name \
      [get_property $port direction] $clock $period $bound [join $slacks " "]]
  }
  close $handle
}
