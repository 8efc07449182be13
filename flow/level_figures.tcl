set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)

set file [open $::env(REPORT) a]

# figures that signoff judges are only reported; the verdict is pass or fail where this script judges
proc figure {name value limit verdict} {
    set line [format "%-5s %-30s %-12s limit %-34s %s" $::level $name $value $limit $verdict]
    puts $line
    puts $::file $line
}

proc judge {ok} {
    expr {$ok ? "pass" : "fail"}
}

# routed database, timed at the slow corner with propagated clocks
foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# utilization and threshold flavours, fill, decaps and taps left out; spare cells hold no
# function until a metal-only change takes them, so they are given on a line of their own
set cell_area 0
set macro_area 0
set flavours {}
set spare_cells 0
set spare_flops 0
set spare_area 0
set used_spares {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne "" && $level eq "top"} {
    set used_file [open $::env(SPARES_USED)]
    foreach line [split [read $used_file] \n] {
        if {[llength $line]} {
            dict set used_spares [lindex $line 0] 1
        }
    }
    close $used_file
    if {![dict size $used_spares]} {
        error "figures: $::env(SPARES_USED) names no spare cell"
    }
}
set used_found 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    if {[dict exists $used_spares [$inst getName]]} {
        incr used_found
    } elseif {[string match spare_* [$inst getName]]} {
        incr spare_cells
        incr spare_flops [$master isSequential]
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set planned [expr {$level eq "tile" ? "58 % planned at the floorplan" : "none, tiles counted"}]
figure utilization [format "%.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] $planned reported
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
figure "SLVT share" [format "%.1f %%" [expr {100.0 * $slvt / $cells}]] "at most 25 % of the cells" [judge [expr {$slvt <= 0.25 * $cells}]]
if {$used_found != [dict size $used_spares]} {
    error "figures: [dict size $used_spares] spare cells listed as used, $used_found of them in the $level"
}
set used_note [expr {$used_found ? ", $used_found more taken into use and counted as cells ([join [lsort [dict keys $used_spares]] {, }])" : ""}]
figure "spare cells" $spare_cells [format "none, %d flops, %.2f %% of the core, for metal-only changes%s" $spare_flops [expr {100.0 * $spare_area / $core_area}] $used_note] reported

# insertion delay of the core clock at the registers, clock gates, tiles and spare flops left out;
# a spare flop's clock pin is tied until a change clocks it
set latencies {}
set spares_out 0
foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    if {[string match spare_* [get_full_name $cell]] && ![dict exists $used_spares [get_full_name $cell]]} {
        incr spares_out
        continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        lappend latencies [expr {($early + $late) / 2}]
    }
}
if {![llength $latencies]} {
    error "figures: no register of $level has a core clock arrival"
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set earliest [tcl::mathfunc::min {*}$latencies]
set latest [tcl::mathfunc::max {*}$latencies]
set spare_note [expr {$spares_out ? ", $spares_out spare flops out" : ""}]
figure "insertion delay, SS" [format "%.1f ps" $mean] "none, [llength $latencies] registers$spare_note" reported
figure "clock skew, SS" [format "%.1f ps" [expr {$latest - $earliest}]] "none, from [format %.1f $earliest] to [format %.1f $latest] ps" reported

# the tile's free M6 bands, which no tile wire, via or strap may enter
proc overlaps {box bands} {
    foreach band $bands {
        lassign $band low high
        if {[$box yMax] > $low && [$box yMin] < $high} {
            return 1
        }
    }
    return 0
}

if {$level eq "tile"} {
    set die [$block getDieArea]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6" && [$box dx] == [$die dx]} {
            lappend bands [list [$box yMin] [$box yMax]]
        }
    }
    set free 0
    foreach band $bands {
        set free [expr {$free + [lindex $band 1] - [lindex $band 0]}]
    }
    figure "M6 free share" [format "%.1f %%" [expr {100.0 * $free / [$die dy]}]] "at least 33.3 %, [llength $bands] bands" \
        [judge [expr {[llength $bands] > 0 && 3 * $free >= [$die dy]}]]

    set intruders {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    set on_m6 [expr {$via ne "NULL" && "M6" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
                } else {
                    set on_m6 [expr {[[$shape getTechLayer] getName] eq "M6"}]
                }
                if {$on_m6 && [overlaps $shape $bands]} {
                    dict set intruders [$net getName] 1
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "M6" && [overlaps $box $bands]} {
                    dict set intruders [$net getName] 1
                }
            }
        }
    }
    figure "nets in the M6 bands" [dict size $intruders] "no tile net" [judge [expr {[llength $bands] > 0 && [dict size $intruders] == 0}]]
}

# channels between neighbouring tiles of a row
if {$level eq "top"} {
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set channels {}
    dict for {y tiles} $rows {
        set tiles [lsort -integer -index 0 $tiles]
        for {set index 1} {$index < [llength $tiles]} {incr index} {
            lappend channels [expr {double([lindex $tiles $index 0] - [lindex $tiles $index-1 1]) / $dbu}]
        }
    }
    if {![llength $channels]} {
        error "figures: the top has no channel between tiles"
    }
    set narrowest [tcl::mathfunc::min {*}$channels]
    set widest [tcl::mathfunc::max {*}$channels]
    figure "channel width" [format "%.3f um" $widest] "at most 12 um, [llength $channels] channels from [format %.3f $narrowest]" \
        [judge [expr {$narrowest > 0 && $widest <= 12.0}]]

    # tile power given to the top, against the tile's recorded sign-off figure
    set config [expr {[info exists ::env(TOP_CONFIG)] ? $::env(TOP_CONFIG) : "signoff/mlsd.toml"}]
    # a spared tile is signed off under a name of its own
    set tile_name [expr {[info exists ::env(TILE_NAME)] ? $::env(TILE_NAME) : "mlsd_tile"}]
    set record [expr {[info exists ::env(RECORD_FILE)] ? $::env(RECORD_FILE) : "runs/signoff.csv"}]
    set constant ""
    set recorded ""
    if {[file readable $config]} {
        set handle [open $config]
        set matches [regexp -all -inline -line {^\s*macro_mw\.mlsd_tile\s*=\s*(\S+)\s*$} [read $handle]]
        close $handle
        if {[llength $matches] == 2 && [string is double -strict [lindex $matches 1]]} {
            set constant [lindex $matches 1]
        }
    }
    if {[file readable $record]} {
        set handle [open $record]
        set matches [regexp -all -inline -line "^$tile_name,power_mw,(\[^,\\s\]+)\\s*\$" [read $handle]]
        close $handle
        if {[llength $matches] == 2 && [string is double -strict [lindex $matches 1]]} {
            set recorded [lindex $matches 1]
        }
    }
    if {$constant eq "" || $recorded eq ""} {
        figure "tile power in [file tail $config]" [expr {$constant eq "" ? "missing" : "$constant mW"}] \
            [expr {$recorded eq "" ? "no power_mw of $tile_name in [file tail $record]" : "$recorded mW in [file tail $record]"}] fail
    } else {
        figure "tile power in [file tail $config]" "$constant mW" "$recorded mW in [file tail $record]" \
            [judge [expr {[format %.4f $constant] eq [format %.4f $recorded]}]]
    }

    # static drop of both levels, from signoff's latest report of each level's current layout
    set top_name [expr {[info exists ::env(TOP_NAME)] ? $::env(TOP_NAME) : "mlsd"}]
    set total 0.0
    set missing 0
    # a changed top is signed off in a copy of the project, whose run names its DEF by another path
    set top_def_name [expr {[info exists ::env(TOP_DEF_NAME)] ? $::env(TOP_DEF_NAME) : $::env(TOP_DEF)}]
    set tile_def_name [expr {[info exists ::env(TILE_DEF_NAME)] ? $::env(TILE_DEF_NAME) : $::env(TILE_DEF)}]
    foreach {name def key} [list $tile_name $::env(TILE_DEF) $tile_def_name $top_name $::env(TOP_DEF) $top_def_name] {
        set digest [lindex [exec sha256sum $def] 0]
        set found ""
        foreach report [lsort [glob -nocomplain $::env(SIGNOFF_DIR)/*/report.json]] {
            set handle [open $report]
            set text [read $handle]
            close $handle
            if {[regexp "\"name\": \"$name\"" $text]
                && [regexp "\"$key\": \"$digest\"" $text]
                && [regexp {"figures": \{[^\}]*"ir_drop_pct": ([0-9.eE+-]+)} $text -> drop]} {
                if {$found eq "" || [file mtime $report] > [file mtime [lindex $found 1]]} {
                    set found [list $drop $report]
                }
            }
        }
        if {$found eq ""} {
            figure "static drop of $name" missing "no report of the current layout" fail
            incr missing
        } else {
            lassign $found drop report
            figure "static drop of $name" [format "%.2f %%" $drop] "judged by signoff, [file tail [file dirname $report]]" reported
            set total [expr {$total + $drop}]
        }
    }
    if {$missing} {
        figure "static drop, both levels" missing "at most 3 %" fail
    } else {
        figure "static drop, both levels" [format "%.2f %%" $total] "at most 3 %" [judge [expr {$total <= 3.0}]]
    }
}

close $file
