source [file dirname [info script]]/settings.tcl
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
read_db $results/cts.odb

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

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -verbose -congestion_report_file $results/congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repair.rpt

# fill
# the decaps go in ahead of the router, which then routes round their M1
filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $results/groute.odb

# detailed route
set_thread_count $router_threads
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set_thread_count $threads
write_db $results/route.odb
