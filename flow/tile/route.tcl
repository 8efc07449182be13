source flow/tile/settings.tcl
set_thread_count $route_threads

define_corners slow fast
foreach lib $liberty {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBERTY) {
    read_liberty -corner fast $lib
}
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# global route; the hot gcells lie under the lowest free M6 band, where the horizontal
# nets from the edge registers to the engines fall to M2 and M4, so these two keep less
# in reserve than the vertical layers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement
write_db $results/groute.odb

# detailed route; nothing above M6, whose free bands stay as blockages
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $results/route_drc.rpt -verbose 1
write_db $results/route.odb
