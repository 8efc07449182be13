# spine ends
set spine_bottom [expr {$margin_y + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set_io_pin_constraint -pin_names [get_ports {eq_data[*] eq_valid}] -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [get_ports {fec_data[*] fec_valid}] -region right:$spine_bottom-$spine_top

# south edge
# each group of south ports enters at the mouth of one of the lower row's middle channels and
# runs up it to the spine
foreach {channel ports} $south_channels {
    lassign [channel_span $channel] left right
    set_io_pin_constraint -pin_names [get_ports $ports] -region bottom:[expr {$left + $tile_halo}]-[expr {$right - $tile_halo}]
}

# core clock
# core_clk enters in the middle channel of the lower row, on an M5 track
set m5_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin [expr {[lindex [$m5_grid getGridX] 0] / double($dbu)}]
set m5_pitch [expr {([lindex [$m5_grid getGridX] 1] - [lindex [$m5_grid getGridX] 0]) / double($dbu)}]
set clock_track [expr {$m5_origin + round(($die_width / 2 - $m5_origin) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_track 0] -force_to_die_boundary

place_pins -hor_layers $spine_pin_layers -ver_layers $south_pin_layers
