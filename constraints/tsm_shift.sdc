set core_period 20.0
set ro_period 20.0

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name ro_clk -period $ro_period [get_ports ro_clk]
set_clock_uncertainty -setup 0.30 [get_clocks ro_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ro_clk]

# ro_clk is asynchronous to core_clk, and no signal crosses between them, so no path joins the two
# clocks and neither a clock group nor a crossing bound is set; the constraint check fails on such a path

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every register shifts while scan_en is high
set_case_analysis 1 [get_ports scan_en]
# test mode holds the SRAMs idle and makes the reset synchronizers transparent
set_case_analysis 1 [get_ports scan_mode]

# boundary electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ro_outside [at_mean_arrival ro_clk]

# chamber links, functional budgets kept so capture paths stay constrained
set link_inputs [get_ports {link_data[*] link_valid[*] link_sync}]
set_input_delay {*}$core_outside -max 3.3 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs

# track-finder output
set track_outputs [get_ports {trk_data[*] trk_valid[*] trk_sector[*]}]
set_output_delay {*}$core_outside -max 4.2 $track_outputs
set_output_delay {*}$core_outside -min 0.0 $track_outputs

# readout pass-through
set readout_inputs [get_ports {ro_in_data[*] ro_in_valid}]
set_input_delay {*}$ro_outside -max 5.5 $readout_inputs
set_input_delay {*}$ro_outside -min 0.0 $readout_inputs

set readout_outputs [get_ports {ro_out_data[*] ro_out_valid}]
set_output_delay {*}$ro_outside -max 5.0 $readout_outputs
set_output_delay {*}$ro_outside -min 0.0 $readout_outputs

# scan chains, 0 to 7 on core_clk and 8 on ro_clk, 5 ns in and out of the shift period
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 5.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 5.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

set_input_delay {*}$ro_outside -max 5.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ro_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ro_outside -max 5.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ro_outside -min 0.0 [get_ports {scan_out[8]}]

# asynchronous resets
# a zero input delay only marks each reset as constrained; the bounds below replace its clocked checks
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$ro_outside 0.0 [get_ports ro_rst_n]
# in test mode core_rst_n bypasses its synchronizer and reaches every core register directly; the
# tester holds it inactive while shifting, so it is bounded to half a shift period, not timed to an edge
set_max_delay -ignore_clock_latency 10.0 -from [get_ports core_rst_n]
# held static during the shift, so the reset pin has no hold requirement
set_false_path -hold -from [get_ports core_rst_n]
# ro_rst_n bypasses the readout synchronizer in test mode in the same way
set_max_delay -ignore_clock_latency 10.0 -from [get_ports ro_rst_n]
# held static during the shift, so no hold requirement
set_false_path -hold -from [get_ports ro_rst_n]
