# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set liberty [lsort [glob $::env(LIB_DIR)/*.lib]]
set dont_use $::env(DONT_USE)
set site asap7sc7p5t

# design
set design mlsd_tile
set results $::env(RESULTS)
set func_sdc sdc/mlsd_tile.func.sdc

# floorplan; release 2.0 keeps the outline of release 1.4, which was sized at 58% utilization for
# that release's cells on the 1.728 um column and 0.54 um row grid, since the top is placed on its
# abstract
set die_width 72.576
set die_height 114.48
set core_margin 0.27
set pin_layer M5
set pin_length 0.192
set clock_port core_clk
set signal_layers M2-M6
set clock_layers M4-M6
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set supply_voltage 0.63
set free_band_count 4
set free_band_share [expr {1.0 / 3}]
set band_gap 0.32

# scan
set scan_enable scan_en
set scan_chains {
    core_clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
}
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_column_width 4.0
set scan_chain_file $results/scan_chains.txt
set port_buffer BUFx2_ASAP7_75t_R

# placement
set place_density 0.68
set edge_band_height 5.4
set engine_bottom 6.48
set engine_channel 1.08
set engine_pattern {*engine*}

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 20
set clock_max_slew 40
set tree_hook tools/cts_hook.tcl
set setup_margin 10
set hold_margin 10
set edge_region edge

# routing
set route_threads 8
set layer_adjustments {M2 0.2 M3 0.25 M4 0.1 M5 0.25 M6 0.25}
set route_bottom_layer M2
set route_top_layer M6
# the routed tile is repaired only where a margin is missed
set eco_setup_margin 0
set eco_hold_margin 2
set eco_rounds 3
set eco_buffer BUFx4_ASAP7_75t_R
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set extraction_rules $platform/rcx_patterns.rules

# layout stream
set layout_tech $platform/KLayout/asap7.lyt
set cell_layouts [list \
    $platform/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform/gds/asap7sc7p5t_28_L_220121a.gds]
