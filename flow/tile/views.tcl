source flow/tile/settings.tcl
set views $::env(VIEW_DIR)

if {$::env(VIEW) eq "abstract"} {
    read_db $results/final.odb
    write_verilog $views/mlsd_tile.v

    # the free M6 bands, blockages in the tile, become open tracks for the top; M1 to M5
    # and the rest of M6 are closed over the whole tile
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6" && [$box dx] == [$die dx]} {
            lappend bands [list [$box yMin] [$box yMax]]
            odb::dbObstruction_destroy $obstruction
        }
    }
    if {[llength $bands] == 0} {
        error "views: the tile has no free M6 bands"
    }
    foreach name {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    set bottom [$die yMin]
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band low high
        odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $bottom [$die xMax] $low
        set bottom $high
    }
    odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $bottom [$die xMax] [$die yMax]
    write_abstract_lef $views/mlsd_tile.lef
    exit
}

# one corner a session, so that no view takes another corner's clock-to-output
set corner $::env(CORNER)
foreach lib $::env(CORNER_LIBERTY) {
    read_liberty $lib
}
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $extraction_rules
write_spef $views/mlsd_tile_$corner.spef
read_spef $views/mlsd_tile_$corner.spef
write_timing_model -library_name mlsd_tile_$corner -cell_name mlsd_tile $views/mlsd_tile_$corner.lib

# the constraints as the views were timed, once
if {$corner eq "SS"} {
    write_sdc $views/mlsd_tile.sdc
}
