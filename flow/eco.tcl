# timing, hold and electrical repair on a routed database with extracted wires; cells that the
# repair adds, resizes or moves are legalized, their nets rerouted, and all other wiring stays

proc eco_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc eco_nets_of {block name} {
    set nets {}
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
    }
    return $nets
}

proc eco_figures {scenes} {
    set line {}
    foreach scene $scenes {
        lappend line [format "%-10s setup %7.1f hold %7.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    lappend line [format "slew %d, capacitance %d, fanout %d violations" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    return $line
}

# pins over their slew or capacitance limit, by the nets that hold them
proc eco_overloaded_nets {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} {
            error "eco: no pin $name"
        }
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    return [dict keys $nets]
}

# a net with a pin over its limit gets a stronger driver of the same function, the next larger
# in area that is not barred, or else a buffer behind its driver; after the first round, where
# rerouted wires took a resized net over again, it gets the buffer at once
proc eco_electrical {dont_use buffer first} {
    set resized 0
    set buffered 0
    foreach name [expr {$first ? [eco_overloaded_nets] : {}}] {
        set net [get_nets [string map {[ \\[ ] \\]} $name]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [get_property $driver instance]
            set cell [get_property $inst liberty_cell]
            set area [get_property $cell area]
            set best ""
            foreach other [sta::find_equiv_cells $cell] {
                set barred 0
                foreach pattern $dont_use {
                    if {[string match $pattern [get_name $other]]} {
                        set barred 1
                    }
                }
                set other_area [get_property $other area]
                if {!$barred && $other_area > $area && ($best eq "" || $other_area < [get_property $best area])} {
                    set best $other
                }
            }
            if {$best ne "" && [replace_cell $inst $best]} {
                incr resized
            }
        }
    }
    foreach name [eco_overloaded_nets] {
        insert_buffer -buffer_cell $buffer -net $name -buffer_name eco_buffer -net_name eco_net
        incr buffered
    }
    list $resized $buffered
}

proc eco_extract {rules spef scenes} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    foreach scene $scenes {
        read_spef -corner $scene $spef
    }
}

# one round on extracted wires; returns the number of cells changed, 0 if none was needed
proc eco_round {block scenes setup_margin hold_margin first file} {
    # nothing to do while every scene meets its margins and no electrical limit is broken
    set needed [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0}]
    foreach scene $scenes {
        if {[worst_slack -max -scene $scene] < $setup_margin || [worst_slack -min -scene $scene] < $hold_margin} {
            set needed 1
        }
    }
    if {!$needed} {
        puts $file "repair: none needed"
        return 0
    }

    # nets of every cell as it was, so that a removed cell's nets can be found
    set before [eco_cells $block]
    set old_nets {}
    dict for {name cell} $before {
        dict set old_nets $name [eco_nets_of $block $name]
    }

    remove_fillers
    global_route -start_incremental
    lassign [eco_electrical $::eco_dont_use $::eco_buffer $first] stronger buffered
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement

    set after [eco_cells $block]
    set added 0
    set removed 0
    set changed 0
    set touched {}
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] ne $cell} {
            incr changed
        } else {
            continue
        }
        foreach net [eco_nets_of $block $name] {
            dict set touched $net 1
        }
    }
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            incr removed
            foreach net [dict get $old_nets $name] {
                dict set touched $net 1
            }
        }
    }

    # a net whose pins changed or moved is routed again from its global route
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental
    set total [expr {$added + $removed + $changed}]
    if {$total > 0} {
        detailed_route -bottom_routing_layer $::eco_bottom_layer -top_routing_layer $::eco_top_layer \
            -output_drc $::eco_drc_report
    }
    puts $file "repair: $stronger drivers made stronger and $buffered nets buffered for slew or load"
    puts $file "repair: $added cells added, $removed removed, $changed resized or moved, $rerouted nets routed again"
    return $total
}

# rounds until nothing is left to repair; fill is left to the level, and the record goes to $report
proc eco_stage {block rules spef scenes setup_margin hold_margin rounds report} {
    set file [open $report w]
    set ::eco_drc_report [file rootname $report]_drc.rpt
    for {set round 1} {$round <= $rounds} {incr round} {
        eco_extract $rules $spef $scenes
        puts $file "round $round"
        puts $file [join [eco_figures $scenes] \n]
        if {[eco_round $block $scenes $setup_margin $hold_margin [expr {$round == 1}] $file] == 0} {
            break
        }
    }
    if {$round > $rounds} {
        eco_extract $rules $spef $scenes
        puts $file "after $rounds rounds"
        puts $file [join [eco_figures $scenes] \n]
    }
    close $file
}
