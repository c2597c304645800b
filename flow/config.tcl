set top tsm
set thread_count 8

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# the platform's copy of the cell timing views, which sign-off reads too; the kit's own copy is a later revision
set stdcell_lib_dir $platform_dir/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef
set slow_libs [list $stdcell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set func_sdc constraints/tsm_func.sdc
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
# sign-off extracts with these cut resistances (ohm) and scales the capacitance by corner
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# synthesis
set clock_gate_cell sg13g2_slgcp_1
set abc_script flow/abc_delay.script
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set dont_use_cells {sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set min_buffer {sg13g2_buf_1 A X}
set buffer_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# floorplan; the outline is computed until it is frozen here
set core_utilization 0.46
set aspect_ratio 1.25
# fixed at RTL freeze, from 46% utilization at 1.25:1 on the synthesis of commit 9624f7e
set core_width 2088.96
set core_height 1670.76
set core_margin_x 10.08
set core_margin_y 11.34
set site CoreSite
set manufacturing_grid 0.005
set spine_width 130.0
set mid_band 75.0
set sram_halo 10.0
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layers {Metal2 Metal3 Metal4 Metal5}
set pin_layer_horizontal Metal3
set readout_pin_layers {Metal2 Metal4}

# power grid
set rail_width 0.44
set metal5_strap_width 3.0
set metal5_strap_pitch 20.0
set top_strap_width 5.0
set top_strap_pitch 60.0

# placement
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set place_density 0.55
set write_logic_density 0.60
set scan_stripe 20.0
set core_chains 8
set chain_balance_pct 10
set port_buffer sg13g2_buf_4
set setup_slack_margin 0.1
set slew_margin_pct 20
set cap_margin_pct 10
set max_utilization 0.75
