source [file dirname [info script]]/../flow/top/settings.tcl
source [file dirname [info script]]/../flow/top/bands.tcl
source [file dirname [info script]]/../flow/eco.tcl
source [file dirname [info script]]/../flow/spares.tcl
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
read_db $::env(START_DB)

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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $results/eco_report.txt w]
set scenes {slow fast shift_slow shift_fast}

proc note {text} {
    puts $::report $text
    puts "eco: $text"
}

# start figures on the start database's own extraction
eco_extract $platform/rcx_patterns.rules $results/start.spef $scenes
foreach scene $scenes {
    note [format "start %-10s setup %7.1f ps hold %7.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# queries
# registers by their RTL name, without the escapes and the synthesis suffix
set registers {}
set fill {}
set start_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        lassign [$inst getLocation] x y
        dict lappend fill [list $y [expr {$x / 5000}]] $inst
        continue
    }
    dict set start_cells $name [list $master {*}[$inst getLocation] [$inst getOrient]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] -> register]} {
        dict set registers $register $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name"
    }
    return [dict get $::registers $name]
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $name"
    }
    return $iterm
}

proc net_of {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$name is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

proc port_buffer_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "eco: port $port does not end on one input buffer"
    }
    return [net_of [[lindex $loads 0] getInst] Y]
}

# every net of a buffer and inverter tree, with its polarity against the root
proc tree_nets {root} {
    set nets [dict create [$root getName] 0]
    set open [list $root 0]
    while {[llength $open]} {
        set open [lassign $open net polarity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                set next [net_of $inst Y]
                set flip [expr {[string match INV* $master] ? !$polarity : $polarity}]
                dict set nets [$next getName] $flip
                lappend open $next $flip
            }
        }
    }
    return $nets
}

# changed and new nets, routed again at the end
set touched {}
proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

set added {}
proc new_cell {name master_name connections} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin_name net} $connections {
        move_pin [pin $inst $pin_name] $net
    }
    lappend ::added $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block eco_net_$name]
    touch $net
    return $net
}

# a new flop and its hold multiplexer, cloned from a register bit of the same kind; the clone's
# inputs take the new bit's nets where the model bit has its own
proc clone_bit {model bit name substitutes} {
    set flop_name [string map [list "\\\[$bit\\\]" "\\\[[expr {$bit + 1}]\\\]"] [$model getName]]
    if {$flop_name eq [$model getName] || [$::block findInst $flop_name] ne "NULL"} {
        error "eco: no new register name from [$model getName]"
    }
    set flop [new_cell $flop_name [[$model getMaster] getName] [list CLK [net_of $model CLK] SE [net_of $model SE]]]
    set output [new_net ${name}_n]
    move_pin [pin $flop QN] $output
    set mux [driver [net_of $model D]]
    set substitutes [concat [list [[net_of $model QN] getName] $output] $substitutes]
    set connections {}
    set used {}
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {[dict exists $substitutes [$net getName]]} {
            set net [dict get $substitutes [$net getName]]
            dict set used [$iterm getMTerm] 1
        }
        lappend connections [[$iterm getMTerm] getName] $net
    }
    if {[dict size $used] != [llength $substitutes] / 2} {
        error "eco: the hold multiplexer [$mux getName] of [$model getName] does not take every bit net"
    }
    set data [new_net ${name}_d]
    set copy [new_cell eco_${name}_mux [[$mux getMaster] getName] $connections]
    move_pin [pin $copy Y] $data
    move_pin [pin $flop D] $data
    return [list $flop $output]
}

# a flop joins its chain after the named register
set chains_in [open $::env(SCAN_CHAINS_IN)]
set chain_text [read $chains_in]
close $chains_in
proc join_chain {flop after} {
    set lines [split [string trimright $::chain_text \n] \n]
    set index [lsearch -exact $lines "  [$after getName]"]
    if {$index < 0 || [string match chain* [lindex $lines [expr {$index + 1}]]] || $index + 1 >= [llength $lines]} {
        error "eco: [$after getName] is not inside a scan chain"
    }
    set next_name [string trim [lindex $lines [expr {$index + 1}]]]
    set next [$::block findInst $next_name]
    set scan_net [net_of $next SI]
    move_pin [pin $flop SI] $scan_net
    move_pin [pin $next SI] [net_of $flop QN]
    set lines [linsert $lines [expr {$index + 1}] "  [$flop getName]"]
    for {set head $index} {![string match chain* [lindex $lines $head]]} {incr head -1} {}
    lassign [lindex $lines $head] word scan_in scan_out length
    lset lines $head "$word $scan_in $scan_out [expr {$length + 1}]"
    set ::chain_text [join $lines \n]\n
    note "scan: [$flop getName] joins the chain of $scan_out between [$after getName] and $next_name"
}

# the router's obstructions of the release in place again, and the global routes of the start
# taken up before the netlist changes
set m6 [[ord::get_db_tech] findLayer M6]
set tile [$db findMaster $tile_master]
foreach band [tile_m6_bands $block $tile] {
    lassign $band low high
    odb::dbObstruction_create $block $m6 0 $low [[$block getDieArea] xMax] $high
}
set m7 [[ord::get_db_tech] findLayer M7]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# core: the core-up shift register grows from three bits to twelve, and the write handshake stays
# blocked while its eleventh bit is low
set up_length 12
set reset_net ""
set previous [register u_core_registers.up_delay\[2\]]
set up_flops [list $previous]
for {set bit 3} {$bit < $up_length} {incr bit} {
    set model [lindex $up_flops end]
    set gate [driver [net_of $model D]]
    if {[[$gate getMaster] getName] ne "NOR2xp33_ASAP7_75t_R"} {
        error "eco: the next state of [$model getName] is not a NOR2 of the reset and the bit below"
    }
    if {$reset_net eq ""} {
        set reset_net [net_of $gate A]
    } elseif {[net_of $gate A] ne $reset_net} {
        error "eco: [$gate getName] takes another reset net"
    }
    set flop_name [string map [list "\\\[[expr {$bit - 1}]\\\]" "\\\[$bit\\\]"] [$model getName]]
    if {[$block findInst $flop_name] ne "NULL"} {
        error "eco: $flop_name exists"
    }
    set next [new_net up_delay_${bit}_d]
    new_cell eco_up_delay_${bit}_nor NOR2xp33_ASAP7_75t_R [list A $reset_net B [net_of $model QN] Y $next]
    set flop [new_cell $flop_name [[$model getMaster] getName] [list CLK [net_of $model CLK] SE [net_of $model SE] D $next]]
    move_pin [pin $flop QN] [new_net up_delay_${bit}_n]
    join_chain $flop $model
    lappend up_flops $flop
}

# the slave's synchronizer takes core up from the last bit
set old_up [net_of [lindex $up_flops 0] QN]
set new_up [net_of [lindex $up_flops end] QN]
set moved_loads 0
foreach iterm [$old_up getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set load [$iterm getInst]
    if {[string match eco_* [$load getName]]} continue
    if {![string match u_ahb_slave.u_core_up_sync.* [$load getName]]} {
        error "eco: up_delay\[2\] drives [$load getName] outside the core-up synchronizer"
    }
    move_pin $iterm $new_up
    incr moved_loads
}
if {$moved_loads != 1} {
    error "eco: up_delay\[2\] has $moved_loads synchronizer loads"
}
note "core: [expr {$up_length - 3}] bits added to up_delay, the core-up synchronizer moved from bit 2 to bit [expr {$up_length - 1}]"

# blocked is set while the hold runs, that is while up_delay[10] is low
set blocked [register u_core_registers.blocked]
set blocked_next [net_of $blocked D]
set held_next [new_net blocked_d]
new_cell eco_blocked_hold_or OR2x2_ASAP7_75t_R [list A $blocked_next B [net_of [lindex $up_flops end-1] QN] Y $held_next]
move_pin [pin $blocked D] $held_next
note "core: blocked held by up_delay\[[expr {$up_length - 2}]\] low"
note "netlist: [llength $added] cells added, [dict size $touched] nets touched"

# placement
# each new cell stands in the fill nearest the centre of the cells on its nets, in one run of
# fill in one row; no other cell moves
set targets {}
proc centre {inst} {
    if {[dict exists $::targets $inst]} {
        return [dict get $::targets $inst]
    }
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 12} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [$cell getLocation] cell_x cell_y
            set x [expr {$x + $cell_x}]
            set y [expr {$y + $cell_y}]
            incr count
        }
    }
    if {$count == 0} {
        error "eco: [$inst getName] has no placed neighbour"
    }
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

proc fill_run {x y width} {
    set best ""
    # the search widens by 4.32 um in y and 5 um in x a step, and up to 130 um in y, since the
    # channels between tiles can be full
    for {set reach 1} {$reach <= 30 && $best eq ""} {incr reach} {
        set rows {}
        set centre_row [expr {round(($y - $::row_origin) / double($::row_height)) * $::row_height + $::row_origin}]
        set across [expr {min($reach, 10)}]
        for {set step [expr {-16 * $reach}]} {$step <= 16 * $reach} {incr step} {
            set row [expr {$centre_row + $step * $::row_height}]
            for {set bucket [expr {$x / 5000 - $across}]} {$bucket <= $x / 5000 + $across} {incr bucket} {
                if {![dict exists $::fill [list $row $bucket]]} continue
                foreach cell [dict get $::fill [list $row $bucket]] {
                    lassign [$cell getLocation] cell_x
                    dict lappend rows $row [list $cell_x [[$cell getMaster] getWidth] $cell]
                }
            }
        }
        dict for {row cells} $rows {
            set cells [lsort -integer -index 0 $cells]
            for {set first 0} {$first < [llength $cells]} {incr first} {
                set run_x [lindex $cells $first 0]
                set end $run_x
                set run {}
                for {set last $first} {$last < [llength $cells]} {incr last} {
                    lassign [lindex $cells $last] cell_x cell_width cell
                    if {$cell_x != $end} break
                    lappend run $cell
                    set end [expr {$end + $cell_width}]
                    if {$end - $run_x >= $width} break
                }
                if {$end - $run_x < $width} continue
                set distance [expr {abs($run_x - $x) + abs($row - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $run_x $row $run]
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free run of [expr {$width / 1000.0}] um near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
    }
    return [lrange $best 1 end]
}

set first_row [lindex [$block getRows] 0]
set row_origin [lindex [$first_row getOrigin] 1]
set row_height [[$first_row getSite] getHeight]
set removed_fill 0
foreach inst $added {
    lassign [centre $inst] x y
    lassign [fill_run $x $y [[$inst getMaster] getWidth]] run_x row run
    set orient [[lindex $run 0] getOrient]
    foreach cell $run {
        lassign [$cell getLocation] cell_x cell_y
        set key [list $cell_y [expr {$cell_x / 5000}]]
        set cells [dict get $fill $key]
        dict set fill $key [lsearch -all -inline -not -exact $cells $cell]
        odb::dbInst_destroy $cell
        incr removed_fill
    }
    $inst setOrient $orient
    $inst setLocation $run_x $row
    $inst setPlacementStatus PLACED
}
global_connect
filler_placement $eco_fill_cells
note "placement: [llength $added] cells in the place of $removed_fill fill cells, the rest of each run filled again"

# spare groups, one in each cell of a 16 by 8 grid over the die that holds cells of the top, at
# the fill nearest the centre of those cells
set columns 16
set rows 8
set distance_bound 80.0
set die [$block getDieArea]
set pitch_x [expr {[$die dx] / double($columns)}]
set pitch_y [expr {[$die dy] / double($rows)}]
set sums {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [expr {min($columns - 1, int(($x - [$die xMin]) / $pitch_x))}] [expr {min($rows - 1, int(($y - [$die yMin]) / $pitch_y))}]]
    if {![dict exists $sums $key]} {
        dict set sums $key {0 0 0}
    }
    lassign [dict get $sums $key] sum_x sum_y count
    dict set sums $key [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
}
note [format "spares: grid %d x %d, pitch %.3f x %.3f um, a group in each of its %d cells that hold top cells, bound %.1f um" \
    $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [dict size $sums] $distance_bound]

spare_fill_index $block
set spare_added {}
set spare_centres {}
set spare_fill 0
set number 0
foreach key [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $sums]]] {
    lassign [dict get $sums $key] sum_x sum_y count
    set x [expr {round($sum_x / double($count))}]
    set y [expr {round($sum_y / double($count))}]
    incr number
    set cells [spare_group_add $block $number]
    incr spare_fill [spare_group_place $block $cells $x $y]
    touch [$block findNet [format spare_g%02d_low $number]]
    foreach inst $cells {
        dict incr spare_added [[$inst getMaster] getName]
    }
    lassign [spare_centre $cells] centre_x centre_y
    lappend spare_centres [list $centre_x $centre_y]
    note [format "spares: spare_g%02d for grid cell %d,%d (%d top cells around (%.3f, %.3f) um), placed around (%.3f, %.3f) um" \
        $number {*}$key $count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
}
filler_placement $eco_fill_cells
global_connect

set spare_area 0
set function_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set function_area [expr {$function_area + $area}]
    }
}
note "spares: $number groups, [tcl::mathop::+ {*}[dict values $spare_added]] cells in the place of $spare_fill fill cells"
foreach master [lsort [dict keys $spare_added]] {
    note [format "spares:   %-24s %4d" $master [dict get $spare_added $master]]
}
note [format "spares: %.3f um2, %.2f %% of the top's own %.3f um2 of cells (tiles, fill, decaps and taps left out)" \
    $spare_area [expr {100.0 * $spare_area / $function_area}] $function_area]
lassign [spare_distance $block $spare_centres] distance far_cell
note [format "spares: at most %.3f um from a top cell to its nearest group (%s), bound %.1f um" $distance $far_cell $distance_bound]
if {$distance > $distance_bound} {
    error "eco: $far_cell is [format %.3f $distance] um from a spare group, over $distance_bound um"
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
note "placement: $moved start cells moved"
if {$moved} {
    error "eco: start cells moved"
}
check_placement -verbose

# routing of the touched nets
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
note "routing: [dict size $touched] nets routed again"
set_thread_count $router_threads
detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set_thread_count $threads
write_db $results/eco_routed.odb

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M6 M7}} {
        odb::dbObstruction_destroy $obstruction
    }
}

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
set chains_out [open $results/scan_chains.txt w]
puts -nonewline $chains_out $chain_text
close $chains_out

# timing on extracted wires
eco_extract $platform/rcx_patterns.rules $results/final.spef $scenes
foreach scene $scenes {
    note [format "final %-10s setup %7.1f ps hold %7.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
note [format "final slew %d, capacitance %d, fanout %d violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $report
