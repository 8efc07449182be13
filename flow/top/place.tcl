source [file dirname [info script]]/settings.tcl

# libraries and floorplan
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $tile_lef
foreach liberty $liberty_files {
    read_liberty $liberty
}
read_liberty $tile_liberty
read_db $results/floorplan.odb
read_sdc $sdc_file
source $platform/setRC.tcl
# the kit gives M8 and M9 no resistance, which the drop analysis cannot take
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9
set_dont_use $dont_use_cells

source [file dirname [info script]]/regions.tcl

# the scan controls are left free in the flow, so that repair builds the scan_en tree and
# times the shift paths too
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports test_mode]

# global placement
# placement by wire length, since the spine's paths have room and timing-driven placement
# added some 3,000 buffers here for no slack that the placed design needed
global_placement -density $place_density
estimate_parasitics -placement
report_worst_slack -max

# spare groups where the top's logic stands, fixed, so that detailed placement moves the other
# cells off them: ten on the spine's centre line, one at mid-height of each channel of the lower
# row that holds top cells and rows, and one in each stretch of rows below the lower row, by the
# south ports. Those stretches lie under three channels a column pitch apart, and two groups at
# the inner ends of the outer ones leave the middle of the third more than 80 um from both.
source [file dirname [info script]]/../spares.tcl
set lower {}
set upper_bottom [$die yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] < [$die yMin] + [$die yMax]} {
        lappend lower [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    } else {
        set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    }
}
set lower [lsort -integer -index 0 $lower]
lassign [lindex $lower 0] - - lower_bottom lower_top

set spine_groups 10
set targets {}
for {set index 0} {$index < $spine_groups} {incr index} {
    lappend targets [list [expr {round([$die xMin] + ($index + 0.5) * [$die dx] / double($spine_groups))}] \
        [expr {($lower_top + $upper_bottom) / 2}]]
}

# top cells in the channels of the lower row; global placement may leave some in a channel
# without rows, which detailed placement then moves out, so such a channel gets no group
set channels {}
foreach left [lrange $lower 0 end-1] right [lrange $lower 1 end] {
    lappend channels [list [lindex $left 1] [lindex $right 0]]
}
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $lower_top || [$box yMax] <= $lower_bottom} continue
    foreach channel $channels {
        if {[$box xMin] < [lindex $channel 1] && [$box xMax] > [lindex $channel 0]} {
            dict incr channel_rows $channel
        }
    }
}
set channel_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $lower_bottom || $y > $lower_top} continue
    foreach channel $channels {
        if {$x >= [lindex $channel 0] && $x <= [lindex $channel 1]} {
            dict incr channel_cells $channel
        }
    }
}
foreach channel $channels {
    set count [expr {[dict exists $channel_cells $channel] ? [dict get $channel_cells $channel] : 0}]
    set rows [expr {[dict exists $channel_rows $channel] ? [dict get $channel_rows $channel] : 0}]
    puts [format "spares: channel from %.3f to %.3f um holds %d top cells and %d rows" [expr {[lindex $channel 0] / double($dbu)}] \
        [expr {[lindex $channel 1] / double($dbu)}] $count $rows]
    if {$count && $rows} {
        lappend targets [list [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}] [expr {($lower_bottom + $lower_top) / 2}]]
    }
}

# stretches of rows below the lower row, joined where they overlap
set stretches {}
foreach row [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] xMin] $row}]] {
    set box [[lindex $row 1] getBBox]
    if {[$box yMax] > $lower_bottom} continue
    if {[llength $stretches] && [$box xMin] < [lindex $stretches end 2]} {
        lassign [lindex $stretches end] left bottom right top
        lset stretches end [list $left [expr {min($bottom, [$box yMin])}] [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    } else {
        lappend stretches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach stretch $stretches {
    lassign $stretch left bottom right top
    lappend targets [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}
spare_groups $block $targets

# scan chains by location
source [file dirname [info script]]/../scan_stitch.tcl

# ports and electrical repair
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin
detailed_placement

# timing repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# functional timing with ideal clocks, area, power and drop
set_case_analysis 0 [get_ports $scan_enable]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set report $results/place_report.txt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_cell_usage >> $report
report_power >> $report
analyze_power_grid -net VDD >> $report
analyze_power_grid -net VSS >> $report

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
