source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# libraries at both corners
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
read_db $results/place.odb

# functional and scan shift modes
# scan shift alone times the core reset's removal at its synchronizer
set_mode func
read_sdc $sdc_file
read_sdc -mode shift $shift_sdc_file
define_scene shift_slow -mode shift -liberty [concat $liberty_files $tile_liberty]
define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBERTY_FILES) $::env(TILE_FAST_LIBERTY)]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9
set_dont_use $dont_use_cells

# the platform's clock wire is an average of all layers, and M5, where the trunk runs, has
# well under half of its resistance
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# the spine regions have served placement, and clock and repair buffers join no group, so
# legalizing would push every new cell out of them
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set tile_height [expr {[[[ord::get_db] findMaster $tile_master] getHeight] / double($dbu)}]
set trunk_y [expr {$margin_y + $tile_height + $spine_height / 2}]
set column_width [expr {$die_width / $columns}]

# buffer of the trunk, with its output net
proc trunk_buffer {name input x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::clock_trunk_buffer]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}

# core clock trunk
# the root stands in the rows below the lower tiles at the port, and the climb through the middle
# channel has no repeater, since the channels have no rows
set clock_net [$block findNet core_clk]
set sinks [$clock_net getITerms]
set root_net [trunk_buffer clock_trunk_root $clock_net [expr {$die_width / 2}] [expr {$core_margin + 1.0}]]
set branches [list [list [trunk_buffer clock_trunk_0_0 $root_net [expr {$die_width / 2}] $trunk_y] [expr {$die_width / 2}]]]

# binary branches down to the column centres
set span [expr {$die_width / 4}]
set level 1
while {[llength $branches] < $columns} {
    set next {}
    set index 0
    foreach branch $branches {
        lassign $branch net x
        foreach sign {-1 1} {
            set steps [expr {int(ceil($span / $clock_trunk_segment))}]
            set input $net
            for {set step 1} {$step <= $steps} {incr step} {
                set input [trunk_buffer clock_trunk_${level}_${index}_$step $input [expr {$x + $sign * $span * $step / $steps}] $trunk_y]
            }
            lappend next [list $input [expr {$x + $sign * $span}]]
            incr index
        }
    }
    set branches $next
    set span [expr {$span / 2}]
    incr level
}

# sinks to their column
# the registers hang on the tap and get a tree below it, while the clock gates and each column's
# two tiles hang on buffers beside the tap: the tree builder balances no register behind a gate
# against the rest of a tree, and it would delay every register of a tap by the tiles' own tree
set taps [lmap branch $branches {lindex $branch 0}]
set tap_buffers [lmap net $taps {[$net getFirstOutput] getInst}]
set clock_branches [lmap inst $tap_buffers {list registers [$inst getName]/Y [$inst getName]/Y}]

# buffer beside a column's tap, on the tap's input
proc side_buffer {name column} {
    set tap_buffer [lindex $::tap_buffers $column]
    lassign [$tap_buffer getLocation] x y
    trunk_buffer $name [[$tap_buffer findITerm A] getNet] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

set tile_nets {}
set gates 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set column [expr {min($columns - 1, int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $column_width))}]
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
        if {![dict exists $tile_nets $column]} {
            dict set tile_nets $column [side_buffer clock_trunk_tiles_$column $column]
            lappend clock_branches [list tiles clock_trunk_tiles_$column/Y clock_trunk_tiles_$column/Y]
        }
        $iterm connect [dict get $tile_nets $column]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        $iterm connect [side_buffer clock_trunk_gate_$gates $column]
        lappend clock_branches [list registers clock_trunk_gate_$gates/Y [$inst getName]/GCLK]
        incr gates
    } else {
        $iterm connect [lindex $taps $column]
    }
}
global_connect
detailed_placement

# leaf trees, below the taps and the clock gates
set tap_names [lmap net $taps {$net getName}]
set tree_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets {*}$tap_names fab_clk
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]

# tile insertion delay at the slow corner
# the view's tree paths of the clock pin are read at the sharpest edge, midway between early and late
set file [open $tile_liberty]
set view [read $file]
close $file
set tile_insertion 0.0
foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $type]
    if {![regexp $pattern $view -> value]} {
        error "cts: $tile_liberty gives the tile's clock pin no $type"
    }
    set tile_insertion [expr {$tile_insertion + $value / 2}]
}
unset view
puts [format "tile insertion delay %.1f" $tile_insertion]

# mean register latency below a pin, at the slow corner
proc branch_latency {kind pin} {
    set total 0.0
    set count 0
    foreach sink [get_fanout -from [get_pins $pin] -endpoints_only] {
        set inst [$sink instance]
        set macro [get_property $inst is_macro]
        if {$macro != ($kind eq "tiles") || [string match ICG* [get_property $inst ref_name]]} continue
        with_output_to_variable text {report_arrival -scene slow -digits 3 $sink}
        if {[regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2 + ($macro ? $::tile_insertion : 0.0)}]
            incr count
        }
    }
    if {!$count} {
        error "cts: no $kind below $pin"
    }
    expr {$total / $count}
}

# the register trees differ in depth with their register count, the builder balances each alone,
# and the tiles' trees are longer, so the earlier branches get delay buffers behind their trunk
# buffer until each comes within a step of the latest
estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[lmap branch $clock_branches {branch_latency [lindex $branch 0] [lindex $branch 2]}]]
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    set latencies [lmap branch $clock_branches {branch_latency [lindex $branch 0] [lindex $branch 2]}]
    puts "clock branches: [join [lmap latency $latencies {format %.1f $latency}]]"
    set inserted 0
    foreach branch $clock_branches latency $latencies {
        if {$latest - $latency > $clock_balance_step} {
            set pin [lindex $branch 1]
            set name [get_full_name [get_cells -of_objects [get_pins $pin]]]
            lassign [[$block findInst $name] getLocation] x y
            insert_buffer -net [get_nets -of_objects [get_pins $pin]] -buffer_cell $clock_root_buffer \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name ${name}_delay -net_name ${name}_delay
            incr inserted
        }
    }
    if {!$inserted} break
    estimate_parasitics -placement
}
detailed_placement

# trunk kept out of repair
set_dont_touch [get_cells clock_trunk_*]
set_dont_touch [get_nets core_clk]
foreach net [get_nets clock_trunk_*] {
    if {[get_full_name $net] ni $tap_names} {
        set_dont_touch $net
    }
}
puts "clock trunk: [llength [get_cells clock_trunk_*]] buffers, [llength $taps] taps"

# port budgets move to the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
read_sdc -mode shift $shift_sdc_file
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# setup and hold in both modes at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $clock_tree_setup_margin
repair_timing -hold -hold_margin $clock_tree_hold_margin
detailed_placement
check_placement -verbose

write_db $results/cts.odb

# timing, skew and insertion delay
estimate_parasitics -placement
set report $results/cts_report.txt
set file [open $report w]
foreach corner {slow fast shift_slow shift_fast} {
    puts $file [format "%-10s setup wns %7.1f tns %9.1f hold wns %7.1f tns %9.1f" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# registers at ports against the mean arrival of their clock
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
        dict set clock_pins [get_full_name [$pin instance]] $pin
    }
}
set port_registers {}
foreach inst [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    set name [get_full_name $inst]
    if {[dict exists $clock_pins $name]} {
        dict set port_registers $name [dict get $clock_pins $name]
    }
}
foreach corner {slow fast} {
    foreach clock {core_clk fab_clk} {
        set mean [mean_clock_arrival $clock $corner]
        set early 0.0
        set late 0.0
        set count 0
        foreach pin [dict values $port_registers] {
            with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
            if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> minimum maximum]} continue
            set offset [expr {($minimum + $maximum) / 2 - $mean}]
            set early [expr {min($early, $offset)}]
            set late [expr {max($late, $offset)}]
            incr count
        }
        puts $file [format "%-10s %-8s mean arrival %6.1f, %4d registers at ports from %+6.1f to %+6.1f" $corner $clock $mean $count $early $late]
    }
}
close $file
report_clock_latency -include_internal_latency -digits 1 >> $report
report_clock_skew -include_internal_latency -digits 1 >> $report
report_clock_skew -include_internal_latency -hold -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
