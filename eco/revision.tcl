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

# registers by their RTL name, without the escapes and the synthesis suffix, and every cell's place
set registers {}
set start_places {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set start_places $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

# the flop behind a net through buffers and inverters, and the number of inverters
proc source_flop {net} {
    set inversions 0
    while 1 {
        if {[catch {driver $net} inst]} {
            return [list "" $inversions]
        }
        if {[[$inst getMaster] isSequential]} {
            return [list $inst $inversions]
        }
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return [list "" $inversions]
        }
        set net [net_of $inst A]
    }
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
    set nets [dict create $root 0]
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
                dict set nets $next $flip
                lappend open $next $flip
            }
        }
    }
    return $nets
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the net of a tree with the wanted polarity that has a pin nearest a point, and that distance
proc nearest_tap {tree polarity point} {
    set best ""
    dict for {net net_polarity} $tree {
        if {$net_polarity != $polarity} continue
        foreach iterm [$net getITerms] {
            set far [distance [centre_of [$iterm getInst]] $point]
            if {$best eq "" || $far < [lindex $best 1]} {
                set best [list $net $far]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no net of polarity $polarity in the tree"
    }
    return $best
}

proc um {value} {
    format %.1f [expr {$value / double($::dbu)}]
}

# the register's value and the hrdata bits that read 1
set revision_value 0x00000104
set one_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
    if {($revision_value >> $bit) & 1} {
        lappend one_bits $bit
    }
}
set flops {}
foreach bit $one_bits {
    set flop [register u_ahb_slave.hrdata\[$bit\]]
    lappend flops $flop
    note "query: hrdata\[$bit\] reads 1, flop [$flop getName], D net [[net_of $flop D] getName]"
}
set x 0
set y 0
foreach flop $flops {
    lassign [centre_of $flop] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
}
set read_centre [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]

# spare groups nearest the hrdata bits first; a used spare is taken from its group's tie net
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g[0-9]+)_tie$} [$inst getName] -> group]} {
        lappend groups [list [distance [centre_of $inst] $read_centre] $group]
    }
}
set groups [lsort -integer -index 0 $groups]
set used {}
proc take {role near} {
    set best ""
    foreach item $::groups {
        set group [lindex $item 1]
        for {set index 0} {$index < 4} {incr index} {
            set inst [$::block findInst ${group}_${role}_$index]
            if {$inst eq "NULL" || [dict exists $::used [$inst getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] ne "NULL"} {
                error "eco: spare [$inst getName] is in use already"
            }
            set far [distance [centre_of $inst] $near]
            if {$best eq "" || $far < [lindex $best 1]} {
                set best [list $inst $far]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free spare of role $role"
    }
    set inst [lindex $best 0]
    dict set ::used [$inst getName] [[$inst getMaster] getName]
    return $inst
}

# the tapped nets: address bits and hwrite from their buffer trees, the transfer term, the aligned
# word term and the fabric reset
set taps {}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    dict set taps haddr$bit [list [tree_nets [port_buffer_net haddr\[$bit\]]] 0]
}
dict set taps haddr4_n [list [tree_nets [port_buffer_net haddr\[4\]]] 1]
dict set taps hwrite [list [tree_nets [port_buffer_net hwrite]] 0]
dict set taps reset_n [list [tree_nets [port_buffer_net fab_rst_n]] 0]

# transfer is the AND4 of hsel, htrans[1], hready and hreadyout
set hsel_tree [tree_nets [port_buffer_net hsel]]
set transfer_gate ""
dict for {net polarity} $hsel_tree {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match AND4* [[[$iterm getInst] getMaster] getName]]} {
            set transfer_gate [$iterm getInst]
        }
    }
}
if {$transfer_gate eq ""} {
    error "eco: hsel reaches no AND4"
}
set inputs {}
foreach name {A B C D} {
    lappend inputs [[net_of $transfer_gate $name] getName]
}
set hreadyout_flop [register u_ahb_slave.hreadyout]
set expected [list hsel htrans\[1\] hready]
foreach port $expected {
    set found 0
    dict for {net polarity} [tree_nets [port_buffer_net $port]] {
        if {$polarity == 0 && [$net getName] in $inputs} {
            set found 1
        }
    }
    if {!$found} {
        error "eco: [$transfer_gate getName] does not take $port"
    }
}
# hreadyout is the flop's QN through an odd number of inverters
set hreadyout_found 0
foreach name $inputs {
    lassign [source_flop [$block findNet $name]] flop inversions
    if {$flop eq $hreadyout_flop && [[pin $flop QN] getNet] ne "NULL" && $inversions % 2 == 1} {
        set hreadyout_found 1
    }
}
if {!$hreadyout_found} {
    error "eco: [$transfer_gate getName] does not take hreadyout"
}
dict set taps transfer [list [tree_nets [net_of $transfer_gate Y]] 0]
note "query: transfer is [$transfer_gate getName] ([[$transfer_gate getMaster] getName]) of hsel, htrans\[1\], hready and hreadyout"

# misaligned is the OR5 of haddr[1:0], hsize[0], hsize[2] and hsize[1] inverted; the aligned word
# term is its inverse
set misaligned_gate ""
dict for {net polarity} [tree_nets [port_buffer_net haddr\[0\]]] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match OR5* [[[$iterm getInst] getMaster] getName]]} {
            set misaligned_gate [$iterm getInst]
        }
    }
}
if {$misaligned_gate eq ""} {
    error "eco: haddr\[0\] reaches no OR5"
}
set inputs {}
foreach name {A B C D E} {
    lappend inputs [[net_of $misaligned_gate $name] getName]
}
foreach {port polarity} {haddr[0] 0 haddr[1] 0 hsize[0] 0 hsize[2] 0 hsize[1] 1} {
    set found 0
    dict for {net net_polarity} [tree_nets [port_buffer_net $port]] {
        if {$net_polarity == $polarity && [$net getName] in $inputs} {
            set found 1
        }
    }
    if {!$found} {
        error "eco: [$misaligned_gate getName] does not take $port with polarity $polarity"
    }
}
dict set taps aligned [list [tree_nets [net_of $misaligned_gate Y]] 1]
note "query: misaligned is [$misaligned_gate getName] ([[$misaligned_gate getMaster] getName]) of haddr\[1:0\], hsize\[0\], hsize\[2\] and hsize\[1\] inverted"

# the read decode, from spares, and an OR2 at the D pin of each bit that reads 1; haddr[4] is
# taken inverted, since its true tree ends at the south edge
#   upper  = OR4(haddr[6], haddr[7], haddr[8], haddr[9])
#   lower  = OR4(haddr[10], haddr[11], haddr[2], haddr[3])
#   zeros  = NOR2(upper, lower)
#   word   = AND2(zeros, haddr[4] inverted)
#   start  = AND2(haddr[5], transfer)
#   valid  = AND2(aligned, reset_n)
#   access = NAND2(valid, start)
#   read   = NOR2(access, hwrite)
#   revision_read = AND2(word, read)
set touched {}
proc touch {net} {
    dict set ::touched [$net getName] 1
}

set tie_nets {}
proc connect {inst pin_name net} {
    set iterm [pin $inst $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {![string match spare_g*_low [$old getName]]} {
            error "eco: [$inst getName]/$pin_name is on [$old getName], not on its tie"
        }
        dict set ::tie_nets [$old getName] 1
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block eco_net_$name]
    if {$net eq "NULL"} {
        error "eco: net eco_net_$name exists"
    }
    return $net
}

set reach_bound [expr {80 * $dbu}]
set tap_lines {}
proc tap {signal inst} {
    lassign [dict get $::taps $signal] tree polarity
    lassign [nearest_tap $tree $polarity [centre_of $inst]] net far
    if {$far > $::reach_bound} {
        error "eco: $signal is [um $far] um from [$inst getName], over the 80 um reach"
    }
    lappend ::tap_lines [format "tap: %-8s net %-28s %6s um to %s" $signal [$net getName] [um $far] [$inst getName]]
    return $net
}

proc gate {role name near inputs} {
    set inst [take $role $near]
    set output [new_net revision_$name]
    foreach {pin_name signal} $inputs {
        if {[string match net:* $signal]} {
            set net [$::block findNet [string range $signal 4 end]]
        } else {
            set net [tap $signal $inst]
        }
        connect $inst $pin_name $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_g*_low [[$iterm getNet] getName]]} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is left on its tie"
        }
    }
    connect $inst Y $output
    note [format "gate: %-14s %-24s %-22s at (%s, %s) um" $name [$inst getName] [[$inst getMaster] getName] {*}[lmap value [centre_of $inst] {um $value}]]
    return $output
}

set near $read_centre
set upper [gate or4 upper $near {A haddr6 B haddr7 C haddr8 D haddr9}]
set lower [gate or4 lower $near {A haddr10 B haddr11 C haddr2 D haddr3}]
set zeros [gate nor zeros $near [list A net:[$upper getName] B net:[$lower getName]]]
set word [gate and word $near [list A net:[$zeros getName] B haddr4_n]]
set start [gate and start $near {A haddr5 B transfer}]
set valid [gate and valid $near {A aligned B reset_n}]
set access [gate nand access $near [list A net:[$valid getName] B net:[$start getName]]]
set read [gate nor read $near [list A net:[$access getName] B hwrite]]
set revision_read [gate and read_term $near [list A net:[$word getName] B net:[$read getName]]]

foreach bit $one_bits flop $flops {
    set old [net_of $flop D]
    if {[llength [$old getITerms]] != 2} {
        error "eco: the D net [$old getName] of [$flop getName] has other loads"
    }
    set or [take or [centre_of $flop]]
    set data [new_net hrdata_${bit}_d]
    touch $old
    [pin $flop D] disconnect
    connect $or A $old
    connect $or B $revision_read
    connect $or Y $data
    connect $flop D $data
    note [format "gate: hrdata\[%d\] D   %-24s %-22s at (%s, %s) um, %s um from the flop" $bit [$or getName] [[$or getMaster] getName] \
        {*}[lmap value [centre_of $or] {um $value}] [um [distance [centre_of $or] [centre_of $flop]]]]
}
foreach line $tap_lines {
    note $line
}
note "netlist: [dict size $used] spare cells taken into use, no cell added, [dict size $touched] nets touched, of which [dict size $tie_nets] tie nets"

set used_file [open $results/spares_used.txt w]
foreach name [lsort [dict keys $used]] {
    puts $used_file "$name [dict get $used $name]"
}
close $used_file

# base layers stay: every cell of the start, fill included, in its place, and no other cell
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] || [dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
set count [llength [$block getInsts]]
if {$moved || $count != [dict size $start_places]} {
    error "eco: $moved cells differ from the start"
}
note "placement: [dict size $start_places] cells, fill included, none added, removed, resized or moved"

# the router's obstructions of the release in place again, and the touched nets routed again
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
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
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
# the chains are release 1.3's, written anew so that the file is as new as the rest
set chains_in [open $::env(SCAN_CHAINS_IN)]
set chains_out [open $results/scan_chains.txt w]
puts -nonewline $chains_out [read $chains_in]
close $chains_in
close $chains_out

# timing on extracted wires, and the new paths
eco_extract $platform/rcx_patterns.rules $results/final.spef $scenes
foreach scene $scenes {
    note [format "final %-10s setup %7.1f ps hold %7.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
set_mode func
set through [get_nets [$revision_read getName]]
set path_file [open $results/eco_paths.txt w]
foreach {scene kind} {slow max fast min} {
    with_output_to_variable paths {report_checks -through $through -path_delay $kind -scene $scene -fields {slew cap fanout} -digits 1}
    puts $path_file $paths
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $paths -> slack]} {
        error "eco: no $kind path through [$revision_read getName] at $scene"
    }
    regexp {Startpoint: (\S+)} $paths -> from
    regexp {Endpoint: (\S+)} $paths -> to
    note [format "new paths: %-4s %-5s slack %7.1f ps, from %s to %s" $scene [expr {$kind eq "max" ? "setup" : "hold"}] $slack $from $to]
}
close $path_file
note [format "final slew %d, capacitance %d, fanout %d violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $report
