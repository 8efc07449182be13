# the tile's free m6 bands in the die, as gaps between its own m6 obstructions and pins, for
# every row of tiles; a mirrored row keeps its bands in place, since they are centred in
# each period of the tile
proc tile_m6_bands {block master} {
    set taken {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
            lappend taken [list [$box yMin] [$box yMax]]
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
                    lappend taken [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set gaps {}
    set bottom 0
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        if {$low > $bottom} {
            lappend gaps [list $bottom $low]
        }
        set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < [$master getHeight]} {
        lappend gaps [list $bottom [$master getHeight]]
    }

    set rows {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} {
            dict set rows [[$inst getBBox] yMin] [$inst getOrient]
        }
    }
    set bands {}
    set height [$master getHeight]
    dict for {y orient} $rows {
        foreach gap $gaps {
            lassign $gap low high
            if {$orient in {MX R180}} {
                lappend bands [list [expr {$y + $height - $high}] [expr {$y + $height - $low}]]
            } else {
                lappend bands [list [expr {$y + $low}] [expr {$y + $high}]]
            }
        }
    }
    return [lsort -integer -index 0 $bands]
}
