source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/bands.tcl
set views $::env(VIEW_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $tile_lef

if {$::env(VIEW) eq "abstract"} {
    read_db $results/final.odb
    write_verilog $views/mlsd.v

    # closed on every signal layer over the whole die but for the tiles' free M6 bands, which
    # stay open from edge to edge for the neighbouring lanes' buses
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set bands [tile_m6_bands $block [[ord::get_db] findMaster $tile_master]]
    if {[llength $bands] == 0} {
        error "views: the tiles have no free M6 bands"
    }
    foreach name {M1 M2 M3 M4 M5 M7} {
        odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    set bottom [$die yMin]
    foreach band $bands {
        lassign $band low high
        odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $bottom [$die xMax] $low
        set bottom $high
    }
    odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $bottom [$die xMax] [$die yMax]
    write_abstract_lef $views/mlsd.lef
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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/mlsd_$corner.spef
read_spef $views/mlsd_$corner.spef
write_timing_model -library_name mlsd_$corner -cell_name mlsd $views/mlsd_$corner.lib
