set passed 0
set failed 0

proc check {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "pass  $name: $detail"
    } else {
        incr failed
        puts "FAIL  $name: $detail"
    }
}

# a miss that stands in signoff/pending under KEY is printed as open and does not fail the run;
# a listed item that passes fails, since its row must then leave the list
set opened 0
proc check_listed {key name ok detail} {
    global passed failed opened
    set listed 0
    if {![catch {open signoff/pending} file]} {
        foreach line [split [read $file] "\n"] {
            if {[lindex [regexp -inline -all {\S+} $line] 0] eq $key} {
                set listed 1
            }
        }
        close $file
    }
    if {!$listed} {
        check $name $ok $detail
    } elseif {$ok} {
        incr failed
        puts "FAIL  $name: $detail; it passes, so its row $key must leave signoff/pending"
    } else {
        incr opened
        puts "open  $name: $detail; listed in signoff/pending as $key"
    }
}

proc finish {} {
    global passed failed opened
    puts "$passed passed, $failed failed[expr {$opened ? ", $opened open" : ""}]"
    exit [expr {$failed > 0 || $passed == 0}]
}

# a check that cannot read its input fails, and so does the whole run
proc read_or_fail {name script} {
    if {[catch {uplevel 1 $script} message]} {
        check $name 0 "cannot read: $message"
        finish
    }
}

proc load_design {def lefs} {
    set db [odb::dbDatabase_create]
    foreach lef $lefs {
        if {![file readable $lef]} {
            error "no file $lef"
        }
        odb::read_lef $db $lef
    }
    if {![file readable $def]} {
        error "no file $def"
    }
    set chip [odb::read_def [$db getTech] $def]
    if {$chip eq "NULL"} {
        error "$def gives no design"
    }
    return [$chip getBlock]
}

proc microns {block value} {
    expr {$value / double([$block getDbUnitsPerMicron])}
}

proc multiple_of {value step} {
    set count [expr {$value / $step}]
    expr {abs($count - round($count)) < 1e-3}
}

# cells through which a chain or a clock passes unchanged
proc pass_through {master} {
    regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

# spare cells stand unused for later metal-only changes, and every count names them apart; the
# top's spares that a metal-only change took into use count as functional cells, by its list
set used_spares {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne "" && $::env(LEVEL) ne "tile"} {
    set used_file [open $::env(SPARES_USED)]
    foreach line [split [read $used_file] \n] {
        if {[llength $line]} {
            dict set used_spares [lindex $line 0] 1
        }
    }
    close $used_file
    if {![dict size $used_spares]} {
        error "check: $::env(SPARES_USED) names no spare cell"
    }
    puts "note  [dict size $used_spares] spare cells taken into use count as functional: [join [dict keys $used_spares] {, }]"
}

# the group mix
source flow/spares.tcl

proc spare {inst} {
    expr {[string match spare_* [$inst getName]] && ![dict exists $::used_spares [$inst getName]]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# a pin left open or held by a tie cell
proc tied {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 1
    }
    set driver [driver_of [$iterm getNet]]
    expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}}
}

# the clock port that reaches a register's clock pin, through buffers and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[regexp {^ICG} [$master getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[pass_through $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# the next scan input or scan output port behind a net, through buffers and inverters, nearest first
proc next_in_chain {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0 && [dict size $seen] < 256} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop [$iterm getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [pass_through [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return [list none ""]
}

# one scan chain from its scan_in port, as the registers in order and the port where it ends
proc trace_chain {block start} {
    set bterm [$block findBTerm $start]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list {} ""]
    }
    set net [$bterm getNet]
    set flops {}
    set visited {}
    while {[llength $flops] < 100000} {
        lassign [next_in_chain $net] kind found
        if {$kind eq "port"} {
            return [list $flops $found]
        }
        if {$kind ne "flop" || [dict exists $visited $found]} {
            return [list $flops ""]
        }
        dict set visited $found 1
        lappend flops $found
        set net [[$found findITerm QN] getNet]
        if {$net eq "NULL"} {
            return [list $flops ""]
        }
    }
    return [list $flops ""]
}

proc check_chains {block chains exempt} {
    set chained {}
    dict for {clock pairs} $chains {
        foreach pair $pairs {
            lassign $pair start end
            lassign [trace_chain $block $start] flops reached
            set clocks [lsort -unique [lmap flop $flops {clock_source [$flop findITerm CLK]}]]
            check "scan chain $start" [expr {[llength $flops] > 0 && $reached eq $end && $clocks eq [list $clock]}] \
                "[llength $flops] flops to [expr {$reached eq {} ? {no port} : $reached}], clocked by [join $clocks {, }]"
            foreach flop $flops {
                dict set chained [$flop getName] 1
            }
        }
    }
    set loose {}
    set spares 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![regexp {^ICG} [$master getName]] && ($exempt eq "" || ![regexp $exempt [$master getName]])} {
            if {[dict exists $chained [$inst getName]]} continue
            # a spare flop stays off the chains only while its clock pin is tied; once a change
            # clocks it, it is a register like any other
            if {[spare $inst] && [tied [$inst findITerm CLK]]} {
                incr spares
            } else {
                lappend loose [$inst getName]
            }
        }
    }
    check "scan coverage" [expr {[llength $loose] == 0}] \
        "[dict size $chained] flops on chains, [llength $loose] off them[expr {[llength $loose] ? ", such as [lindex $loose 0]" : ""}], $spares unused spare flops left out, clock pins tied"
}

proc check_slvt {block} {
    set cells 0
    set slvt 0
    set spares 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        if {[spare $inst]} {
            incr spares
            continue
        }
        incr cells
        if {[regexp {_SL$} [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
    check "slvt share" [expr {$cells > 0 && $share <= 25.0}] [format "%d of %d cells, %.1f%% (at most 25%%), %d unused spare cells apart" $slvt $cells $share $spares]
}

# spare groups: each one the group mix abutted in one run of one row with its tie at an end, every
# input of an unused spare on its own group's tie net, no output used, and each tie net within its
# run and a little more; the reach from a functional cell is the Manhattan distance from its
# centre to the farthest cell of its nearest group
proc check_spares {block bound expected} {
    set dbu [$block getDbUnitsPerMicron]
    set tie_slack 2.0
    set mix [dict create $::spare_tie 1]
    foreach {role master count} $::spare_cells {
        dict incr mix $master $count
    }
    set mix [lsort -index 0 [lmap {master count} $mix {list $master $count}]]
    set size [tcl::mathop::+ {*}[lmap item $mix {lindex $item 1}]]

    set groups {}
    set loose {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
            dict lappend groups $group $inst
        } else {
            lappend loose [$inst getName]
        }
    }

    # each group's run and tie net
    set run_faults {}
    set tie_faults {}
    set runs {}
    set extremes {}
    set widest_run 0
    set widest_tie 0
    set spare_area 0
    set flops 0
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    dict for {group cells} $groups {
        set found {}
        foreach inst $cells {
            dict incr found [[$inst getMaster] getName]
            set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
            incr flops [[$inst getMaster] isSequential]
        }
        if {[lsort -index 0 [lmap {master count} $found {list $master $count}]] ne $mix} {
            lappend run_faults "$group holds [llength $cells] cells, not the group mix"
        }
        set order [lsort -integer -index 0 [lmap inst $cells {list [[$inst getBBox] xMin] $inst}]]
        set rows [lsort -unique [lmap inst $cells {[$inst getBBox] yMin}]]
        set gaps 0
        set unplaced 0
        foreach left [lrange $order 0 end-1] right [lrange $order 1 end] {
            if {[[[lindex $left 1] getBBox] xMax] != [lindex $right 0]} {
                incr gaps
            }
        }
        foreach inst $cells {
            if {![$inst isPlaced]} {
                incr unplaced
            }
        }
        set issues {}
        if {[llength $rows] != 1} {
            lappend issues "cells on [llength $rows] rows"
        }
        if {$gaps} {
            lappend issues "$gaps gaps in its run"
        }
        if {$unplaced} {
            lappend issues "$unplaced cells unplaced"
        }
        if {[llength $issues]} {
            lappend run_faults "$group: [join $issues {, }]"
        }
        set tie [$block findInst ${group}_tie]
        if {$tie eq "NULL" || $tie ni [list [lindex $order 0 1] [lindex $order end 1]]} {
            lappend run_faults "$group has no tie cell at an end of its run"
        }
        set first [[lindex $order 0 1] getBBox]
        set last [[lindex $order end 1] getBBox]
        set run [list [$first xMin] [$first yMin] [$last xMax] [$first yMax]]
        lappend runs [list $group {*}$run]
        set run_length [tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]]
        set widest_run [expr {max($widest_run, $run_length)}]

        set sums {}
        set differences {}
        foreach inst $cells {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend sums [expr {$x + $y}]
            lappend differences [expr {$x - $y}]
        }
        lappend extremes [list $group [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
            [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]

        # the tie, its loads and its extent over pins and wires
        set net "NULL"
        if {$tie ne "NULL"} {
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
        if {$net eq "NULL"} {
            lappend tie_faults "$group has no tie net"
            continue
        }
        set off 0
        set used 0
        foreach inst $cells {
            if {$inst eq $tie || ![spare $inst]} continue
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {[$iterm isInputSignal] && [$iterm getNet] ne $net} {
                    incr off
                } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set other [$iterm getNet]
                    if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0} {
                        incr used
                    }
                }
            }
        }
        set strangers 0
        set boxes {}
        foreach iterm [$net getITerms] {
            if {[lsearch -exact $cells [$iterm getInst]] < 0} {
                incr strangers
            }
            set box [$iterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        incr strangers [llength [$net getBTerms]]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        set span [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] - [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
                       + [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] - [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]}]
        set widest_tie [expr {max($widest_tie, $span)}]
        if {$off || $used || $strangers || $span > $run_length + $tie_slack * $dbu} {
            lappend tie_faults [format "%s: %d inputs off its tie, %d outputs used, %d other pins on its tie, tie net over %.3f um against a run of %.3f um" \
                $group $off $used $strangers [microns $block $span] [microns $block $run_length]]
        }
    }

    # cells on the runs, and the reach of every functional cell
    set functional_area 0
    set intruders {}
    set worst 0
    set worst_cell ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set own ""
        regexp {^(spare_g[0-9]+)_} [$inst getName] -> own
        foreach run $runs {
            lassign $run group left bottom right top
            if {$group ne $own && [$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
                lappend intruders "[$inst getName] on $group"
            }
        }
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [spare $inst]} continue
        set functional_area [expr {$functional_area + double([$master getWidth]) * [$master getHeight]}]
        if {![llength $extremes]} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set sum [expr {$x + $y}]
        set difference [expr {$x - $y}]
        set nearest ""
        foreach group $extremes {
            lassign $group name sum_min sum_max difference_min difference_max
            set reach [expr {max($sum - $sum_min, $sum_max - $sum, $difference - $difference_min, $difference_max - $difference)}]
            if {$nearest eq "" || $reach < $nearest} {
                set nearest $reach
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
        }
    }
    set run_faults [concat $run_faults $intruders]

    set count [dict size $groups]
    set cells [tcl::mathop::+ 0 {*}[lmap {group members} $groups {llength $members}]]
    set square [expr {double($dbu) * $dbu}]
    check "spare groups" [expr {$count > 0 && ($expected eq "" || $count == $expected) && ![llength $loose]}] \
        [format "%d groups%s of %d cells, %d cells and %d flops in all, %d spares outside a group, %.1f um2, %.2f%% of the %.0f um2 of functional cells" \
            $count [expr {$expected eq "" ? "" : " ($expected expected)"}] $size $cells $flops [llength $loose] \
            [expr {$spare_area / $square}] [expr {$functional_area ? 100.0 * $spare_area / $functional_area : 0}] [expr {$functional_area / $square}]]
    check "spare runs" [expr {$count > 0 && ![llength $run_faults]}] \
        [format "every group abutted in one run of one row, tie at an end, no other cell on its run, runs of %.3f um; %d faults%s" \
            [microns $block $widest_run] [llength $run_faults] [expr {[llength $run_faults] ? ", such as [lindex $run_faults 0]" : ""}]]
    check "spare ties" [expr {$count > 0 && ![llength $tie_faults]}] \
        [format "every input of an unused spare on its own group's tie, no output used, tie nets over at most %.3f um (run and %.1f um); %d faults%s" \
            [microns $block $widest_tie] $tie_slack [llength $tie_faults] [expr {[llength $tie_faults] ? ", such as [lindex $tie_faults 0]" : ""}]]
    check "spare reach" [expr {$count > 0 && $worst_cell ne "" && [microns $block $worst] <= $bound}] \
        [format "at most %.3f um from a functional cell's centre to the farthest cell of its nearest group (%s), bound %.1f um" \
            [microns $block $worst] $worst_cell $bound]
}

proc layer_number {block name} {
    set layer [[[$block getDataBase] getTech] findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    return [$layer getRoutingLevel]
}

# signal pins and wires up to the level's last layer
proc check_layers {block settings_layer last} {
    set limit [layer_number $block $last]
    set setting [layer_number $block $settings_layer]
    set high {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    lappend high [$bterm getName]
                }
            }
        }
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        set above 0
        while {!$above && [$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set layer [$path_shape cget -layer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                    set above 1
                }
            }
        }
        if {$above} {
            lappend high [$net getName]
        }
    }
    check "routing layers" [expr {$setting <= $limit && [llength $high] == 0}] \
        "flow routes up to $settings_layer, [llength $high] signal pins or wires above $last"
}

# m6 tracks over the tile on which a wire of the least width touches no taken span, where
# runs of free tracks form the bands
proc free_m6_tracks {bottom top pitch offset half_width taken} {
    set free {}
    for {set y [expr {$bottom + $offset}]} {$y < $top} {set y [expr {$y + $pitch}]} {
        set open 1
        foreach span $taken {
            lassign $span low high
            if {$y + $half_width > $low + 1e-6 && $y - $half_width < $high - 1e-6} {
                set open 0
                break
            }
        }
        lappend free $open
    }
    return $free
}

proc check_bands {free} {
    set total [llength $free]
    set open [llength [lsearch -all $free 1]]
    set bands 0
    set last 0
    foreach track $free {
        if {$track && !$last} {
            incr bands
        }
        set last $track
    }
    set share [expr {$total ? double($open) / $total : 0}]
    check "free m6 bands" [expr {$share >= 1.0 / 3 - 1e-3 && $bands >= 2}] \
        [format "%d of %d m6 tracks free (%.1f%%, at least a third) in %d bands" $open $total [expr {100 * $share}] $bands]
}

proc pin_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    return $boxes
}

# the edge of the die that a pin touches
proc pin_edge {block bterm} {
    set die [$block getDieArea]
    foreach box [pin_boxes $bterm] {
        if {[$box yMin] <= [$die yMin]} { return south }
        if {[$box yMax] >= [$die yMax]} { return north }
        if {[$box xMin] <= [$die xMin]} { return west }
        if {[$box xMax] >= [$die xMax]} { return east }
    }
    return none
}

proc check_pin_sides {block sides} {
    foreach {pattern side} $sides {
        set names {}
        set wrong {}
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            lappend names [$bterm getName]
            if {[pin_edge $block $bterm] ne $side} {
                lappend wrong [$bterm getName]
            }
        }
        check "pins $pattern" [expr {[llength $names] > 0 && [llength $wrong] == 0}] \
            "[llength $names] on the $side edge expected, [llength $wrong] elsewhere[expr {[llength $wrong] ? ", such as [lindex $wrong 0]" : ""}]"
    }
}

read_or_fail "level" {
    set level $::env(LEVEL)
}

if {$level eq "tile"} {
    read_or_fail "tile settings" {
        namespace eval tile {
            source flow/tile/settings.tcl
        }
    }
    set lefs [list $tile::tech_lef {*}$tile::cell_lefs]
    read_or_fail "floorplan" {
        set floorplan [load_design $::env(FLOORPLAN_DEF) $lefs]
    }
    read_or_fail "placement" {
        set block [load_design $::env(PLACED_DEF) $lefs]
    }

    # utilization at the floorplan
    set area 0
    set spares 0
    foreach inst [$floorplan getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
        if {[spare $inst]} {
            incr spares
            continue
        }
        set area [expr {$area + [microns $floorplan [$master getWidth]] * [microns $floorplan [$master getHeight]]}]
    }
    set core [$floorplan getCoreArea]
    set core_area [expr {[microns $floorplan [$core dx]] * [microns $floorplan [$core dy]]}]
    set utilization [expr {100 * $area / $core_area}]
    check_listed tile-utilization "utilization" [expr {abs($utilization - 58) <= 3}] [format "%.1f%% of the core at the floorplan (58 +- 3), %d unused spare cells apart" $utilization $spares]

    # outline
    set die [$block getDieArea]
    set width [microns $block [$die dx]]
    set height [microns $block [$die dy]]
    check "tile outline" [expr {[multiple_of $width 1.728] && [multiple_of $height 0.54]}] \
        [format "%.3f x %.3f um, width a multiple of 1.728 and height of 0.54, %.2f tall to 1 wide" $width $height [expr {$height / $width}]]

    # pins on the spine edge
    set wrong {}
    set layers {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        if {[pin_edge $block $bterm] ne "south"} {
            lappend wrong [$bterm getName]
        }
        foreach box [pin_boxes $bterm] {
            dict set layers [[$box getTechLayer] getName] 1
        }
    }
    set on_layers [expr {[llength [lmap layer [dict keys $layers] {expr {$layer in {M3 M5} ? [continue] : $layer}}]] == 0}]
    check "pins on the spine edge" [expr {$count > 0 && [llength $wrong] == 0 && $on_layers}] \
        "$count signal pins, [llength $wrong] off the south edge, layers [join [dict keys $layers] {, }]"
    set clock [$block findBTerm $tile::clock_port]
    set middle 0
    if {$clock ne "NULL"} {
        set box [lindex [pin_boxes $clock] 0]
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
        set middle [expr {$offset <= 0.05}]
    }
    check "clock pin" $middle "$tile::clock_port in the middle of the spine edge"

    check_layers $block [lindex [split $tile::signal_layers -] end] M6

    # free m6 bands, less the tracks that supply straps take
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6" && [$box xMax] - [$box xMin] >= [$die dx] * 0.99} {
            lappend bands [list [microns $block [$box yMin]] [microns $block [$box yMax]]]
        }
    }
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
                    lappend straps [list [microns $block [$box yMin]] [microns $block [$box yMax]]]
                }
            }
        }
    }
    # a track is free for the top where a band blocks the tile's own router and no strap lies
    set taken $straps
    set bottom 0.0
    foreach band [lsort -real -index 0 $bands] {
        lassign $band low high
        lappend taken [list $bottom $low]
        set bottom $high
    }
    lappend taken [list $bottom $height]
    set m6 [[[$block getDataBase] getTech] findLayer M6]
    set grid [$block findTrackGrid $m6]
    set origin [microns $block [lindex [$grid getGridY] 0]]
    set pitch [microns $block [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
    set half_width [microns $block [expr {[$m6 getWidth] / 2}]]
    set free [free_m6_tracks 0 $height $pitch $origin $half_width $taken]
    check_bands $free

    # scan
    set settings_chains 0
    dict for {clock pairs} $tile::scan_chains {
        incr settings_chains [llength $pairs]
    }
    check "scan chain count" [expr {$settings_chains == 2 && [dict size $tile::scan_chains] == 1}] \
        "$settings_chains chains in [dict size $tile::scan_chains] clock domain (2 in 1)"
    check_chains $block $tile::scan_chains {}

    check_slvt $block
    check_spares $block 30.0 12
    finish
}

# the routed top: free m6 bands across the die, empty margins and the wires over the lower row
if {$level eq "routed"} {
    read_or_fail "top settings" {
        source flow/top/settings.tcl
        source flow/top/bands.tcl
    }
    read_or_fail "routed layout" {
        foreach lef [list $tech_lef {*}$cell_lefs $tile_lef] {
            read_lef $lef
        }
        read_def $::env(ROUTED_DEF)
        set block [ord::get_db_block]
    }
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set tech [[$block getDataBase] getTech]
    set master [[$block getDataBase] findMaster $tile_master]
    set bands [tile_m6_bands $block $master]
    set m6 [$tech findLayer M6]
    set grid [$block findTrackGrid $m6]
    set tracks [$grid getGridY]
    set half_width [expr {[$m6 getWidth] / 2}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set origin [lindex $tracks 0]

    # every top shape on m6, wires, vias and straps alike
    set m6_boxes {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [[$shape getVia] getTechVia]
                    }
                    if {$via eq "NULL" || "M6" ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} continue
                } elseif {[[$shape getTechLayer] getName] ne "M6"} {
                    continue
                }
                lappend m6_boxes [list [$net getName] [$shape yMin] [$shape yMax]]
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL" && [$box getBlockVia] ne "NULL"} {
                        set layers [list [[[$box getBlockVia] getTopLayer] getName] [[[$box getBlockVia] getBottomLayer] getName]]
                    } elseif {$via ne "NULL"} {
                        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
                    } else {
                        set layers {}
                    }
                    if {"M6" ni $layers} continue
                } elseif {[[$box getTechLayer] getName] ne "M6"} {
                    continue
                }
                lappend m6_boxes [list [$net getName] [$box yMin] [$box yMax]]
            }
        }
    }

    # each band, its free tracks and the top nets that enter it
    set total_free 0
    set intruders {}
    foreach band $bands {
        lassign $band low high
        set free 0
        for {set y [expr {$origin + int(ceil(double($low + $half_width - $origin) / $pitch)) * $pitch}]} {$y + $half_width <= $high} {incr y $pitch} {
            incr free
        }
        incr total_free $free
        set inside {}
        foreach item $m6_boxes {
            lassign $item name bottom top
            if {$top > $low && $bottom < $high} {
                dict set inside $name 1
            }
        }
        foreach name [dict keys $inside] {
            dict set intruders $name 1
        }
        puts [format "band %8.3f to %8.3f um, %3d free m6 tracks from the west edge to the east edge, %d top nets in it" \
            [microns $block $low] [microns $block $high] $free [dict size $inside]]
    }
    check "free m6 bands" [expr {[llength $bands] > 0 && [dict size $intruders] == 0}] \
        "[llength $bands] bands with $total_free tracks across the die, [dict size $intruders] top nets in them[expr {[dict size $intruders] ? ", such as [lindex [dict keys $intruders] 0]" : ""}]"

    # margins: cells below the lower row only under the channels of the south ports, none above the upper row
    set mouths {}
    foreach {channel ports} $south_channels {
        set left [expr {$margin_x + ($channel + 1) * [microns $block [$master getWidth]] + $channel * $channel_width}]
        lappend mouths [list [expr {round(($left - $mouth_margin) * $dbu)}] [expr {round(($left + $channel_width + $mouth_margin) * $dbu)}]]
    }
    set south_top [expr {[$die yMin] + round($margin_y * $dbu)}]
    set north_bottom [expr {[$die yMax] - round($margin_y * $dbu)}]
    set south 0
    set stray 0
    set north 0
    set south_spares 0
    set stray_spares 0
    set north_spares 0
    foreach inst [$block getInsts] {
        set master_type [[$inst getMaster] getType]
        if {[[$inst getMaster] isBlock] || $master_type ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        set box [$inst getBBox]
        if {[$box yMax] <= $south_top} {
            incr south
            incr south_spares [spare $inst]
            set in_mouth 0
            foreach mouth $mouths {
                if {[$box xMin] >= [lindex $mouth 0] && [$box xMax] <= [lindex $mouth 1]} {
                    set in_mouth 1
                }
            }
            if {!$in_mouth} {
                incr stray
                incr stray_spares [spare $inst]
            }
        } elseif {[$box yMin] >= $north_bottom} {
            incr north
            incr north_spares [spare $inst]
        }
    }
    check "south strip" [expr {$stray == 0}] \
        "$south cells ($south_spares spare) below the lower row, $stray ($stray_spares spare) outside the mouths of channels [join [dict keys $south_channels] {, }]"
    check "north strip" [expr {$north == 0}] "$north cells ($north_spares spare) above the upper row"

    # m7 signal wire over the lower row, which the south ports no longer need
    set lower_tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < ([$die yMin] + [$die yMax]) / 2} {
            lappend lower_tiles [$inst getBBox]
        }
    }
    set length 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set over 0
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
            foreach tile $lower_tiles {
                set dx [expr {min([$shape xMax], [$tile xMax]) - max([$shape xMin], [$tile xMin])}]
                set dy [expr {min([$shape yMax], [$tile yMax]) - max([$shape yMin], [$tile yMin])}]
                if {$dx > 0 && $dy > 0} {
                    set over [expr {$over + max($dx, $dy)}]
                }
            }
        }
        if {$over > 0} {
            set length [expr {$length + $over}]
            incr nets
        }
    }
    puts [format "m7 over the lower row: %.1f um of signal wire on %d nets" [microns $block $length] $nets]
    finish
}

if {$level ne "top"} {
    check "level" 0 "LEVEL is tile, top or routed, not $level"
    finish
}

read_or_fail "top settings" {
    source flow/top/settings.tcl
}
set lefs [list $tech_lef {*}$cell_lefs $tile_lef]
read_or_fail "placement" {
    set block [load_design $::env(PLACED_DEF) $lefs]
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# tiles by row
set upper {}
set lower {}
set names {}
set wrong {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lappend names $name
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set row [expr {$middle > ([$die yMin] + [$die yMax]) / 2.0 ? "upper" : "lower"}]
    set orient [$inst getOrient]
    if {![regexp {^u_tile_([0-9]+)$} $name -> index]} {
        lappend wrong "$name is no tile"
        continue
    }
    if {($index < 8) != ($row eq "upper")} {
        lappend wrong "$name in the $row row"
    }
    if {$row eq "upper" && $orient ne "R0" || $row eq "lower" && $orient ne "MX"} {
        lappend wrong "$name $orient"
    }
    lappend $row [list [$box xMin] $index $inst]
}
check "tile rows" [expr {[llength $names] == 16 && [llength $wrong] == 0}] \
    "[llength $names] tiles, upper row R0 and lower row MX[expr {[llength $wrong] ? ", but [join $wrong {, }]" : ""}]"

# engine order, channels and column pitch
set order {}
set channels {}
set offsets {}
foreach row {upper lower} first {0 8} {
    set sorted [lsort -integer -index 0 [set $row]]
    set indexes [lmap item $sorted {lindex $item 1}]
    if {$indexes ne [lmap column {0 1 2 3 4 5 6 7} {expr {$first + $column}}]} {
        lappend order "$row row $indexes"
    }
    foreach item $sorted {
        lappend offsets [microns $block [expr {[lindex $item 0] - [$die xMin]}]]
    }
    foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
        set gap [expr {[[[lindex $right 2] getBBox] xMin] - [[[lindex $left 2] getBBox] xMax]}]
        lappend channels [microns $block $gap]
    }
}
check "engine order" [expr {[llength $order] == 0 && [llength $names] == 16}] \
    "u_tile_0 to 7 west to east above, 8 to 15 below[expr {[llength $order] ? ", found [join $order {; }]" : ""}]"
set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
check "channel width" [expr {[llength $channels] == 14 && $widest <= 12.0}] [format "widest channel %.3f um (at most 12)" $widest]
set off_grid [lmap offset $offsets {expr {[multiple_of $offset 1.728] ? [continue] : $offset}}]
check "column pitch" [expr {[llength $offsets] == 16 && [llength $off_grid] == 0}] \
    "tile origins on the 1.728 um grid, [llength $off_grid] off it"

# tile pins on the top's tracks
set tech [[$block getDataBase] getTech]
set missed 0
set total 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set left [[$inst getBBox] xMin]
    set width [[$inst getMaster] getWidth]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} continue
                set local [expr {([$box xMin] + [$box xMax]) / 2}]
                set centre [expr {$mirrored ? $left + $width - $local : $left + $local}]
                set xs [[$block findTrackGrid $layer] getGridX]
                set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
                incr total
                if {($centre - [lindex $xs 0]) % $pitch != 0} {
                    incr missed
                }
            }
        }
    }
}
check "tile pins on track" [expr {$total > 0 && $missed == 0}] "$total tile pin shapes on vertical layers, $missed off the top's tracks"

# keep-outs around the tiles and in the channels
set halo [expr {round($tile_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    foreach tile [concat $upper $lower] {
        set tile_box [[lindex $tile 2] getBBox]
        if {[$box xMax] > [$tile_box xMin] - $halo && [$box xMin] < [$tile_box xMax] + $halo &&
            [$box yMax] > [$tile_box yMin] - $halo && [$box yMin] < [$tile_box yMax] + $halo} {
            lappend intruders [$inst getName]
            break
        }
    }
}
check "keep-outs" [expr {[llength $intruders] == 0}] \
    "no cell within $tile_halo um of a tile, [llength $intruders] found ([llength [lsearch -all $intruders spare_*]] spare)[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"
set channel_cells 0
set channel_spares 0
set tile_rows [list]
foreach row {upper lower} {
    set first [lindex [set $row] 0 2]
    lappend tile_rows [list [[$first getBBox] yMin] [[$first getBBox] yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach span $tile_rows {
        lassign $span low high
        if {[$box yMin] < $high && [$box yMax] > $low} {
            incr channel_cells
            incr channel_spares [spare $inst]
            break
        }
    }
}
check "channels clear" [expr {$channel_cells == 0}] "$channel_cells cells ($channel_spares spare) beside the tiles in the tile rows"

# pin sides
check_pin_sides $block {
    eq_* west
    fec_* east
    h* south
    scan_* south
    test_mode south
    core_clk south
    fab_clk south
    core_rst_n south
    fab_rst_n south
}
set clock [$block findBTerm core_clk]
set middle 0
if {$clock ne "NULL"} {
    set box [lindex [pin_boxes $clock] 0]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
    set middle [expr {$offset <= $channel_width * $dbu}]
}
check "clock pin" $middle "core_clk in the middle of the south edge"

check_layers $block $max_routing_layer M7

# the tiles' free m6 bands, as the abstract leaves them to the top
set tile_master_lef [[$block getDataBase] findMaster $tile_master]
set taken {}
foreach box [$tile_master_lef getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
        lappend taken [list [microns $block [$box yMin]] [microns $block [$box yMax]]]
    }
}
foreach mterm [$tile_master_lef getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
                lappend taken [list [microns $block [$box yMin]] [microns $block [$box yMax]]]
            }
        }
    }
}
set m6_tracks [[$block findTrackGrid [$tech findLayer M6]] getGridY]
set m6_pitch [microns $block [expr {[lindex $m6_tracks 1] - [lindex $m6_tracks 0]}]]
set m6_offset [microns $block [lindex $m6_tracks 0]]
set m6_half_width [microns $block [expr {[[$tech findLayer M6] getWidth] / 2}]]
check_bands [free_m6_tracks 0 [microns $block [$tile_master_lef getHeight]] $m6_pitch $m6_offset $m6_half_width $taken]

# the top's own scan chains and the tiles' chains through it
set own 0
set domains {core_clk 0 fab_clk 0}
dict for {clock pairs} $scan_chains {
    incr own [llength $pairs]
    dict set domains $clock [llength $pairs]
}
check "scan chain count" [expr {$own == 3 && [dict get $domains core_clk] == 2 && [dict get $domains fab_clk] == 1}] \
    "$own own chains, [dict get $domains core_clk] core and [dict get $domains fab_clk] fabric (2 and 1)"
# the asynchronously cleared pair of the core reset synchronizer is the only unscanned one
check_chains $block $scan_chains {^DFFASR}
set broken {}
for {set tile 0} {$tile < 16} {incr tile} {
    set inst [$block findInst u_tile_$tile]
    foreach chain {0 1} {
        set top [expr {2 * $tile + $chain}]
        if {$inst eq "NULL"} {
            lappend broken $top
            continue
        }
        set in_net [[$block findBTerm "scan_in\[$top\]"] getNet]
        set out_net [[$block findBTerm "scan_out\[$top\]"] getNet]
        set tile_in [$inst findITerm "scan_in\[$chain\]"]
        set tile_out [$inst findITerm "scan_out\[$chain\]"]
        set through_in [expr {$tile_in ne "NULL" && [$tile_in getNet] ne "NULL"}]
        set through_out [expr {$tile_out ne "NULL" && [$tile_out getNet] ne "NULL"}]
        if {!$through_in || !$through_out || [lindex [trace_chain $block "scan_in\[$top\]"] 0] ne {}} {
            lappend broken $top
            continue
        }
        # the chain reaches the tile through buffers only, and leaves it likewise
        set reached [$tile_in getNet]
        set start_ok 0
        set net $in_net
        for {set hop 0} {$hop < 256 && $net ne "NULL"} {incr hop} {
            if {$net eq $reached} {
                set start_ok 1
                break
            }
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [pass_through [[$iterm getInst] getMaster]]} {
                    set next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
            set net $next
        }
        set end_ok 0
        set net $out_net
        for {set hop 0} {$hop < 256 && $net ne "NULL"} {incr hop} {
            if {$net eq [$tile_out getNet]} {
                set end_ok 1
                break
            }
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![pass_through [[$driver getInst] getMaster]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {!$start_ok || !$end_ok} {
            lappend broken $top
        }
    }
}
check "tile chains" [expr {[llength $broken] == 0}] "32 tile chains from scan_in to scan_out through their tiles, [llength $broken] broken[expr {[llength $broken] ? " ([join $broken {, }])" : ""}]"

check_slvt $block
check_spares $block 80.0 {}
finish
