# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and top mesh
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 -offset [expr {$strap_pitch_m7 / 4}]
foreach layer {M8 M9} width [list $strap_width_m8 $strap_width_m9] {
    set pitch [expr {($width + $strap_space) * [llength $strap_nets]}]
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $strap_space -pitch $pitch -offset $strap_offset -nets $strap_nets
}
add_pdn_connect -grid top -layers {M1 M2}
# the stack from the rails to M7 holds V6 too, whose cuts need the wider pitch
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
# vias of the default pitch between M8 and M9 break the spacing rules of the kit
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# tiles
# the tiles' M6 supply pins join the M7 straps that cross them, at a wider via pitch than the
# default, which breaks the V6 spacing rule
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -halo $tile_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# m8 edge zones
# Beyond the outermost bump column of a net, that net's current reaches its bumps only along M8.
# There every other M8 strap of the other net is given to it, from the die's edge to that column.
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set m7 [$tech findLayer M7]
foreach via [$block getVias] {
    switch -glob [$via getName] {
        via7_8_* { set via_m7_m8 $via }
        via8_9_* { set via_m8_m9 $via }
    }
}
set die_box [$block getDieArea]
set centre [expr {([$die_box xMin] + [$die_box xMax]) / 2.0}]
set bump_step [expr {round($bump_pitch * $dbu)}]
set quarter [expr {$bump_step / 4.0}]
set ground_column [expr {round($centre + $quarter - floor(($centre + $quarter - [$die_box xMin]) / $bump_step) * $bump_step)}]
set power_column [expr {round($centre - $quarter + floor(([$die_box xMax] - $centre + $quarter) / $bump_step) * $bump_step)}]
set gap [expr {round($strap_space * $dbu)}]

proc net_shapes {net layer} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend shapes $box }
        }
    }
    return $shapes
}

set full_rows [dict create]
foreach name {VDD VSS} {
    dict set full_rows $name [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} [net_shapes [$block findNet $name] $m8]]
}
foreach {to from side boundary} [list VSS VDD west $ground_column VDD VSS east $power_column] {
    set to_net [$block findNet $to]
    set from_net [$block findNet $from]
    set to_wire [lindex [$to_net getSWires] 0]
    set rows [dict get $full_rows $from]
    set columns [net_shapes $to_net $m9]
    set straps [net_shapes $to_net $m7]
    set index 0
    foreach row $rows {
        if {[incr index] % 2} continue
        set x1 [$row xMin]
        set x2 [$row xMax]
        set y1 [$row yMin]
        set y2 [$row yMax]
        set y [expr {($y1 + $y2) / 2}]
        set swire [$row getSWire]
        # the row keeps its net outside the zone, one spacing away
        if {$side eq "west"} {
            set keep [list [expr {$boundary + $gap / 2}] $x2]
            set zone [list $x1 [expr {$boundary - $gap / 2}]]
        } else {
            set keep [list $x1 [expr {$boundary - $gap / 2}]]
            set zone [list [expr {$boundary + $gap / 2}] $x2]
        }
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || ([$via getBottomLayer] ne $m8 && [$via getTopLayer] ne $m8)} continue
            set rect [$box getBox]
            if {[$rect yMin] >= $y1 && [$rect yMax] <= $y2 && ([$rect xMin] < [lindex $keep 0] || [$rect xMax] > [lindex $keep 1])} {
                odb::dbSBox_destroy $box
            }
        }
        odb::dbSBox_destroy $row
        odb::dbSBox_create $swire $m8 [lindex $keep 0] $y1 [lindex $keep 1] $y2 STRIPE
        odb::dbSBox_create $to_wire $m8 [lindex $zone 0] $y1 [lindex $zone 1] $y2 STRIPE
        # vias up to the net's M9 straps and down to its M7 straps inside the zone
        foreach column $columns {
            if {[$column xMin] >= [lindex $zone 0] && [$column xMax] <= [lindex $zone 1] && [$column yMin] <= $y1 && [$column yMax] >= $y2} {
                odb::dbSBox_create $to_wire $via_m8_m9 [expr {([$column xMin] + [$column xMax]) / 2}] $y STRIPE
            }
        }
        foreach strap $straps {
            if {[$strap xMin] >= [lindex $zone 0] && [$strap xMax] <= [lindex $zone 1] && [$strap yMin] <= $y1 && [$strap yMax] >= $y2} {
                odb::dbSBox_create $to_wire $via_m7_m8 [expr {([$strap xMin] + [$strap xMax]) / 2}] $y STRIPE
            }
        }
    }
}

# supply pins on every M8 and M9 strap as they now stand
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set port [lindex [$net getBTerms] 0]
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $port]
    foreach layer [list $m8 $m9] {
        foreach box [net_shapes $net $layer] {
            odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    $pin setPlacementStatus FIRM
}

# m7 straps end at their last via down to the rails or the tiles
# The generator trims a strap only at its last via of any kind, so the dense M8 straps would
# stretch the M7 straps into the margins and take signal tracks there. Vias up to M8 beyond the
# last via down are dropped instead.
foreach name {VDD VSS} {
    set straps [dict create]
    set down {}
    set up {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $m7} { dict lappend straps "[$box xMin] [$box xMax]" [list $swire $box] }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} continue
            if {[$via getTopLayer] eq $m7} { lappend down [$box getBox] }
            if {[$via getBottomLayer] eq $m7} { lappend up [list $box [$box getBox]] }
        }
    }
    dict for {column pieces} $straps {
        lassign $column x1 x2
        set low {}
        set high {}
        foreach rect $down {
            if {[$rect xMin] >= $x1 && [$rect xMax] <= $x2} {
                set low [expr {$low eq "" ? [$rect yMin] : min($low, [$rect yMin])}]
                set high [expr {$high eq "" ? [$rect yMax] : max($high, [$rect yMax])}]
            }
        }
        if {$low eq ""} {
            error "power: the M7 strap at x [expr {($x1 + $x2) / 2}] has no via down"
        }
        foreach entry $up {
            lassign $entry via rect
            if {[$rect xMin] >= $x1 && [$rect xMax] <= $x2 && ([$rect yMin] < $low || [$rect yMax] > $high)} {
                odb::dbSBox_destroy $via
            }
        }
        foreach piece $pieces {
            lassign $piece swire box
            set bottom [expr {max($low, [$box yMin])}]
            set top [expr {min($high, [$box yMax])}]
            if {$bottom == [$box yMin] && $top == [$box yMax]} continue
            odb::dbSBox_destroy $box
            if {$bottom < $top} {
                odb::dbSBox_create $swire $m7 $x1 $bottom $x2 $top STRIPE
            }
        }
    }
}
