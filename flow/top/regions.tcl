# spine units by the data flow, west to east
# each box spans the spine's height, from a share of the die width to another
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tile_height [expr {[[[ord::get_db] findMaster $tile_master] getHeight] / double($dbu)}]
set spine_bottom [expr {[$die yMin] + round(($margin_y + $tile_height) * $dbu)}]
set spine_top [expr {$spine_bottom + round($spine_height * $dbu)}]

foreach {name from to patterns} $spine_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set left [expr {[$die xMin] + round($from * [$die dx])}]
    set right [expr {[$die xMin] + round($to * [$die dx])}]
    odb::dbBox_create $region $left $spine_bottom $right $spine_top
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "region $name: no cell matches $patterns"
    }
    puts "region $name: $members cells from [format %.0f [expr {100 * $from}]]% to [format %.0f [expr {100 * $to}]]% of the width"
}
