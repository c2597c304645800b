source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl

set build $::env(BUILD)
set base $::env(ECO_BASE)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count
read_corner_views
read_db $base/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $func_sdc
set_corner_rc {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

set cell_count 0
set cell_places {}
proc add_cell {master name x y connections} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco_$name]
  if {$inst eq "NULL"} {
    error "cannot make eco_$name"
  }
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  incr ::cell_count
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create $::block eco_${name}_net]
}

proc output_net {master name x y connections output} {
  set net [add_net $name]
  add_cell $master $name $x $y [dict merge $connections [list $output $net]]
  return $net
}

# loads of a net other than scan inputs and the cells that this stage adds
proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match eco_* [[$iterm getInst] getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {SCD SCE}} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# the same, looking through buffers and inverters, as {pin inverted} pairs
proc leaf_loads {net {inverted 0}} {
  set leaves {}
  foreach iterm [data_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend leaves {*}[leaf_loads [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend leaves {*}[leaf_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } else {
      lappend leaves [list $iterm $inverted]
    }
  }
  return $leaves
}

# registers that a pin reaches through combinational cells; a scan input is no functional load, and a hold
# delay cell on a scan hop led run f17's first eco stage from link 1's quality to link 0's word
proc reached_registers {iterm} {
  set found {}
  set pending [list $iterm]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[[$current getMTerm] getName] in {SCD SCE}} {
      continue
    }
    set inst [$current getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[[$inst getMaster] isBlock] || [is_register $inst]} {
      dict set found [$inst getName] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend pending $load
          }
        }
        foreach bterm [[$output getNet] getBTerms] {
          dict set found "port [$bterm getName]" 1
        }
      }
    }
  }
  return [dict keys $found]
}

proc reach_class {reached pattern} {
  set accept [llength [lsearch -all -inline -regexp $reached $pattern]]
  if {$accept == 0} {
    return other
  }
  return [expr {$accept == [llength $reached] ? "accept" : "both"}]
}

# a gate that feeds the accept and other logic gets a copy for the accept side; returns the copy's pin
# that stands for the given one
set split_count 0
proc split_gate {iterm pattern prefix} {
  set inst [$iterm getInst]
  set output ""
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set output $pin
    }
  }
  set accept_loads {}
  foreach load [data_loads [$output getNet]] {
    set class [reach_class [reached_registers $load] $pattern]
    if {$class eq "both"} {
      error "[$inst getName] and its load [[$load getInst] getName] both feed the accept and other logic"
    }
    if {$class eq "accept"} {
      lappend accept_loads $load
    }
  }
  incr ::split_count
  lassign [$inst getLocation] x y
  set connections {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend connections [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  set name ${prefix}_split$::split_count
  set net [output_net [[$inst getMaster] getName] $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] $connections \
    [[$output getMTerm] getName]]
  move_loads $accept_loads $net
  return [[$::block findInst eco_$name] findITerm [[$iterm getMTerm] getName]]
}

# whether a net reaches a scan input (SCD or SCE), directly or through buffers and delay cells (the hold
# repair puts sg13g2_dlygate cells on scan paths, which the scan shift follows as buffers)
proc reaches_scan {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {SCD SCE}} {
      return 1
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && [reaches_scan [[$inst findITerm X] getNet]]} {
      return 1
    }
  }
  return 0
}

# the data loads of a net, with each buffer that reaches no scan input taken as one load, so that the new
# driver takes the base's buffer tree; only a buffer that also drives scan inputs is looked through and
# left in place. In run f09's first eco stage every leaf was moved: the sum of bit 0 of link 4's buffer
# count then drove 18 loads from an sg13g2_xor2_1 (1.1 ns), and the fill lookup missed setup by 0.35 ns.
proc buffered_loads {net} {
  set leaves {}
  foreach iterm [data_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && [reaches_scan [[$inst findITerm X] getNet]]} {
      lappend leaves {*}[buffered_loads [[$inst findITerm X] getNet]]
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return [llength $loads]
}

# the routed base with its fill taken out; the router follows every change from here
remove_fillers
global_route -start_incremental
set placements [dict create]
foreach inst [$block getInsts] {
  dict set placements [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# each net's pins and their places, to find the nets that the change touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

# late_enable, bit 2 of the control word, on the control word's clock leaf and ahead of ghost_enable in its
# scan chain
set ghost [find_inst {ghost_enable$_DFF_PN1_}]
lassign [$ghost getLocation] gx gy
# link 0's captured word is named after the configuration packet that it also carries
proc captured_bit {link bit} {
  if {$link == 0} {
    return [find_inst "u_config.packet\\\[$bit\\\]\$_DFF_PN0_"]
  }
  return [find_inst "u_link\\\[$link\\\].u_write.captured_word\\\[$bit\\\]\$_DFF_PN0_"]
}
set packet_bit [pin_net [captured_bit 0 2] Q]
set late_enable_net [odb::dbNet_create $block late_enable]
set late_enable [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] {late_enable$_DFF_PN0_}]
$late_enable setLocation $gx [expr {$gy + 3780}]
$late_enable setPlacementStatus PLACED
foreach pin {CLK SCE} {
  [$late_enable findITerm $pin] connect [pin_net $ghost $pin]
}
# the reset from the first net of ghost_enable's reset tree, going up through its buffers, that has room for
# one more load: ghost_enable's own reset net drives 8 already (in runs f04 and f06 a buffer of the fanout
# pass could not help, since it is a ninth load itself)
proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  return $loads
}
set reset_net [pin_net $ghost RESET_B]
while {[input_loads $reset_net] >= 8} {
  set driver ""
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    error "no net of ghost_enable's reset tree has room for late_enable"
  }
  set reset_net [pin_net $driver A]
}
[$late_enable findITerm RESET_B] connect $reset_net
puts "late_enable reset from net [$reset_net getName], [input_loads $reset_net] loads"
[$late_enable findITerm SCD] connect [pin_net $ghost SCD]
[$late_enable findITerm D] connect $packet_bit
[$late_enable findITerm Q] connect $late_enable_net
[$ghost findITerm SCD] disconnect
[$ghost findITerm SCD] connect $late_enable_net
incr cell_count
set x [expr {$gx / 1000.0}]
set y [expr {$gy / 1000.0}]

# late_enable outside the close cycle (phase 0 while synchronized), from the central crossing counters,
# of which every link holds a copy. A trial on run f04's base took each link's own close-cycle net instead:
# those nets are driven weakly behind a buffer of 13 loads, and the fill lookup then missed setup by 0.3 ns
# after repair at placement, against +0.006 ns from the central counters.
set central_sync [pin_net [find_inst {u_crossing.sync_captured$_DFF_PN0_}] Q]
set central_phase0 [pin_net [find_inst {u_crossing.phase_count\[0\]$_DFF_PN0_}] Q]
set central_phase1 [pin_net [find_inst {u_crossing.phase_count\[1\]$_DFF_PN0_}] Q]
set central_synced [pin_net [find_inst {u_crossing.synced$_DFF_PN0_}] Q]
set phase_zero [output_net sg13g2_nor3_1 phase_zero $x $y [list A $central_sync B $central_phase0 C $central_phase1] Y]
set not_close [output_net sg13g2_nand2_1 not_close $x $y [list A $phase_zero B $central_synced] Y]
set late_enable_open_net [output_net sg13g2_and2_2 late_enable_open $x $y [list A $late_enable_net B $not_close] X]
# its inverse refuses a flagged word for the accept, as the RTL's (late || !flag) does
set late_enable_n [output_net sg13g2_inv_1 late_enable_inv $x $y [list A $late_enable_open_net] Y]

# the shared nets reach the links of each channel through a buffer placed among them
proc channel_point {links} {
  set sum_x 0.0
  set sum_y 0.0
  foreach link $links {
    lassign [[find_inst "u_link\\\[$link\\\].u_crossing.sync_captured\$_DFF_PN0_"] getLocation] lx ly
    set sum_x [expr {$sum_x + $lx / 1000.0}]
    set sum_y [expr {$sum_y + $ly / 1000.0}]
  }
  return [list [expr {$sum_x / [llength $links]}] [expr {$sum_y / [llength $links]}]]
}
set channel_links {a {0 4 1 5} b {2 6 3 7}}
foreach {channel links} $channel_links {
  lassign [channel_point $links] px py
  set open($channel) [output_net sg13g2_buf_16 late_enable_open_$channel $px $py [list A $late_enable_open_net] X]
  set enable_n($channel) [output_net sg13g2_buf_8 late_enable_inv_$channel $px $py [list A $late_enable_n] X]
  foreach link $links {
    set link_channel($link) $channel
  }
}

# the buffer count plus one, once for each channel, from the crossing copy of link 5 and of link 7 (the copies
# nearest the channels' centres in run f09), as the RTL names them: every link's copy holds the same count as
# the central one, so a link only chooses between its own count and this sum (a link of its own 8-bit increment
# took 15 cells, and 210 in all, in run f04)
set channel_source {a 5 b 7}
foreach {channel links} $channel_links {
  lassign [channel_point $links] px py
  set source [dict get $channel_source $channel]
  set bits {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend bits [pin_net [find_inst "u_link\\\[$source\\\].buffer_count\\\[$bit\\\]\$_DFF_PN0_"] Q]
  }
  lassign $bits b0 b1 b2 b3 b4 b5 b6 b7
  set name ${channel}_count_carry
  set carry2 [output_net sg13g2_and2_1 ${name}2 $px $py [list A $b0 B $b1] X]
  set carry3 [output_net sg13g2_and3_1 ${name}3 $px $py [list A $b0 B $b1 C $b2] X]
  set carry4 [output_net sg13g2_and4_1 ${name}4 $px $py [list A $b0 B $b1 C $b2 D $b3] X]
  set carry5 [output_net sg13g2_and2_1 ${name}5 $px $py [list A $carry4 B $b4] X]
  set carry6 [output_net sg13g2_and3_1 ${name}6 $px $py [list A $carry4 B $b4 C $b5] X]
  set carry7 [output_net sg13g2_and4_1 ${name}7 $px $py [list A $carry4 B $b4 C $b5 D $b6] X]
  set carries [list {} $b0 $carry2 $carry3 $carry4 $carry5 $carry6 $carry7]
  set count_plus_one($channel,0) [output_net sg13g2_inv_1 ${channel}_count_plus_one0 $px $py [list A $b0] Y]
  for {set bit 1} {$bit < 8} {incr bit} {
    set count_plus_one($channel,$bit) [output_net sg13g2_xor2_1 ${channel}_count_plus_one$bit $px $py \
      [list A [lindex $bits $bit] B [lindex $carries $bit]] X]
  }
  puts "channel $channel: count plus one from link $source"
}

# each link: the late flag, with late_enable and outside the close, moves the buffer count one crossing on
# for the fill lookup and the write address, lowers the quality by one, and blocks the accept on a borrow
set rewired 0
foreach link {0 1 2 3 4 5 6 7} {
  set scope "u_link\\\[$link\\\]"
  set flag_reg [captured_bit $link 31]
  set flag [pin_net $flag_reg Q]
  set copy_regs [find_inst "$scope.u_crossing.sync_captured\$_DFF_PN0_"]
  lassign [$copy_regs getLocation] cx cy
  set x [expr {$cx / 1000.0}]
  set y [expr {$cy / 1000.0}]
  set late [output_net sg13g2_and2_1 l${link}_late $x $y [list A $open($link_channel($link)) B $flag] X]

  # the filed count: each bit chosen between the link's own count and the channel's count plus one, by a
  # second copy of the late flag, since one gate would drive 11 loads
  set late_count [output_net sg13g2_and2_1 l${link}_late_count $x $y [list A $open($link_channel($link)) B $flag] X]
  for {set bit 0} {$bit < 8} {incr bit} {
    set count [pin_net [find_inst "$scope.buffer_count\\\[$bit\\\]\$_DFF_PN0_"] Q]
    set loads [buffered_loads $count]
    set sum [output_net sg13g2_mux2_1 l${link}_count$bit $x $y \
      [list A0 $count A1 $count_plus_one($link_channel($link),$bit) S $late_count] X]
    incr rewired [move_loads $loads $sum]
  }

  # quality less late, with the borrow into each bit; the borrow out of the quality is late with a quality of
  # zero, from its own gate, so that the accept does not wait for the chain (0.9 ns in four stages in a
  # trial on run f04's base)
  set borrow $late
  set quality_bits {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set quality [pin_net [captured_bit $link [expr {21 + $bit}]] Q]
    set loads {}
    foreach leaf [leaf_loads $quality] {
      lassign $leaf iterm inverted
      set reached [reached_registers $iterm]
      if {[lsearch -not -all -inline $reached "u_config*"] eq ""} {
        continue
      }
      if {[llength [lsearch -not -all -inline -regexp $reached {u_write\.write_word\\?\[2[1-4]\\?\]}]]} {
        error "link $link quality bit $bit reaches $reached"
      }
      if {$inverted} {
        error "link $link quality bit $bit reaches the stored word inverted"
      }
      lappend loads $iterm
    }
    set lowered [output_net sg13g2_xor2_1 l${link}_quality$bit $x $y [list A $quality B $borrow] X]
    if {$bit < 3} {
      set borrow [output_net sg13g2_nor2b_1 l${link}_borrow$bit $x $y [list A $quality B_N $borrow] Y]
    }
    incr rewired [move_loads $loads $lowered]
    lappend quality_bits $quality
  }
  lassign $quality_bits q0 q1 q2 q3
  set quality_zero [output_net sg13g2_nor4_1 l${link}_quality_zero $x $y [list A $q0 B $q1 C $q2 D $q3] Y]

  # the accept sees the flag only where late_enable is clear, or as the borrow
  set accept_pattern "^u_link\\\\?\\\[$link\\\\?\\\]\\.(u_write\\.fill_table|u_sram\\.write_(address|enable))"
  set flag_loads {0 {} 1 {}}
  foreach leaf [leaf_loads $flag] {
    lassign $leaf iterm inverted
    set reached [reached_registers $iterm]
    set class [reach_class $reached $accept_pattern]
    if {$class eq "other"} {
      continue
    }
    if {$class eq "both"} {
      set iterm [split_gate $iterm $accept_pattern l${link}]
    }
    dict lappend flag_loads $inverted $iterm
  }
  # the word is refused for the flag with late_enable clear, or for the borrow: (flag and not late_enable) or
  # (late and quality zero), inverted by the gate; loads that saw the flag itself get it through an inverter
  set inputs [list A1 $flag A2 $enable_n($link_channel($link)) B1 $late B2 $quality_zero]
  set accept_flag_n [output_net sg13g2_a22oi_1 l${link}_accept_flag_n $x $y $inputs Y]
  if {[llength [dict get $flag_loads 1]]} {
    incr rewired [move_loads [dict get $flag_loads 1] $accept_flag_n]
  }
  if {[llength [dict get $flag_loads 0]]} {
    set accept_flag [output_net sg13g2_inv_1 l${link}_accept_flag $x $y [list A $accept_flag_n] Y]
    incr rewired [move_loads [dict get $flag_loads 0] $accept_flag]
  }
}
puts "eco cells added $cell_count, loads moved to new nets $rewired"

# base nets that the new cells took past the fanout limit of 8 give those cells a buffer of their own; cells
# that are not in the base count as new, the setup repair's buffers too
set fanout_buffers 0
set spare_buffers {}

# a free spare buffer of the base within reach of a point: its input still on a spare tie, its output open
proc free_spare_buffer {x y reach} {
  set best ""
  set best_distance $reach
  foreach inst [$::block getInsts] {
    if {![string match spare_c*_buf* [$inst getName]] || [$inst getName] in $::spare_buffers} {
      continue
    }
    set input [$inst findITerm A]
    if {[$input getNet] eq "NULL" || ![string match spare_c*_low [[$input getNet] getName]]
        || [[$inst findITerm X] getNet] ne "NULL"} {
      continue
    }
    lassign [iterm_center $input] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# the new loads of a net over the fanout limit move behind a buffer: a spare of the base within 200 um
# where there is one, else a new cell
proc buffer_new_loads {} {
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [string match eco_* [$net getName]]} {
      continue
    }
    set loads 0
    set new_pins {}
    set new_iterms {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      incr loads
      if {![dict exists $::placements [[$iterm getInst] getName]]} {
        lappend new_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend new_iterms $iterm
      }
    }
    if {$loads > 8 && [llength $new_pins] && $loads - [llength $new_pins] >= 8} {
      error "[$net getName] has [expr {$loads - [llength $new_pins]}] loads of the base; a buffer for the new ones would be a ninth"
    }
    if {$loads <= 8 || ![llength $new_pins]} {
      continue
    }
    incr ::fanout_buffers
    set x 0.0
    set y 0.0
    foreach iterm $new_iterms {
      lassign [iterm_center $iterm] load_x load_y
      set x [expr {$x + $load_x / [llength $new_iterms]}]
      set y [expr {$y + $load_y / [llength $new_iterms]}]
    }
    set spare [free_spare_buffer $x $y 200.0]
    if {$spare ne ""} {
      lappend ::spare_buffers [$spare getName]
      $spare setDoNotTouch 0
      set input [$spare findITerm A]
      $input disconnect
      $input connect $net
      set output [odb::dbNet_create $::block eco_fanout${::fanout_buffers}_net]
      [$spare findITerm X] connect $output
      foreach iterm $new_iterms {
        $iterm disconnect
        $iterm connect $output
      }
      $spare setDoNotTouch 1
    } else {
      incr ::cell_count
      insert_buffer -load_pins $new_pins -buffer_cell sg13g2_buf_4 -buffer_name eco_fanout$::fanout_buffers \
        -net_name eco_fanout${::fanout_buffers}_net
    }
  }
  puts "fanout buffers $::fanout_buffers, spare buffers used [llength $::spare_buffers], eco cells added $::cell_count"
}
buffer_new_loads

# each new cell moves to the mean of the centres of its nets' other pins, a few rounds, so that a cell whose
# inputs and loads lie apart (the late flag of a link comes from the captured word at the west pins, its
# accept logic and sums sit at the write logic) stands between them; detailed placement legalizes them later
proc settle_new_cells {rounds} {
  set new {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::placements [$inst getName]] && [$inst findITerm CLK] eq "NULL"} {
      lappend new $inst
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $new {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK RESET POWER GROUND}} {
          continue
        }
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
          continue
        }
        set net_x 0.0
        set net_y 0.0
        set pins 0
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          lassign [[$other getInst] getLocation] x y
          set net_x [expr {$net_x + $x}]
          set net_y [expr {$net_y + $y}]
          incr pins
        }
        if {$pins} {
          set sum_x [expr {$sum_x + $net_x / $pins}]
          set sum_y [expr {$sum_y + $net_y / $pins}]
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      }
    }
  }
  return [llength $new]
}
puts "new cells settled: [settle_new_cells 6]"

# setup of the new logic on placement parasitics, repaired on the new cells and nets only; in run f04 the
# shared enable and the sums of the buffer count took the fill lookup 1.2 ns past the period
estimate_parasitics -placement
set touch_held {}
foreach inst [$block getInsts] {
  if {[dict exists $placements [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend touch_held $inst
  }
}
set nets_held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match eco_* [$net getName]] || [$net getName] eq "late_enable"} {
    continue
  }
  set reaches_new 0
  foreach iterm [$net getITerms] {
    if {![dict exists $placements [[$iterm getInst] getName]]} {
      set reaches_new 1
    }
  }
  if {!$reaches_new} {
    $net setDoNotTouch 1
    lappend nets_held $net
  }
}
# without load splitting, which fails on base nets whose other loads are held (RSZ-3006 in a trial on
# run f04's base)
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -sequence "unbuffer sizeup swap buffer"
foreach inst $touch_held {
  $inst setDoNotTouch 0
}
foreach net $nets_held {
  $net setDoNotTouch 0
}
# in run f04 the repair gave a base buffer a ninth load
buffer_new_loads

# new cells legalized beside their links with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $placements [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/eco_placement.rpt
global_connect

# only the nets whose pins changed since the signatures were taken are routed again
proc route_changed_nets {signatures suffix} {
  set touched 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]}]
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched $changed
  }
  puts "nets routed again: $touched"
  end_incremental_route $::reports/eco_congestion$suffix.rpt
  set route_args [list -output_drc $::reports/eco_route_drc$suffix.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  # a net that this first route leaves over an antenna ratio is routed once more from its guides before any
  # diode goes in: in a trial of run f09's eco stage the first route gave two base nets of about 1 mm (a read
  # word into the sort, an angle of the sort) new routes over the ratio at their gates, 17 of the 18 diodes
  # went on them, and the route after the diodes was within the ratios without those 17
  set first_report $::reports/eco_antennas_first$suffix.rpt
  if {[check_antennas -report_file $first_report]} {
    set handle [open $first_report]
    set violators {}
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^Net: (\S+)$} $line -> name]} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
          error "antenna report names net $name, which the database does not have"
        }
        lappend violators $net
      }
    }
    close $handle
    if {![llength $violators]} {
      error "check_antennas found violations, but $first_report names no net"
    }
    foreach net $violators {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "nets over an antenna ratio routed again before any diode: [llength $violators]"
    detailed_route {*}$route_args
  }
  # one iteration a pass, since on a detailed route the repair does not see its own diodes: five put
  # 25 diodes on 8 pins in a trial on run f08's base, which took the change past 200 added cells
  for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 0
    global_connect
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::reports/eco_antennas$suffix.rpt
  return $touched
}
set touched [route_changed_nets $signatures ""]

# base nets that the router moved aside for the new wires can grow past their driver's limit (in run f07
# one read-data net grew from 274 to 302 fF, against 300); each such net gets a strong buffer after its
# driver, which the frozen logic allows, and the nets that this splits are routed again
# the flow's buffer_violators puts a buffer at the driver cell's origin, which for an SRAM output is the
# macro's corner (in run f13's base a buffer of a read word landed 513 um from its pin); here the buffer
# goes to the driver's pin
proc eco_buffer_violators {check} {
  set inserted 0
  foreach pin [violator_drivers $check] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    regexp {/([^/]+)$} $pin -> pin_name
    lassign [iterm_center [$inst findITerm $pin_name]] x y
    incr inserted
    insert_buffer -net [get_nets -of_objects [get_pins $pin]] -buffer_cell sg13g2_buf_16 -location [list $x $y] \
      -buffer_name eco_${check}_buffer$inserted -net_name eco_${check}_net$inserted
  }
  puts "buffered $inserted nets of $check violations at their driver pins"
}

set routed $build/6_eco_routed.odb
write_db $routed
exec env DB=$routed SPEF=$build/6_eco_routed.spef BUILD=$build openroad -exit -no_init flow/extract.tcl \
  >@ stdout 2>@ stderr
read_corner_spefs $build/6_eco_routed.spef {slow fast}
set electrical [llength [concat [violator_drivers max_capacitance] [violator_drivers max_slew]]]
puts "drivers over a capacitance or slew limit after routing: $electrical"
if {$electrical} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
    }
  }
  set before [llength [$block getInsts]]
  eco_buffer_violators max_capacitance
  eco_buffer_violators max_slew
  incr cell_count [expr {[llength [$block getInsts]] - $before}]
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $reports/eco_placement_electrical.rpt
  global_connect
  incr touched [route_changed_nets $signatures _electrical]
}

# setup of the new logic on the routed parasitics: in a trial on run f11's base the late flag reached link
# 5's fill table 0.12 ns late once routed, through a new and2_1 with eight loads. New cells are sized up
# with every base cell and net held, moved cells are legalized, and the nets whose pins changed are routed
# again
set routed $build/6_eco_routed_final.odb
write_db $routed
exec env DB=$routed SPEF=$build/6_eco_routed_final.spef BUILD=$build openroad -exit -no_init flow/extract.tcl \
  >@ stdout 2>@ stderr
read_corner_spefs $build/6_eco_routed_final.spef {slow fast}
set routed_slack [corner_slack slow max]
puts [format "setup slack of the routed change: %.3f ns" $routed_slack]
if {$routed_slack < 0.05} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  global_route -start_incremental
  set touch_held {}
  foreach inst [$block getInsts] {
    if {[dict exists $placements [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend touch_held $inst
    }
  }
  set nets_held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set reaches_new 0
    foreach iterm [$net getITerms] {
      if {![dict exists $placements [[$iterm getInst] getName]]} {
        set reaches_new 1
      }
    }
    if {!$reaches_new} {
      $net setDoNotTouch 1
      lappend nets_held $net
    }
  }
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence "sizeup swap"
  foreach inst $touch_held {
    $inst setDoNotTouch 0
  }
  foreach net $nets_held {
    $net setDoNotTouch 0
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $placements [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $reports/eco_placement_setup.rpt
  global_connect
  incr touched [route_changed_nets $signatures _setup]
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $placements [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr added
  }
}
set handle [open $reports/eco_summary.txt w]
puts $handle "cells_added $added"
puts $handle "cells_of_the_change $cell_count"
puts $handle "spare_buffers_used [llength $spare_buffers] [join $spare_buffers]"
puts $handle "loads_rewired $rewired"
puts $handle "nets_rerouted $touched"
close $handle
# the chain report of the base, with late_enable counted in the chain that ghost_enable is on
proc next_in_chain {inst} {
  set pending [list [[$inst findITerm Q] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $load
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}
set handle [open $base/reports/scan_chains.txt]
set chain_lines [split [string trim [read $handle]] "\n"]
close $handle
set lasts {}
foreach line $chain_lines {
  if {![regexp {^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$} $line -> index clock length first last]} {
    error "unread chain report line: $line"
  }
  dict set lasts $last $index
}
set current $ghost
set chain ""
for {set step 0} {$step < 1000 && $chain eq ""} {incr step} {
  if {[dict exists $lasts [$current getName]]} {
    set chain [dict get $lasts [$current getName]]
  } elseif {[set current [next_in_chain $current]] eq ""} {
    break
  }
}
if {$chain eq ""} {
  error "the chain of ghost_enable was not found"
}
set handle [open $reports/scan_chains.txt w]
foreach line $chain_lines {
  regexp {^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$} $line -> index clock length first last
  if {$index == $chain} {
    if {$first eq [$ghost getName]} {
      set first [$late_enable getName]
    }
    incr length
  }
  puts $handle "chain $index clock $clock length $length first $first last $last"
}
close $handle
puts "late_enable joins scan chain $chain"

write_db $build/6_final.odb.tmp
file rename -force $build/6_final.odb.tmp $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v
