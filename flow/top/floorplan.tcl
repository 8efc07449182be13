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

# channel k lies between columns k and k + 1
proc channel_span {channel} {
    global margin_x tile_width channel_width
    set left [expr {$margin_x + ($channel + 1) * $tile_width + $channel * $channel_width}]
    list $left [expr {$left + $channel_width}]
}

# margins
# the strip below the lower row keeps rows only under the mouths of the channels that carry the
# south ports, where their port buffers stand, and the strip above the upper row keeps none;
# with rows there the placer filled both with repair buffers whose wires climbed over the tiles
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set south_top [expr {round($margin_y * $dbu)}]
set north_bottom [expr {round(($die_height - $margin_y) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $south_top && [$box yMin] < $north_bottom} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set origin [$box xMin]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$y >= $north_bottom} continue
    foreach {channel ports} $south_channels {
        lassign [channel_span $channel] left right
        set first [expr {int(ceil((($left - $mouth_margin) * $dbu - $origin) / double($site_width)))}]
        set last [expr {int(floor((($right + $mouth_margin) * $dbu - $origin) / double($site_width)))}]
        odb::dbRow_create $block ${name}_$channel $site [expr {$origin + $first * $site_width}] $y $orient HORIZONTAL \
            [expr {$last - $first}] $site_width
    }
}

# taps
# row pieces in the channels and beside the outer tiles are too short for a tap, so they are dropped
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $tile_halo -halo_width_y $tile_halo -row_min_width $row_min_width

source [file dirname [info script]]/power.tcl
source [file dirname [info script]]/pins.tcl

# free m6 bands
# the tiles' bands stay free from the west edge of the die to the east edge, over channels and
# margins too, for the neighbouring lanes' buses; the top's router keeps out of them
source [file dirname [info script]]/bands.tcl
set m6 [[ord::get_db_tech] findLayer M6]
foreach band [tile_m6_bands $block $tile] {
    lassign $band low high
    odb::dbObstruction_create $block $m6 0 $low [expr {round($die_width * $dbu)}] $high
}

# no top signal crosses a tile: every tile pin faces the spine, and the south ports climb the
# channels, which the router otherwise left for m7 tracks over the tiles beside them
set m7 [[ord::get_db_tech] findLayer M7]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# scan flops
source [file dirname [info script]]/../scan_swap.tcl

report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
