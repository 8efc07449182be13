source [file dirname [info script]]/../flow/top/settings.tcl
source [file dirname [info script]]/../flow/top/bands.tcl
source [file dirname [info script]]/../flow/eco.tcl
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

# slave: writes of DROPS and LATE take the path of the writable registers
# the address decode sees haddr[4] low for a write with haddr[3] high (offsets 0x018 and 0x01c
# act as 0x008 and 0x00c there), while the registered index keeps the true haddr[4]
set haddr4 [port_buffer_net haddr\[4\]]
set hwrite [port_buffer_net hwrite]
set haddr3 [port_buffer_net haddr\[3\]]
set index_bit [register u_ahb_slave.transfer_index\[2\]]
set index_mux [driver [net_of $index_bit D]]
set tree [tree_nets $haddr4]
set index_pin ""
foreach iterm [$index_mux getITerms] {
    if {[$iterm isInputSignal] && [dict exists $tree [[$iterm getNet] getName]]} {
        if {$index_pin ne ""} {
            error "eco: [$index_mux getName] takes haddr\[4\] twice"
        }
        set index_pin $iterm
    }
}
if {$index_pin eq ""} {
    error "eco: the index multiplexer [$index_mux getName] does not take haddr\[4\]"
}
set write_nand [new_net write_index_n]
set decode_addr4 [new_net decode_haddr4]
set gate [new_cell eco_write_index_nand NAND2xp5_ASAP7_75t_R [list A $hwrite B $haddr3 Y $write_nand]]
set loads {}
foreach iterm [$haddr4 getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
foreach iterm $loads {
    move_pin $iterm $decode_addr4
}
new_cell eco_decode_haddr4_and AND2x2_ASAP7_75t_R [list A $haddr4 B $write_nand Y $decode_addr4]
set index_addr4 [new_net index_haddr4]
set polarity [dict get $tree [[$index_pin getNet] getName]]
new_cell eco_index_haddr4 [expr {$polarity ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}] [list A $haddr4 Y $index_addr4]
move_pin $index_pin $index_addr4
note "slave: [llength $loads] loads of haddr\[4\] ([$haddr4 getName]) take the decode net, [$index_mux getName]/[[$index_pin getMTerm] getName] keeps haddr\[4\]"

# slave: the third bit of the held write address
set address1 [register u_ahb_slave.write_address\[1\]]
lassign [clone_bit $address1 1 write_address_2 [list \
    [[net_of [register u_ahb_slave.transfer_index\[1\]] QN] getName] [net_of $index_bit QN]]] address2 address2_n
join_chain $address2 $address1

# core: the third bit of the captured address
set captured1 [register u_core_registers.captured_address\[1\]]
set captured0 [register u_core_registers.captured_address\[0\]]
lassign [clone_bit $captured1 1 captured_address_2 [list [[net_of $address1 QN] getName] $address2_n]] captured2 captured2_n
join_chain $captured2 $captured1

# core: the configuration decode sees a clear's address as no register
set captured2_true [new_net captured_address_2]
new_cell eco_captured_address_2_inv INVx1_ASAP7_75t_R [list A $captured2_n Y $captured2_true]
set own {}
foreach bit [list $captured0 $captured1 $captured2] {
    dict set own [[driver [net_of $bit D]] getName] 1
}
foreach bit [list $captured0 $captured1] number {0 1} {
    set output [net_of $bit QN]
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $own [$load getName]] || [[$iterm getMTerm] getName] eq "SI" || [string match eco_* [$load getName]]} continue
        if {[string match BUF* [[$load getMaster] getName]]} {
            error "eco: captured_address\[$number\] drives a buffer, [$load getName]"
        }
        lappend loads $iterm
    }
    set decode [new_net config_address_${number}_n]
    foreach iterm $loads {
        move_pin $iterm $decode
    }
    new_cell eco_config_address_${number}_or OR2x2_ASAP7_75t_R [list A $output B $captured2_true Y $decode]
    note "core: [llength $loads] decode loads of captured_address\[$number\] take the configuration net"
}

# core: the clears, low active
set apply_n [net_of [register u_core_registers.apply] QN]
set captured0_true [new_net captured_address_0]
new_cell eco_captured_address_0_inv INVx1_ASAP7_75t_R [list A [net_of $captured0 QN] Y $captured0_true]
set clear_drops_n [new_net clear_drops_n]
set clear_late_n [new_net clear_late_n]
new_cell eco_clear_drops_or OR4x2_ASAP7_75t_R [list A $apply_n B $captured2_n C [net_of $captured1 QN] D $captured0_true Y $clear_drops_n]
new_cell eco_clear_late_or OR4x2_ASAP7_75t_R [list A $apply_n B $captured2_n C [net_of $captured1 QN] D [net_of $captured0 QN] Y $clear_late_n]

# scheduler: each counter bit's next state is gated by its clear
foreach {counter clear} [list drop_count $clear_drops_n late_count $clear_late_n] {
    for {set bit 0} {$bit < 32} {incr bit} {
        set flop [register u_scheduler.${counter}\[$bit\]]
        set next [net_of $flop D]
        set gated [new_net ${counter}_${bit}_d]
        new_cell eco_${counter}_${bit}_clear AND2x2_ASAP7_75t_R [list A $next B $clear Y $gated]
        move_pin [pin $flop D] $gated
    }
}

# the clears run from the core registers to the scheduler's counters at the west end of the spine:
# repeaters at most 80 um apart on the straight line from the gate to the counters' centre
proc load_centre {net} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set loads [net_of [$iterm getInst] Y]
        foreach other [$loads getITerms] {
            if {![$other isInputSignal]} continue
            lassign [[$other getInst] getLocation] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            incr count
        }
    }
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

set targets {}
foreach {name net source} [list clear_drops $clear_drops_n [register u_core_registers.apply] \
                               clear_late $clear_late_n [register u_core_registers.apply]] {
    lassign [$source getLocation] from_x from_y
    lassign [load_centre $net] to_x to_y
    set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {max(1, int(ceil($distance / 80000.0)))}]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set input $net
    for {set step 1} {$step <= $count} {incr step} {
        set output [new_net ${name}_n_$step]
        set buffer [new_cell eco_${name}_repeater_$step BUFx6f_ASAP7_75t_R [list A $input Y $output]]
        dict set targets $buffer [list [expr {round($from_x + ($to_x - $from_x) * $step / double($count))}] \
                                       [expr {round($from_y + ($to_y - $from_y) * $step / double($count))}]]
        set input $output
    }
    foreach iterm $loads {
        move_pin $iterm $input
    }
    note "netlist: $count repeaters on [$net getName] over [expr {$distance / 1000}] um"
}
note "netlist: [llength $added] cells added, [dict size $touched] nets touched"

# placement
# each new cell stands in the fill nearest the centre of the cells on its nets, in one run of
# fill in one row; no other cell moves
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
