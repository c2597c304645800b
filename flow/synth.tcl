yosys -import
source flow/config.tcl

proc count_cells {pattern} {
  return [lindex [tee -q -s result.string select -count {*}$pattern] 0]
}

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

foreach lib $slow_libs {
  read_liberty -lib $lib
}

read_slang --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis, flat
synth -flatten -top $top -run :fine
opt -purge
synth -top $top -run fine:check

# registers keep their RTL names
splitnets
yosys rename -wire t:\$*dff* t:\$*DFF*

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set stdcell_lib [lindex $slow_libs 0]
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt

# delay-oriented mapping without buffering, since placement buffers from real loads
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -liberty $stdcell_lib -constr $constraints -script $abc_script {*}$dont_use_args
opt_clean -purge

# leftover mapping buffers become wires
set abc_buffers [count_cells t:sg13g2_buf_*]
set buffer_map $build/buffer_map.v
set handle [open $buffer_map w]
foreach cell $buffer_cells {
  puts $handle "module $cell (input A, output X);\n  assign X = A;\nendmodule"
}
close $handle
techmap -map $buffer_map t:sg13g2_buf_*
opt_clean -purge

# constants and port feedthroughs
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
check -assert -mapped

# cell count
set handle [open $reports/synth_cells.txt w]
puts $handle "cells [count_cells t:*]"
puts $handle "logic_cells [count_cells "t:* t:sg13g2_buf_* %d t:sg13g2_tie* %d"]"
puts $handle "flops [count_cells t:sg13g2_df*]"
puts $handle "clock_gates [count_cells t:$clock_gate_cell]"
puts $handle "macros [count_cells t:$sram_master]"
puts $handle "abc_buffers_removed $abc_buffers"
close $handle

tee -o $reports/synth_stat.txt stat -liberty $stdcell_lib -liberty [lindex $slow_libs 1]
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
