# spare cell groups for later metal-only changes, placed with the design after global placement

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
# so one tie holds every input of its group; repair would still part its loads, and is kept off
# the tie, so that the tie net stays within its run

# spare_group_add BLOCK NUMBER: makes group NUMBER's cells and its tie net, every input on the
# tie, outputs open; returns the cells in the order of their run, tie cell last
proc spare_group_add {block number} {
    set db [ord::get_db]
    set prefix [format spare_g%02d $number]
    set net [odb::dbNet_create $block ${prefix}_low]
    if {$net eq "NULL"} {
        error "spares: net ${prefix}_low exists already"
    }
    set cells {}
    foreach {role master_name count} [concat $::spare_cells [list tie $::spare_tie 1]] {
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

# spare_group_place BLOCK CELLS X Y: abuts CELLS in their order in one run of sites on the row
# nearest (X, Y) in DBU where the run overlaps no fixed cell or blockage, centred as near X as
# that allows, and fixes them; returns the run as {x_min y x_max}
proc spare_group_place {block cells x y} {
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            set box [$inst getBBox]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # rows by distance from Y, until no nearer place can follow
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
    }
    set best {}
    foreach item [lsort -real -index 0 $rows] {
        lassign $item dy row
        if {$best ne "" && $dy >= [lindex $best 0]} break
        set box [$row getBBox]
        set step [$row getSpacing]
        set origin [$box xMin]
        set spans {}
        foreach span $taken {
            lassign $span left bottom right top
            if {$bottom < [$box yMax] && $top > [$box yMin] && $right > [$box xMin] && $left < [$box xMax]} {
                lappend spans [list $left $right]
            }
        }
        set starts [list [expr {$origin + round(($x - $width / 2.0 - $origin) / $step) * $step}]]
        foreach span $spans {
            lassign $span left right
            lappend starts [expr {$origin + int(ceil(double($right - $origin) / $step)) * $step}]
            lappend starts [expr {$origin + int(floor(double($left - $width - $origin) / $step)) * $step}]
        }
        foreach start $starts {
            if {$start < [$box xMin] || $start + $width > [$box xMax]} continue
            set free 1
            foreach span $spans {
                if {[lindex $span 0] < $start + $width && [lindex $span 1] > $start} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            set distance [expr {$dy + abs($start + $width / 2.0 - $x)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $start $row]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free run of [expr {$width / double([$block getDbUnitsPerMicron])}] um on any row"
    }

    lassign $best distance start row
    set row_y [[$row getBBox] yMin]
    set left $start
    foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        incr left [[$inst getMaster] getWidth]
    }
    list $start $row_y $left
}

# spare_groups BLOCK TARGETS: a group at each {x y} of TARGETS in DBU, numbered from 1 in
# their order; combinational spares and ties are kept out of repair, while the flops stay free
# because a dont_touch flop stops the clock tree builder
proc spare_groups {block targets} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set number 0
    foreach target $targets {
        lassign $target x y
        set cells [spare_group_add $block [incr number]]
        lassign [spare_group_place $block $cells $x $y] left row_y right
        foreach inst $cells {
            if {![[$inst getMaster] isSequential]} {
                set_dont_touch [get_cells [$inst getName]]
            }
        }
        puts [format "spares: spare_g%02d for (%.3f, %.3f) um, %d cells from %.3f to %.3f um on the row at %.3f um" \
            $number [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $cells] [expr {$left / $dbu}] [expr {$right / $dbu}] [expr {$row_y / $dbu}]]
    }
    global_connect
    return $number
}
