source flow/tile/settings.tcl
source flow/eco.tcl
set_thread_count $route_threads

define_corners slow fast
foreach lib $liberty {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBERTY) {
    read_liberty -corner fast $lib
}
read_db $results/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# repair on extracted wires, with scan shift paths timed too
set eco_bottom_layer $route_bottom_layer
set eco_top_layer $route_top_layer
set eco_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
eco_stage $block $extraction_rules $results/eco.spef {slow fast} $eco_setup_margin $eco_hold_margin $eco_rounds $results/eco_report.txt
write_db $results/eco.odb

# fill every row
filler_placement $fill_cells
global_connect
check_placement
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# violations on the filled layout, one marker each in the report
drt::check_drc -output_file $results/final_drc.rpt
set file [open $results/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "router violations: $violations"

# timing on extracted wires, functional mode
set_case_analysis 0 [get_ports $scan_enable]
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/final.spef
read_spef $results/final.spef
set report $results/route_report.txt
set file [open $report w]
puts $file "router violations $violations"
foreach corner {slow fast} {
    puts $file [format "%-5s setup wns %7.1f tns %9.1f hold wns %7.1f tns %9.1f" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# insertion delay of the registers, and of the edge registers against the mean
set edge_names {}
foreach inst [[$block findRegion $edge_region] getRegionInsts] {
    dict set edge_names [string map {\\ {}} [$inst getName]] 1
}
foreach corner {slow fast} {
    set latencies {}
    set edge_latencies {}
    foreach pin [all_registers -clock_pins] {
        set name [string map {\\ {}} [get_full_name [$pin instance]]]
        if {[string match ICG* [get_property [$pin instance] ref_name]]} {
            continue
        }
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
            continue
        }
        set latency [expr {($early + $late) / 2}]
        lappend latencies $latency
        if {[dict exists $edge_names $name]} {
            lappend edge_latencies $latency
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set edge_gap 0.0
    foreach latency $edge_latencies {
        set edge_gap [expr {max($edge_gap, abs($latency - $mean))}]
    }
    puts $file [format "%-5s insertion mean %6.1f min %6.1f max %6.1f over %d registers, edge registers within %5.1f of the mean (%d)" \
        $corner $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [llength $latencies] \
        $edge_gap [llength $edge_latencies]]
}

# clock pin slew, worst corner
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
    set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
puts $file [format "clock pin slew at most %.1f" $clock_slew]

# cells by threshold voltage, taps and fill left out
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] && [$master getType] eq "CORE"} {
        dict incr flavours $flavour
    }
}
dict for {flavour count} $flavours {
    puts $file [format "cells %-4s %6d" $flavour $count]
}
close $file
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_design_area >> $report
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scene fast -fields {slew cap fanout} -digits 1 >> $report

if {$violations > 0} {
    error "routing: $violations violations are left, see $results/final_drc.rpt"
}
