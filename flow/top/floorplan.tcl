source [file dirname [info script]]/settings.tcl

# libraries and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $tile_lef
foreach liberty $liberty_files {
    read_liberty $liberty
}
read_liberty $tile_liberty
read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# die from the tile size
set tile [[ord::get_db] findMaster $tile_master]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set column_pitch [expr {$tile_width + $channel_width}]

# a column off the common grid of the site and the vertical tracks puts its copy's pins between the top's tracks
foreach {name length} [list "column pitch" $column_pitch "west margin" $margin_x] {
    set steps [expr {$length / $column_grid}]
    if {abs($steps - round($steps)) > 1e-6} {
        error "$name of $length um is no multiple of $column_grid um"
    }
}

set die_width [expr {2 * $margin_x + $columns * $tile_width + ($columns - 1) * $channel_width}]
set die_height [expr {2 * $margin_y + 2 * $tile_height + $spine_height}]
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_area
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

source [file dirname [info script]]/macros.tcl

# taps
# row pieces in the channels and beside the outer tiles are too short for a tap, so they are dropped
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $tile_halo -halo_width_y $tile_halo -row_min_width $row_min_width

source [file dirname [info script]]/power.tcl
source [file dirname [info script]]/pins.tcl

# scan flops
source [file dirname [info script]]/../scan_swap.tcl

report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
