# release 2.0 keeps every port of release 1.4's top where it stood, since the chip is built on
# that abstract. Release 1.1 placed them: the sample bus on the spine's west end and the decisions
# on its east end on M4 and M6, the AHB, scan, clock and reset ports at the mouths of the lower
# row's middle channels on M5 and M7, and core_clk on the M5 track nearest the die's middle. The
# frozen start holds them as that run wrote them, one shape a port.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set start_pins {}
set file [open $pin_start]
set port ""
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*- (\S+) \+ NET \S+( \+ SPECIAL)?} $line -> name special]} {
        set port [expr {$special eq "" ? $name : ""}]
        set shape {}
    } elseif {$port ne "" && [regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        set shape [list $layer $x1 $y1 $x2 $y2]
    } elseif {$port ne "" && [regexp {^\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} {
        dict set start_pins $port [list $status $x $y {*}$shape]
        set port ""
    }
}
close $file

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![dict exists $start_pins $name]} {
        error "pins: port $name has no pin in $pin_start"
    }
    lassign [dict get $start_pins $name] status x y layer x1 y1 x2 y2
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    # the database calls a fixed pin firm
    $pin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    dict unset start_pins $name
}
if {[dict size $start_pins]} {
    error "pins: [dict size $start_pins] pins of $pin_start name no port, such as [lindex [dict keys $start_pins] 0]"
}
