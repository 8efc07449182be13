source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../eco.tcl
set_thread_count $threads

# libraries at both corners and the tree
define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $tile_lef
foreach liberty [concat $liberty_files $tile_liberty] {
    read_liberty -corner slow $liberty
}
foreach liberty [concat $::env(FAST_LIBERTY_FILES) $::env(TILE_FAST_LIBERTY)] {
    read_liberty -corner fast $liberty
}
read_db $results/route.odb

# functional and scan shift modes
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
read_sdc -mode shift $shift_sdc_file
define_scene shift_slow -mode shift -liberty [concat $liberty_files $tile_liberty]
define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBERTY_FILES) $::env(TILE_FAST_LIBERTY)]
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# repair on extracted wires in both modes; new cells take the place of fill, which comes back
# without decaps, since a decap's M1 would now meet the routed wires
set block [ord::get_db_block]
set eco_bottom_layer $min_routing_layer
set eco_top_layer $max_routing_layer
set eco_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
eco_stage $block $platform/rcx_patterns.rules $results/eco.spef {slow fast shift_slow shift_fast} \
    $eco_setup_margin $eco_hold_margin $eco_rounds $results/eco_report.txt
filler_placement $eco_fill_cells
global_connect
check_placement -verbose
write_db $results/eco.odb

# the obstructions of the bands and over the tiles have served the router; the layout and its
# views leave the bands open
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M6 M7}} {
        odb::dbObstruction_destroy $obstruction
    }
}

# final database, written before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
set scenes {slow fast shift_slow shift_fast}
foreach scene $scenes {
    read_spef -corner $scene $results/final.spef
}
set report $results/route_report.txt
set file [open $report w]
foreach corner $scenes {
    puts $file [format "%-10s setup wns %7.1f tns %9.1f hold wns %7.1f tns %9.1f" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
close $file
report_clock_latency -include_internal_latency -digits 1 >> $report
report_clock_skew -include_internal_latency -digits 1 >> $report
report_clock_skew -include_internal_latency -hold -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wire_length -net * -summary >> $report
report_design_area >> $report
