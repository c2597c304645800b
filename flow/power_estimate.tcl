source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl

# power of one database at the typical corner with the activity of a gate-level run of the workload;
# pins that the activity file does not name (new clock and repair buffers) get the activity that
# propagates from their drivers
set build $::env(BUILD)
set db $::env(DB)
set activity $::env(ACTIVITY)
set output $::env(OUTPUT)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {![file exists $activity]} {
  error "no activity file $activity"
}

foreach lef [list $::tech_lef $::cell_lef $::sram_lef] {
  read_lef $lef
}
read_liberty $stdcell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
read_db $db
set block [ord::get_db_block]

if {$spef ne ""} {
  read_spef $spef
} else {
  set_corner_rc {typ}
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_constraints $func_sdc
namespace eval ::so {}
source $activity

# clock network by level below each port, and the clock gate that each part hangs from
set clock_level [dict create]
set clock_source [dict create]
foreach port {core_clk ro_clk} {
  set pending [list [list [[$block findBTerm $port] getNet] 0 $port]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net level source
    foreach iterm [clock_sinks $net] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[[$inst getMaster] isBlock]} {
        dict set clock_level $name $level
        dict set clock_source $name $source
        continue
      }
      if {[is_register $inst]} {
        if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} {
          continue
        }
        dict set clock_level $name $level
        dict set clock_source $name $source
        continue
      }
      if {[dict exists $clock_level $name]} {
        continue
      }
      dict set clock_level $name [expr {$level + 1}]
      set below $source
      if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        set below $name
      }
      dict set clock_source $name $source
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] [expr {$level + 1}] $below]
        }
      }
    }
  }
}

# one row per cell: power, clock level and source, and the cells that its outputs drive
set handle [open $output w]
puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_level\tclock_source\tclock_rate\tloads"
set db_insts [dict create]
foreach inst [$block getInsts] {
  dict set db_insts [string map {\\ {}} [$inst getName]] $inst
}
set scene [sta::cmd_scene]
foreach sta_inst [sta::network_leaf_instances] {
  set inst [dict get $db_insts [get_full_name $sta_inst]]
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isFiller] || [string match {*antenna*} [$master getName]] || [string match {*tap*} [$master getName]]} {
    continue
  }
  set power [sta::instance_power $sta_inst $scene]
  set level [expr {[dict exists $clock_level $name] ? [dict get $clock_level $name] : ""}]
  set source [expr {[dict exists $clock_source $name] ? [dict get $clock_source $name] : ""}]
  set rate ""
  if {$level ne ""} {
    foreach pin [get_pins -quiet -of_objects $sta_inst] {
      if {[get_property $pin lib_pin_name] in {CLK A A_CLK}} {
        set rate [lindex [get_property $pin activity] 0]
        break
      }
    }
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [[$load getInst] getName]
        }
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend loads port:[$bterm getName]
      }
    }
  }
  puts $handle [join [list [string map {\\ {}} $name] [$master getName] {*}$power $level [string map {\\ {}} $source] $rate [join [string map {\\ {}} $loads] " "]] \t]
}
close $handle

report_power
