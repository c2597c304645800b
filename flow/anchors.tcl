# registers placed by rule after the first global placement: read data at each sram's output pins,
# the link crossing copies at their write logic, readout stage 1 at the north pins and stage 2 at the south pins

proc find_instances {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc row_height {} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  return [microns [[$row getSite] getHeight]]
}

proc move_to {inst x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc bit_index {name} {
  if {![regexp {\[(\d+)\\?\][^\[]*$} $name -> bit]} {
    error "no bit index in $name"
  }
  return $bit
}

# rows of cells from an edge inward, each row filled from left to right within {left right}
proc stack_rows {insts left right edge direction per_row} {
  set height [row_height]
  set pitch [expr {($right - $left) / $per_row}]
  set i 0
  foreach inst $insts {
    set column [expr {$i % $per_row}]
    set row [expr {$i / $per_row}]
    set x [expr {$left + $column * $pitch}]
    set y [expr {$direction > 0 ? $edge + $row * $height : $edge - ($row + 1) * $height}]
    move_to $inst $x $y
    incr i
  }
}

proc sort_by_bit {insts} {
  set pairs {}
  foreach inst $insts {
    lappend pairs [list [bit_index [$inst getName]] $inst]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# buffers between an output port and its register follow the register, since global placement
# put them where the register was before it moved
proc move_output_buffers {block pattern} {
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]]} {
      continue
    }
    set buffers {}
    set net [$bterm getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      lappend buffers $driver
      set net [[$driver findITerm A] getNet]
    }
    if {$driver eq ""} {
      error "no driver of output [$bterm getName]"
    }
    lassign [$driver getLocation] x y
    foreach inst $buffers {
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}

proc anchor_registers {block bands} {
  set anchored {}
  set height [row_height]

  # read data of slot 0 in the first row off the halo, slot 1 in the second, each under its output pin
  foreach {link sram} [find_srams $block] {
    lassign [instance_box $sram] x1 y1 x2 y2
    set facing_down [expr {[$sram getOrient] eq "R0"}]
    foreach slot {0 1} {
      if {$facing_down} {
        set y [expr {$y1 - $::sram_halo - ($slot + 1) * $height}]
      } else {
        set y [expr {$y2 + $::sram_halo + $slot * $height}]
      }
      set regs [find_instances $block "^u_link\\\\?\\\[$link\\\\?\\\]\\.u_read\\.slot${slot}_word\\\\?\\\["]
      if {[llength $regs] != 27} {
        error "link $link slot $slot: [llength $regs] read data registers, expected 27"
      }
      foreach inst $regs {
        set pin [$sram findITerm "B_DOUT\[[bit_index [$inst getName]]\]"]
        set box [$pin getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set width [microns [[$inst getMaster] getWidth]]
        move_to $inst [expr {$x - $width / 2.0}] $y
        lappend anchored $inst
      }
    }
  }

  # crossing copy and its count clock gate at the middle of its link's write address registers
  foreach link {0 1 2 3 4 5 6 7} {
    set writes [find_instances $block "^u_link\\\\?\\\[$link\\\\?\\\]\\.u_sram\\.write_(address|enable)"]
    set copy [find_instances $block "^u_link\\\\?\\\[$link\\\\?\\\]\\.(u_crossing\\.|buffer_count)"]
    if {[llength $writes] != 10 || [llength $copy] != 25} {
      error "link $link: [llength $writes] write registers and [llength $copy] crossing cells, expected 10 and 25"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $writes {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + [microns $x]}]
      set sum_y [expr {$sum_y + [microns $y]}]
    }
    set x [expr {$sum_x / [llength $writes]}]
    set y [expr {$sum_y / [llength $writes]}]
    stack_rows $copy [expr {$x - 40.0}] [expr {$x + 40.0}] [expr {$y + 3 * $height}] -1 4
    lappend anchored {*}$copy
  }

  # readout stages in the spine, in pin order, stage 1 down from the north edge and stage 2 up from the south
  lassign [dict get $bands spine] spine_left spine_right
  set left [expr {$spine_left + $::sram_halo}]
  set right [expr {$spine_right - $::sram_halo - 17.0}]
  lassign [core_box] core_x1 core_y1 core_x2 core_y2
  set stage1 [sort_by_bit [find_instances $block {^u_readout\.stage1_data\\?\[}]]
  lappend stage1 {*}[find_instances $block {^u_readout\.stage1_valid}]
  set stage2 [sort_by_bit [find_instances $block {^ro_out_data\\?\[}]]
  lappend stage2 {*}[find_instances $block {^ro_out_valid}]
  if {[llength $stage1] != 145 || [llength $stage2] != 145} {
    error "readout: [llength $stage1] stage 1 and [llength $stage2] stage 2 registers, expected 145 each"
  }
  stack_rows $stage1 $left $right $core_y2 -1 4
  stack_rows $stage2 $left $right $core_y1 1 4
  lappend anchored {*}$stage1 {*}$stage2
  puts "output buffers moved to their registers: [move_output_buffers $block {^ro_out_}]"

  # the window and neighbour-offset registers in the mid band, each set in a block beside its clock gate,
  # the window below the band's middle and the offsets above; in run f04 global placement spread them over
  # both channels, so that their gated clock's leaf wires crossed sram rows and missed the clock slew limit
  lassign [dict get $bands mid_band] mid_bottom mid_top
  set middle [expr {($mid_bottom + $mid_top) / 2.0}]
  set per_row 6
  set block_width 90.0
  foreach {gate expected direction} {u_config.u_window_gate.u_cell 21 -1 u_config.u_neighbour_gate.u_cell 12 1} {
    set cell [$block findInst $gate]
    if {$cell eq "NULL"} {
      error "no clock gate $gate"
    }
    set sinks {}
    set sum_x 0.0
    foreach iterm [[[$cell findITerm GCLK] getNet] getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $cell} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        error "$gate drives [$inst getName]/[[$iterm getMTerm] getName], expected register clock pins only"
      }
      lappend sinks $inst
      set sum_x [expr {$sum_x + [microns [lindex [$inst getLocation] 0]]}]
    }
    if {[llength $sinks] != $expected} {
      error "$gate: [llength $sinks] registers, expected $expected"
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set left [expr {min(max($x - $block_width / 2.0, $core_x1), $core_x2 - $block_width - 20.0)}]
    stack_rows [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sinks] \
      $left [expr {$left + $block_width}] $middle $direction $per_row
    set rows [expr {([llength $sinks] + $per_row - 1) / $per_row}]
    set gate_y [expr {$direction > 0 ? $middle + $rows * $height : $middle - ($rows + 1) * $height}]
    move_to $cell [expr {$left + $block_width / 2.0}] $gate_y
    lappend anchored {*}$sinks $cell
  }

  puts "anchored registers: [llength $anchored]"
  return $anchored
}
