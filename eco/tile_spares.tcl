source flow/tile/settings.tcl
source flow/eco.tcl
source flow/spares.tcl

set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "build/mlsd_tile/final.odb"}]
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/eco/reset_hold/mlsd_tile"}]
file mkdir $results

# libraries at both corners
define_corners slow fast
foreach lib $liberty {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBERTY) {
    read_liberty -corner fast $lib
}
read_db $start_db
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes {slow fast}
set report [open $results/eco_report.txt w]

proc note {text} {
    puts $::report $text
    puts "spares: $text"
}

proc fail {text} {
    note "FAILED: $text"
    close $::report
    error "spares: $text"
}

note "start $start_db"

# start figures, functional mode on a fresh extraction
eco_extract $extraction_rules $results/start.spef $scenes
set start_figures [eco_figures $scenes]

proc violation_count {file_name} {
    if {![file exists $file_name]} {
        error "spares: no violation report $file_name"
    }
    set file [open $file_name]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}
drt::check_drc -output_file $results/start_drc.rpt
set start_violations [violation_count $results/start_drc.rpt]

# start cells and wires
set start_cells {}
set start_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    dict set start_cells [$inst getName] [list $name {*}[$inst getLocation] [$inst getOrient]]
    if {![string match TAPCELL* $name]} {
        set start_area [expr {$start_area + [$master getWidth] * [$master getHeight]}]
    }
}
set start_wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set start_wires [$net getName] [$wire getLength]
    }
}

# group grid, 3 columns by 4 rows over the outline
set columns 3
set rows 4
set distance_bound 30.0
set die [$block getDieArea]
set pitch_x [expr {[$die dx] / double($columns)}]
set pitch_y [expr {[$die dy] / double($rows)}]
note [format "grid: %d x %d groups, pitch %.3f x %.3f um, bound %.1f um Manhattan from every cell to a group" \
    $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $distance_bound]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# groups, numbered from the lower left along each grid row
set groups {}
set removed_fill 0
set number 0
spare_fill_index $block
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        incr number
        set x [expr {round([$die xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$die yMin] + ($row + 0.5) * $pitch_y)}]
        set cells [spare_group_add $block $number]
        incr removed_fill [spare_group_place $block $cells $x $y]
        dict set groups $number [list $x $y $cells]
    }
}
filler_placement $fill_cells
global_connect

# every spare placed and supplied
set added {}
set centres {}
dict for {number group} $groups {
    lassign $group x y cells
    foreach inst $cells {
        if {[$inst getPlacementStatus] ni {PLACED FIXED}} {
            fail "[$inst getName] is not placed"
        }
        foreach pin {VDD VSS} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                fail "[$inst getName]/$pin is not connected"
            }
        }
        dict incr added [[$inst getMaster] getName]
    }
    lassign [spare_centre $cells] centre_x centre_y
    lappend centres [list $centre_x $centre_y]
    note [format "group spare_g%02d: target (%.3f, %.3f) um, cells around (%.3f, %.3f) um" $number \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
}
if {[dict size $groups] == 0} {
    fail "no spare group placed"
}
check_placement -verbose

# no start cell moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            incr moved
        }
        dict unset start_cells $name
    }
}
set lost [dict size $start_cells]

# tie nets only; the M6 bands are obstructions of the start database, so the new wires keep off them
set tie_nets [lmap number [dict keys $groups] {format spare_g%02d_low $number}]
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
set unrouted {}
foreach name $tie_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}

# other nets whose wires the router changed
set rewired {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_wires $name]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] != [dict get $start_wires $name]} {
        lappend rewired $name
    }
}

# violations on the filled layout
drt::check_drc -output_file $results/final_drc.rpt
set violations [violation_count $results/final_drc.rpt]

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
eco_extract $extraction_rules $results/final.spef $scenes
set final_figures [eco_figures $scenes]

# record
note "groups: [dict size $groups]"
note "cells added: [tcl::mathop::+ {*}[dict values $added]]"
foreach master [lsort [dict keys $added]] {
    note [format "  %-24s %3d" $master [dict get $added $master]]
}
note "fill cells removed: $removed_fill"
note "start cells moved: $moved, missing: $lost"
note "tie nets routed: [llength $tie_nets], unrouted: [llength $unrouted] $unrouted"
note "other nets rewired: [llength $rewired] $rewired"
note "router violations: before $start_violations, after $violations"
foreach line $start_figures {
    note "before $line"
}
foreach line $final_figures {
    note "after  $line"
}
set spare_area 0
foreach master_name [dict keys $added] {
    set master [$db findMaster $master_name]
    set spare_area [expr {$spare_area + [dict get $added $master_name] * [$master getWidth] * [$master getHeight]}]
}
set square [expr {double($dbu) * $dbu}]
note [format "spare area: %.3f um2, %.2f%% of the tile's %.3f um2 of cells (fill and taps left out)" \
    [expr {$spare_area / $square}] [expr {100.0 * $spare_area / $start_area}] [expr {$start_area / $square}]]
lassign [spare_distance $block $centres] distance far_cell
note [format "distance: at most %.3f um from a cell to its nearest group (%s), bound %.1f um" $distance $far_cell $distance_bound]

# failures
if {$moved > 0 || $lost > 0} {
    fail "$moved start cells moved and $lost are missing"
}
if {[llength $unrouted] > 0} {
    fail "tie nets without wires: $unrouted"
}
if {$violations > 0} {
    fail "$violations router violations are left, see $results/final_drc.rpt"
}
if {$distance > $distance_bound} {
    fail "$far_cell is [format %.3f $distance] um from a group, over $distance_bound um"
}
note "passed"
close $report
