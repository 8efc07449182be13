set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set results $::env(RESULTS)

# cells and both levels' routed netlists
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier mlsd

# parasitics of the top, and of the tile once for every copy
# the linker gives each copy a module of its own, named after the instance
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ mlsd_tile*" *] {get_full_name $cell}]]
if {![llength $tiles]} {
    error "flat timing: the top netlist holds no mlsd_tile"
}
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}

# adder outputs that drive no load have no wire, and so no parasitics; any other driver without them fails
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "flat timing: no parasitic annotation report"
}
set unannotated {}
foreach {- name} [regexp -all -inline -line {^\s+(\S+/\S+)$} $annotation] {
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $pin] || ([llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1)} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "flat timing: [llength $unannotated] driven nets have no parasitics, first [lindex $unannotated 0]"
}

# constraints at the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# tile pins of the spine and the or tree; core_clk is the tree, scan_en is held by the mode and
# the chains' pins lead to ports
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        set name [file tail [get_full_name $pin]]
        if {[regexp {^(core_clk|scan_en|scan_in|scan_out)} $name]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend tile_inputs $pin
        } else {
            lappend tile_outputs $pin
        }
    }
}

# worst path through a set of pins, as slack in ps, startpoint and endpoint
proc worst_through {pins delay} {
    with_output_to_variable text {report_checks -through $pins -path_delay $delay -digits 3}
    if {![regexp {Startpoint: (\S+).*Endpoint: (\S+).*\n\s*(-?[0-9.]+)\s+slack} $text -> from to slack]} {
        return [list "" "" ""]
    }
    list $slack $from $to
}

set setup [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold [worst_slack -min]
set hold_total [total_negative_slack -min]
set boundary {}
foreach {direction pins} [list "into tiles" $tile_inputs "out of tiles" $tile_outputs] {
    foreach delay {max min} {
        dict set boundary $direction $delay [worst_through $pins $delay]
    }
}

# paths
set detail $results/${mode}_$corner.rpt
set file [open $detail w]
puts $file "flat timing, mode $mode, corner $corner, [llength $tiles] tiles\n"
puts $file "parasitics: every driver with a load is annotated\n"
puts $file [format "setup wns %.1f tns %.1f, hold wns %.1f tns %.1f (ps)\n" $setup $setup_total $hold $hold_total]
dict for {direction delays} $boundary {
    dict for {delay worst} $delays {
        lassign $worst slack from to
        if {$slack eq ""} {
            puts $file "$direction $delay: no path"
        } else {
            puts $file [format "%s %s: slack %.1f from %s to %s" $direction $delay $slack $from $to]
        }
    }
}
close $file
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $detail
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $detail
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $detail
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $detail

# boundary paths, spine rank to tile edge register and tile output register to the or tree
foreach delay {max min} {
    report_checks -through $tile_inputs -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end >> $detail
    report_checks -through $tile_inputs -path_delay $delay -format full_clock_expanded -digits 1 >> $detail
    report_checks -through $tile_outputs -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end >> $detail
    report_checks -through $tile_outputs -path_delay $delay -format full_clock_expanded -digits 1 >> $detail
}

# one line for the summary, with the verdict last
proc slack_text {slack} {
    if {$slack eq ""} {
        return "none"
    }
    format %.1f $slack
}
set verdict [expr {$setup < 0 || $hold < 0 ? "fail" : "pass"}]
set line [format "%-5s %-2s  setup wns %7.1f tns %8.1f  hold wns %6.1f tns %7.1f  into tiles %s / %s  out of tiles %s / %s  %s" \
    $mode $corner $setup $setup_total $hold $hold_total \
    [slack_text [lindex [dict get $boundary "into tiles" max] 0]] [slack_text [lindex [dict get $boundary "into tiles" min] 0]] \
    [slack_text [lindex [dict get $boundary "out of tiles" max] 0]] [slack_text [lindex [dict get $boundary "out of tiles" min] 0]] $verdict]
puts $line
set file [open $::env(REPORT) a]
puts $file $line
close $file
