# spare cell groups for a later metal-only change; shared by the tile's and the top's ECO stages

# group content: role, cell, count; the flop is the flow's scan flop and the OAI22 its hold
# multiplexer, so that a spare can stand in for a register bit
set spare_cells {
    flop SDFHx1_ASAP7_75t_R   2
    mux  OAI22xp33_ASAP7_75t_R 2
    nand NAND2xp5_ASAP7_75t_R 2
    nor  NOR2xp33_ASAP7_75t_R 2
    or   OR2x2_ASAP7_75t_R    1
    or4  OR4x2_ASAP7_75t_R    1
    and  AND2x2_ASAP7_75t_R   2
    inv  INVx1_ASAP7_75t_R    2
    buf  BUFx6f_ASAP7_75t_R   1
}
set spare_tie TIELOx1_ASAP7_75t_R

# the tie cell's output has no capacitance, slew or fanout limit in the libraries or constraints,
# so one tie holds every input of its group

# spare_group_add BLOCK NUMBER: makes group NUMBER's cells and its tie net, every input on the tie, outputs open; returns the cells, tie cell first
proc spare_group_add {block number} {
    set db [ord::get_db]
    set prefix [format spare_g%02d $number]
    set net [odb::dbNet_create $block ${prefix}_low]
    if {$net eq "NULL"} {
        error "spares: net ${prefix}_low exists already"
    }
    set cells {}
    foreach {role master_name count} [concat [list tie $::spare_tie 1] $::spare_cells] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set name [expr {$role eq "tie" ? "${prefix}_tie" : "${prefix}_${role}_$index"}]
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} {
                error "spares: cell $name exists already"
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {$role eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $net
                } elseif {$role ne "tie" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $net
                }
            }
            lappend cells $inst
        }
    }
    return $cells
}

# free sites of each row, from the fill cells; ::spare_rows is row y -> {orient free fill},
# free being sorted {start end} intervals and fill the fill cells with their x and width
proc spare_fill_index {block} {
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        dict set rows $y [list [$row getOrient] {} {}]
    }
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} continue
        lassign [$inst getLocation] x y
        if {![dict exists $rows $y]} {
            error "spares: fill cell [$inst getName] stands in no row"
        }
        dict lappend cells $y [list $x [$master getWidth] $inst]
    }
    dict for {y fill} $cells {
        set fill [lsort -integer -index 0 $fill]
        set free {}
        foreach cell $fill {
            lassign $cell x width
            if {[llength $free] && [lindex $free end 1] == $x} {
                lset free end 1 [expr {$x + $width}]
            } else {
                lappend free [list $x [expr {$x + $width}]]
            }
        }
        dict set rows $y [list [lindex [dict get $rows $y] 0] $free $fill]
    }
    set ::spare_rows $rows
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set ::spare_site $site
}

# the free place for a cell of WIDTH nearest (X, Y), as {distance x row_y}, or {} if none
proc spare_nearest_free {width height x y} {
    set best {}
    foreach row_y [lsort -integer [dict keys $::spare_rows]] {
        set dy [expr {abs($row_y + $height / 2 - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        foreach interval [lindex [dict get $::spare_rows $row_y] 1] {
            lassign $interval start end
            if {$end - $start < $width} continue
            set left [expr {$start + round(($x - $width / 2 - $start) / double($::spare_site)) * $::spare_site}]
            set left [expr {min(max($left, $start), $end - $width)}]
            set distance [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $left $row_y]
            }
        }
    }
    return $best
}

# spare_group_place BLOCK CELLS X Y: places CELLS (widest first) into the fill nearest (X, Y) in DBU, oriented as their rows, deleting only the fill they overlap; returns the number of fill cells deleted. The caller indexes the fill once with spare_fill_index, then refills the rows and runs global_connect.
proc spare_group_place {block cells x y} {
    set removed 0
    set order {}
    foreach inst $cells {
        lappend order [list [[$inst getMaster] getWidth] $inst]
    }
    foreach item [lsort -integer -decreasing -index 0 $order] {
        lassign $item width inst
        set height [[$inst getMaster] getHeight]
        set best [spare_nearest_free $width $height $x $y]
        if {$best eq ""} {
            error "spares: no free run of [expr {$width / 1000.0}] um for [$inst getName]"
        }
        lassign $best distance left row_y
        lassign [dict get $::spare_rows $row_y] orient free fill

        # fill under the cell goes, its free interval is split
        set right [expr {$left + $width}]
        set kept {}
        foreach cell $fill {
            lassign $cell cell_x cell_width cell_inst
            if {$cell_x < $right && $cell_x + $cell_width > $left} {
                odb::dbInst_destroy $cell_inst
                incr removed
            } else {
                lappend kept $cell
            }
        }
        set split {}
        foreach interval $free {
            lassign $interval start end
            if {$end <= $left || $start >= $right} {
                lappend split $interval
                continue
            }
            if {$start < $left} {
                lappend split [list $start $left]
            }
            if {$end > $right} {
                lappend split [list $right $end]
            }
        }
        dict set ::spare_rows $row_y [list $orient $split $kept]

        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus PLACED
    }
    return $removed
}

# spare_centre CELLS: the centre of the cells' bounding box, {x y} in DBU
proc spare_centre {cells} {
    set boxes {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]
}

# spare_distance BLOCK CENTRES: over every standard cell but fill, taps and spares, the largest Manhattan distance in um from its centre to the nearest of CENTRES ({x y} in DBU); returns {distance cell}
proc spare_distance {block centres} {
    if {[llength $centres] == 0} {
        error "spares: no group centres"
    }
    set dbu [$block getDbUnitsPerMicron]
    set worst 0
    set worst_cell ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] ne "CORE" || [string match FILLER* $name] || [string match DECAP* $name]
            || [string match TAPCELL* $name] || [string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach centre $centres {
            lassign $centre centre_x centre_y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
        }
    }
    if {$worst_cell eq ""} {
        error "spares: no standard cell to measure"
    }
    list [expr {$worst / double($dbu)}] $worst_cell
}
