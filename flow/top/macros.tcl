# tile rows
# tiles 0 to 7 stand in the upper row and 8 to 15 in the lower row, west to east in engine order,
# and the lower row is mirrored so that both rows face the spine with their pins
set upper_y [expr {$margin_y + $tile_height + $spine_height}]
set lower_y $margin_y
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {^u_tile_([0-9]+)$} $name -> index]} {
        error "macro $name is no tile of the spine"
    }
    set column [expr {$index % $columns}]
    set x [expr {$margin_x + $column * $column_pitch}]
    if {$index < $columns} {
        place_macro -macro_name $name -location [list $x $upper_y] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x $lower_y] -orientation MX
    }
}
