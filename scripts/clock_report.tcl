set corner $::env(CORNER)
set stdcell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# one corner per session
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib}
  typ {sg13g2_stdcell_typ_1p20V_25C.lib RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib}
}
lassign [dict get $corner_files $corner] stdcell_lib sram_lib
read_liberty $stdcell_lib_dir/$stdcell_lib
read_liberty $sram_lib_dir/$sram_lib
read_db $::env(DB)
set block [ord::get_db_block]

# extract_parasitics alone annotates nothing in the timer, so every wire would time as zero. The flow's SPEF of
# this corner is read ahead of the SDC, since the SDC picks its reference registers by clock arrival.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# drivers without parasitics, leaving out outputs that drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "cannot read report_parasitic_annotation"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[set pin [get_pins -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is neither a pin nor a port"
  }
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
puts "parasitics $corner drivers [llength $unannotated] of $listed listed unannotated [lrange $unannotated 0 2]"

# clock pin arrival midway between the early and the late path, as port budgets count it
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc figures {label times} {
  if {![llength $times]} {
    puts "figure $::corner $label pins 0"
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "figure %s %s pins %d min %.4f mean %.4f max %.4f" $::corner $label [llength $times] $earliest \
    $mean $latest]
  return $mean
}

# register and sram clock pins
sta::worst_slack_cmd max
set times [dict create core_clk {} ro_clk {} sram {}]
set strays {}
set spares_tied 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock == 1"] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set clocks [get_property $pin clocks]
  set clock [expr {[llength $clocks] == 1 ? [get_property $clocks full_name] : ""}]
  if {$cell eq $sram_master && $clock eq "core_clk"} {
    dict lappend times sram [arrival $pin]
  } elseif {$cell ne $sram_master && $clock in {core_clk ro_clk}} {
    dict lappend times $clock [arrival $pin]
  } elseif {![llength $clocks] && [string match spare_c* [get_full_name [get_cells -of_objects $pin]]]
            && [string match spare_c*_low [get_full_name [get_nets -of_objects $pin]]]} {
    incr spares_tied
  } else {
    lappend strays "[get_full_name $pin]:[join [lmap item $clocks {get_property $item full_name}] +]"
  }
}
set core_mean [figures core_clk [dict get $times core_clk]]
figures ro_clk [dict get $times ro_clk]
set sram_mean [figures sram [dict get $times sram]]
if {$core_mean ne "" && $sram_mean ne ""} {
  puts [format "figure %s sram_offset %.4f" $corner [expr {$core_mean - $sram_mean}]]
}
puts "figure $corner strays [llength $strays] [lrange $strays 0 2]"
puts "figure $corner spare_flops_tied $spares_tied"

# utilization over the core, fill, decap and taps left out
set cell_area 0.0
set macro_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "figure %s utilization cells %.0f macros %.0f core %.0f" $corner $cell_area $macro_area $core_area]

# the net behind each clock pin: its load on the chip's driver and how far it runs before a stage
foreach clock {core_clk ro_clk} {
  sta::redirect_string_begin
  report_net -digits 4 $clock
  set report [sta::redirect_string_end]
  if {![regexp -line {^ Total capacitance: (?:\S+-)?(\S+)$} $report -> total] ||
      ![regexp -line {^ Wire capacitance: (?:\S+-)?(\S+)$} $report -> wire]} {
    error "cannot read report_net of $clock"
  }
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set farthest 0.0
  set loads 0
  foreach iterm [[$block findNet $clock] getITerms] {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    incr loads
  }
  puts [format "figure %s pin_net %s total_pf %.4f wire_pf %.4f loads %d farthest_um %.0f" $corner $clock $total \
    $wire $loads $farthest]
}
puts "clock report done"
