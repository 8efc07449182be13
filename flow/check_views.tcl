set level $::env(LEVEL)
set view $::env(VIEW)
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

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

proc need_files {paths} {
    set missing 0
    foreach path $paths {
        if {![file readable $path]} {
            check "file $path" 0 "missing"
            set missing 1
        }
    }
    if {$missing} {
        finish
    }
}

# a decimal of the lef in database units, exactly, or an error where it falls between them
proc to_units {text units} {
    if {![regexp {^(-?)([0-9]+)(?:\.([0-9]+))?$} $text -> sign whole fraction]} {
        error "not a number: $text"
    }
    set scale [expr {10 ** [string length $fraction]}]
    set value [expr {([scan $whole %lld] * $scale + ($fraction eq "" ? 0 : [scan $fraction %lld])) * $units}]
    if {$value % $scale != 0} {
        error "$text um is off the $units-a-micron grid"
    }
    expr {($sign eq "-" ? -1 : 1) * $value / $scale}
}

proc microns {value} {
    global units
    format %.3f [expr {$value / double($units)}]
}

# lef

# the macro as a dict of name, size, pins (direction, use, shapes) and obstructions by layer, where
# any statement not read here stops the check
proc read_lef_macro {path units layers} {
    set file [open $path]
    set macro {}
    set pins {}
    set obstructions {}
    set context {}
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        set keyword [lindex $words 0]
        set scope [lindex $context end]
        set statement [expr {[lindex $words end] eq ";"}]
        switch -- $scope/$keyword/$statement {
            /VERSION/1 - /BUSBITCHARS/1 - /DIVIDERCHAR/1 {}
            /UNITS/0 {
                lappend context units
            }
            units/DATABASE/1 {
                if {[lindex $words 2] != $units} {
                    error "line $number: the lef has [lindex $words 2] units a micron, the database $units"
                }
            }
            /MACRO/0 {
                if {[dict exists $macro name]} {
                    error "line $number: a second macro [lindex $words 1]"
                }
                dict set macro name [lindex $words 1]
                lappend context macro
            }
            macro/FOREIGN/1 - macro/CLASS/1 - macro/SYMMETRY/1 {}
            macro/ORIGIN/1 {
                if {[to_units [lindex $words 1] $units] != 0 || [to_units [lindex $words 2] $units] != 0} {
                    error "line $number: origin [lrange $words 1 2] is not at 0 0"
                }
            }
            macro/SIZE/1 {
                dict set macro size [list [to_units [lindex $words 1] $units] [to_units [lindex $words 3] $units]]
            }
            macro/PIN/0 {
                set pin [lindex $words 1]
                dict set pins $pin {direction "" use SIGNAL shapes {}}
                lappend context pin
            }
            pin/DIRECTION/1 {
                dict set pins $pin direction [lindex $words 1]
            }
            pin/USE/1 {
                dict set pins $pin use [lindex $words 1]
            }
            pin/SHAPE/1 {}
            pin/PORT/0 {
                set layer ""
                lappend context port
            }
            macro/OBS/0 {
                set layer ""
                lappend context obstruction
            }
            port/LAYER/1 - obstruction/LAYER/1 {
                set layer [lindex $words 1]
            }
            port/RECT/1 - obstruction/RECT/1 {
                if {$layer eq "" || [llength $words] != 6} {
                    error "line $number: rectangle without a layer or with [expr {[llength $words] - 2}] numbers"
                }
                set box [list $layer]
                foreach value [lrange $words 1 4] {
                    lappend box [to_units $value $units]
                }
                if {$scope eq "port"} {
                    set shapes [dict get $pins $pin shapes]
                    lappend shapes $box
                    dict set pins $pin shapes $shapes
                } elseif {$layer in $layers} {
                    dict lappend obstructions $layer [lrange $box 1 end]
                }
            }
            port/END/0 - obstruction/END/0 - units/END/0 {
                set context [lrange $context 0 end-1]
            }
            pin/END/0 {
                if {[lindex $words 1] ne $pin} {
                    error "line $number: END [lindex $words 1] inside pin $pin"
                }
                set context [lrange $context 0 end-1]
            }
            macro/END/0 {
                set context [lrange $context 0 end-1]
            }
            /END/0 {
                if {[lindex $words 1] ne "LIBRARY"} {
                    error "line $number: END [lindex $words 1] outside a macro"
                }
            }
            default {
                error "line $number not read: $line"
            }
        }
    }
    close $file
    if {[llength $context] != 0} {
        error "the lef ends inside [lindex $context end]"
    }
    if {![dict exists $macro size]} {
        error "the lef holds no macro with a size"
    }
    dict set macro pins $pins
    dict set macro obstructions $obstructions
    return $macro
}

# whether the rectangles together cover the box, by the grid of their own edges
proc covers {boxes target} {
    lassign $target left bottom right top
    set xs [list $left $right]
    set ys [list $bottom $top]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs [expr {min(max($x1, $left), $right)}] [expr {min(max($x2, $left), $right)}]
        lappend ys [expr {min(max($y1, $bottom), $top)}] [expr {min(max($y2, $bottom), $top)}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set inside 0
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return [list 0 "open at [microns $x] [microns $y]"]
            }
        }
    }
    return [list 1 ""]
}

# the first of a list of faults, and how many follow
proc first_of {faults} {
    set text [lindex $faults 0]
    if {[llength $faults] > 1} {
        append text ", and [expr {[llength $faults] - 1}] more"
    }
    return $text
}

proc bus_name {pin} {
    regsub {\[[0-9]+\]$} $pin {} bus
    return $bus
}

proc check_abstract {} {
    global level units
    need_files [list $::env(DATABASE) $::env(VIEW_LEF)]
    read_db $::env(DATABASE)
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set die [$block getDieArea]
    set origin_x [$die xMin]
    set origin_y [$die yMin]
    set width [$die dx]
    set height [$die dy]

    set routing_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend routing_layers [$layer getName]
        }
    }
    if {[catch {read_lef_macro $::env(VIEW_LEF) $units $routing_layers} macro]} {
        check "$level lef read" 0 $macro
        return
    }
    check "$level lef read" 1 "[dict size [dict get $macro pins]] pins, obstructions on [lsort [dict keys [dict get $macro obstructions]]]"
    check "$level macro name" [expr {[dict get $macro name] eq [$block getName]}] "lef [dict get $macro name], database [$block getName]"
    lassign [dict get $macro size] size_x size_y
    check "$level size" [expr {$size_x == $width && $size_y == $height}] \
        "lef [microns $size_x] by [microns $size_y], die [microns $width] by [microns $height] um"

    # block pins of the database, shapes from the die's corner
    set database_pins {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
                    [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
            }
        }
        set use [$bterm getSigType]
        dict set database_pins [$bterm getName] [list direction [$bterm getIoType] use $use shapes $shapes]
    }
    set lef_pins [dict get $macro pins]

    # pin names by kind
    foreach kind {signal supply} {
        set wanted [expr {$kind eq "signal" ? {SIGNAL CLOCK} : {POWER GROUND}}]
        set names {}
        foreach source {database_pins lef_pins} {
            set found {}
            dict for {name pin} [set $source] {
                if {[dict get $pin use] in $wanted} {
                    lappend found $name
                }
            }
            dict set names $source [lsort $found]
        }
        set only_database [lmap name [dict get $names database_pins] {
            if {[dict exists $lef_pins $name]} continue
            set name
        }]
        set only_lef [lmap name [dict get $names lef_pins] {
            if {[dict exists $database_pins $name]} continue
            set name
        }]
        set detail "[llength [dict get $names lef_pins]] in the lef, [llength [dict get $names database_pins]] in the database"
        if {[llength $only_database]} {
            append detail ", not in the lef: [lrange $only_database 0 4]"
        }
        if {[llength $only_lef]} {
            append detail ", not in the database: [lrange $only_lef 0 4]"
        }
        check "$level $kind pins" [expr {[llength $only_database] == 0 && [llength $only_lef] == 0}] $detail
    }

    # each pin, or bus, of both
    set buses {}
    dict for {name pin} $database_pins {
        if {[dict exists $lef_pins $name]} {
            dict lappend buses [bus_name $name] $name
        }
    }
    foreach bus [lsort -dictionary [dict keys $buses]] {
        set members [dict get $buses $bus]
        set faults {}
        set layers {}
        foreach name [lsort -dictionary $members] {
            set database_pin [dict get $database_pins $name]
            set lef_pin [dict get $lef_pins $name]
            if {[dict get $lef_pin direction] ne [dict get $database_pin direction]} {
                lappend faults "$name direction [dict get $lef_pin direction] against [dict get $database_pin direction]"
            }
            set database_use [string map {CLOCK SIGNAL} [dict get $database_pin use]]
            if {[dict get $lef_pin use] ne $database_use} {
                lappend faults "$name use [dict get $lef_pin use] against $database_use"
            }
            if {$database_use ne "SIGNAL"} continue
            set lef_shapes [lsort [dict get $lef_pin shapes]]
            set database_shapes [lsort [dict get $database_pin shapes]]
            foreach shape $lef_shapes {
                dict set layers [lindex $shape 0] 1
                foreach value [lrange $shape 1 end] {
                    if {$value % $grid != 0} {
                        lappend faults "$name shape $shape off the manufacturing grid"
                        break
                    }
                }
            }
            if {$lef_shapes ne $database_shapes} {
                set lef_text [lmap shape $lef_shapes {list [lindex $shape 0] {*}[lmap value [lrange $shape 1 end] {microns $value}]}]
                set database_text [lmap shape $database_shapes {list [lindex $shape 0] {*}[lmap value [lrange $shape 1 end] {microns $value}]}]
                lappend faults "$name lef $lef_text against database $database_text"
            }
        }
        set count [llength $members]
        set label [expr {$count > 1 || $bus ne [lindex $members 0] ? "$bus\[*\]" : $bus}]
        set first [dict get $database_pins [lindex $members 0]]
        set detail "$count [expr {$count > 1 ? "bits" : "bit"}], [dict get $first direction] [dict get $first use]"
        if {[dict size $layers]} {
            append detail ", shapes on [lsort [dict keys $layers]] in place"
        }
        check "$level pin $label" [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [first_of $faults] : $detail}]
    }

    # free M6 bands and closed layers
    set obstructions [dict get $macro obstructions]
    if {$level eq "top"} {
        source [file join [file dirname [info script]] top bands.tcl]
        set bands [lmap band [tile_m6_bands $block [[ord::get_db] findMaster mlsd_tile]] {
            lmap edge $band {expr {$edge - $origin_y}}
        }]
        set closed_layers {M1 M2 M3 M4 M5 M7}
    } else {
        set bands {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6" && [$box dx] == $width} {
                lappend bands [list [expr {[$box yMin] - $origin_y}] [expr {[$box yMax] - $origin_y}]]
            }
        }
        set bands [lsort -integer -index 0 $bands]
        set closed_layers {M1 M2 M3 M4 M5}
    }
    check "$level free M6 bands" [expr {[llength $bands] > 0}] "[llength $bands] in the database"
    set m6 [expr {[dict exists $obstructions M6] ? [dict get $obstructions M6] : {}}]
    foreach band $bands {
        lassign $band low high
        set hits {}
        foreach box $m6 {
            lassign $box x1 y1 x2 y2
            if {$y1 < $high && $y2 > $low && $x1 < $width && $x2 > 0} {
                lappend hits "[microns $x1] [microns $y1] [microns $x2] [microns $y2]"
            }
        }
        check "$level M6 band [microns $low] to [microns $high]" [expr {[llength $hits] == 0}] \
            [expr {[llength $hits] ? "obstructed by [first_of $hits]" : "open from edge to edge"}]
    }
    set bottom 0
    set open {}
    foreach band [concat $bands [list [list $height $height]]] {
        lassign $band low high
        if {$low > $bottom} {
            lassign [covers $m6 [list 0 $bottom $width $low]] closed where
            if {!$closed} {
                lappend open $where
            }
        }
        set bottom [expr {max($bottom, $high)}]
    }
    check "$level M6 closed beside the bands" [expr {[llength $open] == 0}] \
        [expr {[llength $open] ? [first_of $open] : "[llength $m6] obstructions cover the rest of the die"}]
    foreach layer $closed_layers {
        set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
        lassign [covers $boxes [list 0 0 $width $height]] closed where
        check "$level $layer closed" $closed [expr {$closed ? "[llength $boxes] obstructions cover the die" : "[llength $boxes] obstructions, $where"}]
    }
}

# liberty

# the file as nested items: {attribute NAME VALUE}, {complex NAME VALUES} and {group TYPE NAMES BODY}
proc read_liberty_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {\\\n} $text { } text
    set token_pattern {"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]}
    set tokens [regexp -all -inline $token_pattern $text]
    regsub -all "$token_pattern|\\s+" $text {} rest
    if {$rest ne ""} {
        error "not read: [string range $rest 0 40]"
    }
    set position 0
    set body [liberty_body $tokens position]
    if {$position != [llength $tokens]} {
        error "not read after token $position: [lrange $tokens $position $position+8]"
    }
    return $body
}

proc liberty_body {tokens position_name} {
    upvar 1 $position_name position
    set items {}
    set count [llength $tokens]
    while {$position < $count} {
        set name [lindex $tokens $position]
        if {$name eq "\}"} {
            break
        }
        if {![regexp {^[A-Za-z_]} $name]} {
            error "not read at token $position: [lrange $tokens $position $position+8]"
        }
        set next [lindex $tokens $position+1]
        if {$next eq ":"} {
            if {[lindex $tokens $position+3] ne ";"} {
                error "no semicolon after $name : [lindex $tokens $position+2]"
            }
            lappend items [list attribute $name [string trim [lindex $tokens $position+2] \"]]
            incr position 4
        } elseif {$next eq "("} {
            incr position 2
            set values {}
            while {[set token [lindex $tokens $position]] ne ")"} {
                if {$position >= $count || $token in {( \{ \} ;}} {
                    error "unclosed ( after $name"
                }
                if {$token ne ","} {
                    lappend values [string trim $token \"]
                }
                incr position
            }
            incr position
            set after [lindex $tokens $position]
            incr position
            if {$after eq ";"} {
                lappend items [list complex $name $values]
            } elseif {$after eq "\{"} {
                set body [liberty_body $tokens position]
                if {[lindex $tokens $position] ne "\}"} {
                    error "unclosed group $name $values"
                }
                incr position
                lappend items [list group $name $values $body]
            } else {
                error "'$after' after $name ($values)"
            }
        } else {
            error "'$next' after $name"
        }
    }
    return $items
}

proc items_of {body kind name} {
    set found {}
    foreach item $body {
        if {[lindex $item 0] eq $kind && [lindex $item 1] eq $name} {
            lappend found $item
        }
    }
    return $found
}

proc attribute_of {body name {default ""}} {
    set item [lindex [items_of $body attribute $name] 0]
    expr {$item eq "" ? $default : [lindex $item 2]}
}

proc numbers {texts} {
    set values {}
    foreach text $texts {
        foreach value [split $text ,] {
            set value [string trim $value]
            if {![string is double -strict $value]} {
                error "not a number: $value"
            }
            lappend values $value
        }
    }
    return $values
}

# a table as {variables {VARIABLE INDEX ...} values {ROW ...}}
proc read_table {item templates} {
    lassign $item - kind names body
    set template [lindex $names 0]
    set variables {}
    if {$template ne "scalar"} {
        if {![dict exists $templates $template]} {
            error "$kind uses an unknown template $template"
        }
        set variables [dict get $templates $template]
    }
    set order [dict keys $variables]
    for {set i 0} {$i < [llength $order]} {incr i} {
        set index [lindex [items_of $body complex index_[expr {$i + 1}]] 0]
        if {$index ne ""} {
            dict set variables [lindex $order $i] [numbers [lindex $index 2]]
        }
    }
    set rows [lmap row [lindex [items_of $body complex values] 0 2] {numbers [list $row]}]
    if {[llength $rows] == 0} {
        error "$kind has no values"
    }
    set sizes [lmap variable $order {llength [dict get $variables $variable]}]
    set shape [lmap row $rows {llength $row}]
    switch [llength $order] {
        0 {
            set fits [expr {$shape eq "1"}]
        }
        1 {
            set fits [expr {$shape eq $sizes}]
        }
        2 {
            set fits [expr {[llength $rows] == [lindex $sizes 0] && [lsort -unique $shape] eq [lindex $sizes 1]}]
        }
        default {
            set fits 0
        }
    }
    if {!$fits} {
        error "$kind values of $shape do not fit the indexes of $sizes"
    }
    list variables $variables values $rows
}

# the design's cell as {pins {NAME {direction D arcs {ARC ...}}}}, each arc a dict of related pin,
# type, early (with an sdf_cond) and tables
proc read_liberty_cell {path cell_name} {
    set library [lindex [read_liberty_file $path] 0]
    if {[lindex $library 1] ne "library"} {
        error "no library group"
    }
    set body [lindex $library 3]
    if {[attribute_of $body time_unit] ne "1ps" || [lindex [items_of $body complex capacitive_load_unit] 0 2] ne {1 fF}} {
        error "units [attribute_of $body time_unit] and [lindex [items_of $body complex capacitive_load_unit] 0 2], not 1ps and 1 fF"
    }
    set templates {}
    foreach group [items_of $body group lu_table_template] {
        set variables {}
        foreach i {1 2 3} {
            set variable [attribute_of [lindex $group 3] variable_$i]
            if {$variable ne ""} {
                dict set variables $variable [numbers [lindex [items_of [lindex $group 3] complex index_$i] 0 2]]
            }
        }
        dict set templates [lindex $group 2 0] $variables
    }
    set cells [lmap group [items_of $body group cell] {expr {[lindex $group 2 0] eq $cell_name ? $group : [continue]}}]
    if {[llength $cells] != 1} {
        error "[llength $cells] cells named $cell_name"
    }
    set pin_groups {}
    foreach item [lindex $cells 0 3] {
        if {[lindex $item 0] ne "group"} continue
        if {[lindex $item 1] eq "pin"} {
            lappend pin_groups [list $item ""]
        } elseif {[lindex $item 1] eq "bus"} {
            foreach pin [items_of [lindex $item 3] group pin] {
                lappend pin_groups [list $pin [attribute_of [lindex $item 3] direction]]
            }
        }
    }
    set pins {}
    foreach entry $pin_groups {
        lassign $entry group bus_direction
        lassign $group - - names pin_body
        set arcs {}
        foreach timing [items_of $pin_body group timing] {
            set timing_body [lindex $timing 3]
            set tables {}
            foreach item $timing_body {
                if {[lindex $item 0] eq "group" && [lindex $item 1] in {rise_constraint fall_constraint cell_rise cell_fall}} {
                    dict set tables [lindex $item 1] [read_table $item $templates]
                }
            }
            lappend arcs [dict create related [attribute_of $timing_body related_pin] type [attribute_of $timing_body timing_type] \
                early [expr {[attribute_of $timing_body sdf_cond] ne ""}] tables $tables]
        }
        set direction [attribute_of $pin_body direction $bus_direction]
        set own [attribute_of $pin_body capacitance 0]
        if {![string is double -strict $own]} {
            error "pin $names: capacitance $own is no number"
        }
        foreach name $names {
            dict set pins $name [dict create direction $direction arcs $arcs capacitance $own]
        }
    }
    return $pins
}

# the value at the index point nearest each variable's target, and those points
proc nearest_point {table targets} {
    set values [dict get $table values]
    set points {}
    set indexes {}
    dict for {variable index} [dict get $table variables] {
        if {![dict exists $targets $variable]} {
            error "no target for $variable"
        }
        set target [dict get $targets $variable]
        set best 0
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {abs([lindex $index $i] - $target) < abs([lindex $index $best] - $target)} {
                set best $i
            }
        }
        lappend indexes $best
        dict set points $variable [lindex $index $best]
    }
    switch [llength $indexes] {
        0 {
            set value [lindex $values 0 0]
        }
        1 {
            set value [lindex $values 0 [lindex $indexes 0]]
        }
        2 {
            set value [lindex $values {*}$indexes]
        }
    }
    list $value $points
}

# sta

proc report_text {args} {
    with_output_to_variable text {report_checks {*}$args -format full -digits 3}
    return $text
}

# the paths of a report, one a path group, as dicts, and an error for a layout not known here
proc read_paths {text} {
    if {[regexp {No paths found} $text]} {
        return {}
    }
    set number {(-?[0-9]+\.[0-9]+)}
    set paths {}
    foreach chunk [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
        set split [string first "data arrival time" $chunk]
        if {![regexp {^\s*(\S+)\s+\(([^)]*)\)} $chunk -> start start_kind] ||
            ![regexp {Endpoint: (\S+)} $chunk -> end] || ![regexp {Path Group: ([^\n]+)} $chunk -> group] || $split < 0 ||
            ![regexp "$number\\s+data arrival time" $chunk -> arrival]} {
            error "report not understood: [string range $chunk 0 200]"
        }
        set launch [string range $chunk 0 $split]
        set capture [string range $chunk $split end]
        set path [dict create start $start start_kind $start_kind end $end group [string trim $group] arrival $arrival check "" exception ""]
        if {[regexp {clock (\S+) \((rise|fall) edge\)} $launch -> clock edge]} {
            dict set path launch_clock $clock
            dict set path launch_edge $edge
        }
        if {[regexp {clock (\S+) \((rise|fall) edge\)} $capture -> clock edge]} {
            dict set path capture_clock $clock
            dict set path capture_edge $edge
        }
        if {[regexp "$number\\s+$number\\s+clock network delay \\((?:propagated|ideal)\\)" $capture -> latency]} {
            dict set path capture_latency $latency
        }
        if {[regexp "$number\\s+$number\\s+library (\\S+) time" $capture -> margin - check]} {
            dict set path margin $margin
            dict set path check $check
        }
        if {[regexp {\m(max_delay|min_delay)\M} $capture -> exception]} {
            dict set path exception $exception
        }
        lappend paths $path
    }
    if {![llength $paths]} {
        error "report not understood: [string range $text 0 200]"
    }
    return $paths
}

proc describe {path} {
    set text [expr {[dict get $path check] eq "" ? "an unchecked end" : "a [dict get $path check] check"}]
    append text " at [dict get $path end] in group [dict get $path group]"
    if {[dict get $path exception] ne ""} {
        append text " under [dict get $path exception]"
    }
    return $text
}

# pins are set to the table's point, and set back after the report; an output's table counts
# its own pin capacitance, the port's wire inside the level, into the load, as the parent's
# timer does, so the external load is the point less that
proc report_at_point {points data_port clock_port arguments {own_load 0}} {
    set undo {}
    dict for {variable point} $points {
        switch -- $variable {
            related_pin_transition - input_net_transition {
                set port $clock_port
            }
            constrained_pin_transition {
                set port $data_port
            }
            total_output_net_capacitance {
                set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $data_port max]]
                if {abs($load + $own_load - $point) > 1e-6} {
                    set_load [expr {$point - $own_load}] $data_port
                    lappend undo [list set_load $load $data_port]
                }
                continue
            }
            default {
                error "no way to set $variable"
            }
        }
        set slew [get_property $port slew_max_rise]
        if {abs($slew - $point) > 1e-6} {
            set_input_transition $point $port
            lappend undo [list set_input_transition $slew $port]
        }
    }
    set text [report_text {*}$arguments]
    foreach command [lreverse $undo] {
        {*}$command
    }
    return $text
}

proc within {liberty sta} {
    global tolerance_ps tolerance_share
    expr {abs($liberty - $sta) <= max($tolerance_ps, $tolerance_share * abs($sta))}
}

# worst and largest difference of a group of compared arcs
proc report_group {name results worst_is_max} {
    global details
    foreach result $results {
        puts $details [format "%-60s %-24s %10s %10s  %s" $name [dict get $result arc] [dict get $result liberty] \
            [dict get $result sta] [expr {[dict exists $result fault] ? [dict get $result fault] : ""}]]
    }
    set failures {}
    foreach result $results {
        if {[dict exists $result fault]} {
            set difference [expr {[dict get $result sta] eq "" ? "Inf" : abs([dict get $result liberty] - [dict get $result sta])}]
            lappend failures [list $difference "[dict get $result arc] [dict get $result fault]"]
        }
    }
    if {[llength $failures]} {
        check $name 0 [first_of [lmap failure [lsort -real -decreasing -index 0 $failures] {lindex $failure 1}]]
        return
    }
    set worst [lindex [lsort -real -index 1 [lmap result $results {list $result [dict get $result sta]}]] [expr {$worst_is_max ? "end" : 0}] 0]
    set largest [lindex [lsort -real -index 1 [lmap result $results {list $result [expr {abs([dict get $result liberty] - [dict get $result sta])}]}]] end 0]
    check $name 1 [format "%d arcs, worst %s at %.2f in the view and %.3f routed, largest difference %.3f ps at %s" [llength $results] \
        [dict get $worst arc] [dict get $worst liberty] [dict get $worst sta] \
        [expr {abs([dict get $largest liberty] - [dict get $largest sta])}] [dict get $largest arc]]
}

proc check_timing {} {
    global level
    set corner $::env(CORNER)
    set name "$level $corner"
    set liberty_files $::env(LIBERTY_FILES)
    if {![llength $liberty_files]} {
        check "$name cell libraries" 0 "none given"
        finish
    }
    need_files [list $::env(DATABASE) $::env(SDC_FILE) $::env(SPEF_FILE) $::env(VIEW_LIBERTY) {*}$liberty_files]

    # the routed level as its view was written, with the flow's own parasitics
    foreach liberty $liberty_files {
        read_liberty $liberty
    }
    read_db $::env(DATABASE)
    set design [[ord::get_db_block] getName]
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_spef $::env(SPEF_FILE)
    set_propagated_clock [all_clocks]

    if {[catch {read_liberty_cell $::env(VIEW_LIBERTY) $design} pins]} {
        check "$name liberty read" 0 $pins
        return
    }
    check "$name liberty read" 1 "cell $design, [dict size $pins] pins"

    # ports
    set ports {}
    foreach port [get_ports *] {
        set port_name [get_full_name $port]
        if {$port_name in {VDD VSS}} continue
        dict set ports $port_name $port
    }
    set faults {}
    dict for {port_name port} $ports {
        if {![dict exists $pins $port_name]} {
            lappend faults "$port_name not in the view"
        } elseif {[dict get $pins $port_name direction] ne [get_property $port direction]} {
            lappend faults "$port_name [dict get $pins $port_name direction] against [get_property $port direction]"
        }
    }
    dict for {pin_name pin} $pins {
        if {![dict exists $ports $pin_name]} {
            lappend faults "$pin_name not in the design"
        }
    }
    check "$name ports" [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join [lrange $faults 0 3] ", "] : "[dict size $ports] ports, directions alike"}]

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_ports [get_full_name $clock] [get_full_name $source]
        }
    }
    set clocked [dict values $clock_ports]

    # arc types, of which those compared here and those of the clock pins are known
    set known {setup_rising hold_rising rising_edge min_pulse_width minimum_period min_clock_tree_path max_clock_tree_path}
    set types {}
    dict for {pin_name pin} $pins {
        foreach arc [dict get $pin arcs] {
            dict incr types [dict get $arc type]
        }
    }
    set unknown [lmap type [dict keys $types] {expr {$type in $known ? [continue] : $type}}]
    check "$name arc types" [expr {[llength $unknown] == 0}] \
        [expr {[llength $unknown] ? "not compared here: $unknown" : [join [lmap {type count} $types {list $count $type}] ", "]}]

    # setup and hold of each input against each clock, from the port at no external delay; an
    # asynchronous input, bounded by set_max_delay with the clock latency ignored, has no arc that
    # a timing model can state, and is listed instead
    set asynchronous [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : {}}]
    foreach port_name $asynchronous {
        if {[dict exists $ports $port_name]} {
            puts "note  $name $port_name: asynchronous input, its arcs are not compared; the constraints bound it by set_max_delay"
        }
    }
    set groups {}
    set timed {}
    dict for {port_name port} $ports {
        if {[get_property $port direction] ne "input" || $port_name in $clocked || $port_name in $asynchronous || ![dict exists $pins $port_name]} continue
        set arcs [dict get $pins $port_name arcs]
        dict for {clock clock_port} $clock_ports {
            set_input_delay 0 -clock $clock $port
            foreach check_type {setup hold} delay {max min} {
                set kept [lmap arc $arcs {expr {[dict get $arc related] eq $clock_port && [dict get $arc type] eq "${check_type}_rising" ? $arc : [continue]}}]
                foreach edge {rise fall} {
                    set arc_name "$port_name $edge"
                    set arc [lindex $kept 0]
                    set table_name ${edge}_constraint
                    if {$arc ne "" && [dict exists $arc tables $table_name]} {
                        set table [dict get $arc tables $table_name]
                        set targets [dict create related_pin_transition [get_property [dict get $ports $clock_port] slew_max_rise] \
                            constrained_pin_transition [get_property $port slew_max_rise]]
                        lassign [nearest_point $table $targets] liberty points
                        set text [report_at_point $points $port [dict get $ports $clock_port] \
                            [list -${edge}_from $port -to [get_clocks $clock] -path_delay $delay]]
                    } else {
                        set liberty ""
                        set text [report_text -${edge}_from $port -to [get_clocks $clock] -path_delay $delay]
                    }
                    set paths [read_paths $text]
                    if {$liberty eq "" && ![llength $paths]} continue
                    set result [dict create arc $arc_name liberty $liberty sta ""]
                    set ordinary {}
                    set others {}
                    foreach path $paths {
                        if {[dict get $path check] eq $check_type && [dict get $path exception] eq "" &&
                            [dict exists $path capture_latency] && [dict get $path capture_edge] eq "rise"} {
                            lappend ordinary $path
                        } else {
                            lappend others [describe $path]
                        }
                    }
                    if {[llength $kept] > 1} {
                        dict set result fault "has [llength $kept] $check_type arcs to $clock_port in the view"
                    } elseif {$liberty eq ""} {
                        dict set result fault "has a $check_type path to $clock but no arc in the view"
                    } elseif {![llength $paths]} {
                        dict set result fault "has a $check_type arc in the view but no path to $clock"
                    } elseif {[llength $others]} {
                        dict set result fault "view [format %.2f $liberty] ps, but the routed paths end at [join $others {, and }], which the arc does not model"
                    } else {
                        # write_timing_model takes the data's arrival from the port less the capture
                        # clock's latency, plus the library's setup or hold time, and leaves out
                        # uncertainty and reconvergence pessimism
                        set constraints {}
                        foreach path $ordinary {
                            set arrival [dict get $path arrival]
                            set latency [dict get $path capture_latency]
                            set margin [dict get $path margin]
                            lappend constraints [expr {$check_type eq "setup" ? $arrival - $latency - $margin : $latency - $arrival + $margin}]
                        }
                        set sta [tcl::mathfunc::max {*}$constraints]
                        dict set result sta $sta
                        if {![within $liberty $sta]} {
                            dict set result fault [format "view %.2f, routed %.3f ps" $liberty $sta]
                        }
                    }
                    dict lappend groups [list [bus_name $port_name] $clock $check_type] $result
                    dict set timed $port_name 1
                }
            }
        }
    }
    set untimed {}
    set widths {}
    dict for {port_name port} $ports {
        if {[get_property $port direction] ne "input" || $port_name in $clocked} continue
        dict incr widths [bus_name $port_name]
        if {![dict exists $timed $port_name]} {
            dict incr untimed [bus_name $port_name]
        }
    }
    set listed [lmap {bus count} $untimed {expr {[dict get $widths $bus] > 1 || $bus ni [dict keys $ports] ? "$bus\[*\] ($count of [dict get $widths $bus])" : $bus}}]
    check "$name inputs without checks" 1 [expr {[llength $listed] ? "neither arcs nor paths at [join $listed {, }]" : "none"}]
    dict for {key results} $groups {
        lassign $key bus clock check_type
        report_group "$name $check_type [expr {$bus in [dict keys $ports] ? $bus : "$bus\[*\]"}] to $clock" $results 1
    }

    # the view leaves the derates out of its clock to output arcs, since the parent derates them
    # again as cell delays, so the routed level is timed without them here
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0

    # clock to output of each output, late and early, as the arrival at the port from the launching
    # edge of its clock
    set groups {}
    dict for {port_name port} $ports {
        if {[get_property $port direction] ne "output" || ![dict exists $pins $port_name]} continue
        set arcs [dict get $pins $port_name arcs]
        dict for {clock clock_port} $clock_ports {
            foreach delay {max min} {
                set kept [lmap arc $arcs {expr {[dict get $arc related] eq $clock_port && [dict get $arc type] eq "rising_edge" &&
                    [dict get $arc early] == ($delay eq "min") ? $arc : [continue]}}]
                foreach edge {rise fall} {
                    set arc_name "$port_name $edge"
                    set arc [lindex $kept 0]
                    set table_name cell_$edge
                    if {$arc ne "" && [dict exists $arc tables $table_name]} {
                        set table [dict get $arc tables $table_name]
                        set own_load [dict get $pins $port_name capacitance]
                        set targets [dict create input_net_transition [get_property [dict get $ports $clock_port] slew_max_rise] \
                            total_output_net_capacitance [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] + $own_load}]]
                        lassign [nearest_point $table $targets] liberty points
                        if {[dict get $points total_output_net_capacitance] < $own_load - 1e-6} {
                            error "$port_name: the view's least load [dict get $points total_output_net_capacitance] is under its own pin's $own_load"
                        }
                        set text [report_at_point $points $port [dict get $ports $clock_port] \
                            [list -from [get_clocks $clock] -${edge}_to $port -path_delay $delay] $own_load]
                    } else {
                        set liberty ""
                        set text [report_text -from [get_clocks $clock] -${edge}_to $port -path_delay $delay]
                    }
                    set paths [read_paths $text]
                    if {$liberty eq "" && ![llength $paths]} continue
                    set result [dict create arc $arc_name liberty $liberty sta ""]
                    set arrivals {}
                    set others {}
                    foreach path $paths {
                        if {[string match "input port*" [dict get $path start_kind]] || ![dict exists $path launch_edge] ||
                            [dict get $path launch_edge] ne "rise"} {
                            lappend others "[dict get $path start] ([dict get $path start_kind])"
                        } else {
                            lappend arrivals [dict get $path arrival]
                        }
                    }
                    if {[llength $kept] > 1} {
                        dict set result fault "has [llength $kept] $delay arcs from $clock_port in the view"
                    } elseif {$liberty eq ""} {
                        dict set result fault "has a path from $clock but no arc in the view"
                    } elseif {![llength $paths]} {
                        dict set result fault "has an arc in the view but no path from $clock"
                    } elseif {[llength $others]} {
                        dict set result fault "view [format %.2f $liberty] ps, but the routed paths start at [join $others {, and }], which the arc does not model"
                    } else {
                        set sta [tcl::mathfunc::$delay {*}$arrivals]
                        dict set result sta $sta
                        if {![within $liberty $sta]} {
                            dict set result fault [format "view %.2f, routed %.3f ps" $liberty $sta]
                        }
                    }
                    dict lappend groups [list [bus_name $port_name] $clock $delay] $result
                }
            }
        }
    }
    dict for {key results} $groups {
        lassign $key bus clock delay
        report_group "$name clock to output $delay [expr {$bus in [dict keys $ports] ? $bus : "$bus\[*\]"}] from $clock" $results [expr {$delay eq "max"}]
    }
}

set details [open [expr {[info exists ::env(DETAIL_FILE)] ? $::env(DETAIL_FILE) : "/dev/null"}] w]
set tolerance_ps [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 2.0}]
set tolerance_share [expr {[info exists ::env(TOLERANCE_SHARE)] ? $::env(TOLERANCE_SHARE) : 0.005}]
if {[catch {
    if {$view eq "abstract"} {
        check_abstract
    } else {
        check_timing
    }
} message]} {
    check "$level $view" 0 "stopped: $message"
}
finish

