read_db $::env(TILE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

if {$::env(VIEW) eq "abstract"} {
    # the placed tile has no signal wires yet, so its abstract is closed on M1 to M5 over the
    # whole tile and on M6 outside the free bands, where the tile's own routes will run, while
    # the bands, which are blockages in the tile, become open tracks for the top
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6" && [$box xMax] - [$box xMin] == [$die dx]} {
            lappend bands [list [$box yMin] [$box yMax]]
            odb::dbObstruction_destroy $obstruction
        }
    }
    if {[llength $bands] == 0} {
        error "tile views: the tile has no free M6 bands"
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
    write_abstract_lef $::env(VIEW_FILE)
    exit
}

# timing view of one corner
foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name mlsd_tile_$::env(CORNER) -cell_name mlsd_tile $::env(VIEW_FILE)
