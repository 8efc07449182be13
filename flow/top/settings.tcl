set design mlsd
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set liberty_files $::env(LIBERTY_FILES)
set tile_lef $::env(TILE_LEF)
set tile_liberty $::env(TILE_LIBERTY)
set sdc_file $::env(SDC_FILE)

# floorplan
set site asap7sc7p5t
set tile_master mlsd_tile
set columns 8
set column_grid 1.728
set channel_width 10.368
set spine_height 85.05
set margin_x 5.184
set margin_y 6.48
set core_margin 1.08
set tile_halo 1.08
set row_min_width 14.0

# signal routing layers, with M8 and M9 kept for the supply mesh
set min_routing_layer M2
set max_routing_layer M7

# pins, as release 1.4's top placed them
set pin_start signoff/start/mlsd.def
# south ports by channel of the lower row: test inputs, AHB with clocks and resets, test outputs
set south_channels {
    2 {scan_in* scan_en}
    3 {h* fab_clk fab_rst_n core_rst_n}
    4 {scan_out* test_mode}
}
# the strip below the lower row takes cells this far either side of those channels
set mouth_margin 5.184

# power grid
set rail_width 0.018
set strap_width_m7 0.544
set strap_pitch_m7 5.184
# M8 and M9 carry only the supply, so their straps are as wide and as close as the rules allow
set strap_width_m8 2.0
set strap_width_m9 2.0
set strap_space 1.0
set strap_offset 1.5
set strap_nets {VSS VDD}
# the package's bumps in a checkerboard of this pitch on each rail, centred on the die, which sets
# the M8 edge zones
set bump_pitch 124.416
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set resistance_m8 8.4e-3
set resistance_m9 8.9e-3

# placement
# spine regions as name, west and east edge in shares of the die width, and cells by hierarchy
set spine_regions {
    west_end 0.0 0.10 {u_scheduler.* u_sample_spine.beat_* u_sample_spine.launch_*}
    west_rank 0.20 0.30 {u_sample_spine.west_*}
    middle 0.40 0.60 {u_reset_synchronizer.* u_adaptation.* u_core_registers.* u_ahb_slave.*}
    east_rank 0.70 0.80 {u_sample_spine.east_*}
    east_end 0.90 1.0 {u_decision_tree.window_* u_output_stage.*}
}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_SL DFFHQx4*}
set place_density 0.45
# routed wires to the tiles came out up to 6% slower than their estimates at placement
set slew_margin 10
set setup_margin 0

# scan
# chains 0 to 31 are the tiles' own, passed through the top
set scan_enable scan_en
set scan_chains {
    core_clk {{scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]}}
    fab_clk {{scan_in[34] scan_out[34]}}
}
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_column_width 40.0
set scan_chain_file $results/scan_chains.txt

# clock tree
set threads 4
set shift_sdc_file sdc/mlsd.shift.sdc
set clock_wire_layer M5
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# the trunk gets a repeater wherever a branch would run longer than this, in um
set clock_trunk_segment 90.0
# clock branches more than a step earlier than the latest get a delay buffer, in ps
set clock_balance_step 10
set clock_balance_rounds 12
set clock_tree_setup_margin 10
set clock_tree_hold_margin 10

# routing
set clock_min_routing_layer M4
# the platform's own share of every layer held back for the detailed router
set routing_adjustment 0.25
set route_setup_margin 5
set route_hold_margin 5
set router_threads 8
# decaps of both flavours fill most of the empty spine in a tenth of the cells that plain fillers take
set filler_cells {}
foreach flavour {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavour
    }
}

# repair on the routed database, only where a margin is missed
set eco_setup_margin 0
set eco_hold_margin 2
set eco_rounds 3
set eco_fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set eco_buffer BUFx4_ASAP7_75t_R

# stream
set layout_tech $platform/KLayout/asap7.lyt
set cell_layouts [list $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds]
