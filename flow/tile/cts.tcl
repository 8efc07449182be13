source flow/tile/settings.tcl

# slow and fast corners, both repaired
define_corners slow fast
foreach lib $liberty {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBERTY) {
    read_liberty -corner fast $lib
}
read_db $results/place.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable]

# the platform prices clock wires at 51 ohm/um, while M5, which carries the trunks, has 19
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# tree, with the limits on skew and slew that the tool layer gives its tree builder
estimate_parasitics -placement
source $tree_hook
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options
set_propagated_clock [all_clocks]

# port budgets move to the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]

# setup and hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

write_db $results/cts.odb

# report in the functional mode
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement
set report $results/cts_report.txt
set file [open $report w]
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

# cells by threshold voltage, taps left out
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
