set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# lanes interleave samples and decisions; the controls and the clock sit in the middle
set lanes [expr {[llength [get_ports smp_data*]] / 7}]
set west {}
set east {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set group {}
    for {set bit 0} {$bit < 7} {incr bit} {
        lappend group "smp_data\[[expr {7 * $lane + $bit}]\]"
    }
    for {set bit 0} {$bit < 2} {incr bit} {
        lappend group "dec_data\[[expr {2 * $lane + $bit}]\]"
    }
    if {$lane < $lanes / 2} {
        lappend west {*}$group
    } else {
        lappend east {*}$group
    }
}
set controls {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq $clock_port} {
        continue
    }
    if {![regexp {^(smp_data|dec_data)\[} $name]} {
        lappend controls $name
    }
}
set controls [lsort -dictionary $controls]
set half [expr {[llength $controls] / 2}]
set order [concat $west [lrange $controls 0 [expr {$half - 1}]] $clock_port [lrange $controls $half end] $east]

# free M5 tracks along the edge, clear of the supply straps
set layer [[ord::get_db_tech] findLayer $pin_layer]
set pin_width [$layer getWidth]
set clearance [expr {[$layer getSpacing] + $pin_width / 2}]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer && ![$box isVia]} {
                lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
            }
        }
    }
}
set grid [$block findTrackGrid $layer]
set tracks {}
foreach x [$grid getGridX] {
    set free 1
    foreach strap $straps {
        if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
            set free 0
            break
        }
    }
    if {$free && $x - $pin_width / 2 >= [$core xMin] && $x + $pin_width / 2 <= [$core xMax]} {
        lappend tracks $x
    }
}

# spread evenly in order, each pin on the nearest free track to the east of the last
set count [llength $order]
set pitch [expr {double([$core dx]) / $count}]
set next 0
set index 0
foreach name $order {
    set target [expr {[$core xMin] + ($index + 0.5) * $pitch}]
    while {$next < [llength $tracks] - 1 && [lindex $tracks $next] < $target && \
           [lindex $tracks [expr {$next + 1}]] <= $target} {
        incr next
    }
    set x [lindex $tracks $next]
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {double($x) / $dbu}] 0] \
        -pin_size [list [expr {double($pin_width) / $dbu}] $pin_length] -force_to_die_boundary
    incr next
    incr index
}
puts "pins: $count on $pin_layer along the south edge, [llength $tracks] free tracks"
