source [file dirname [info script]]/settings.tcl

# layer map and grid of the platform's layout technology
set file [open $layout_tech]
set tech [read $file]
close $file
# the map itself holds parentheses, so it is matched to the last one of the reader's settings
if {![regexp {<lefdef>(.*)</lefdef>} $tech -> lefdef] ||
    ![regexp {<dbu>([0-9.]+)</dbu>} $lefdef -> grid] ||
    ![regexp {<layer-map>layer_map\((.*)\)</layer-map>} $lefdef -> layer_map] || $layer_map eq ""} {
    error "gds: no LEF/DEF layer map in $layout_tech"
}

# the standard cells and the tiles are instances of their own layouts, copied unchanged,
# and the tiles' abstracts only place them
set tile_gds $::env(TILE_GDS)
set lefs [join [list $tech_lef {*}$cell_lefs $tile_lef] ,]
set layouts [join [list {*}$cell_layouts $tile_gds] ,]
set output [exec strm2gds -im [string map {' {}} $layer_map] \
    --lefdef-no-implicit-lef --lefdef-lefs=$lefs \
    --lefdef-macro-resolution-mode=2 --lefdef-lef-layouts=$layouts \
    -id $grid --lefdef-cell-outline-layer=DIEAREA \
    --lefdef-routing-datatype=0 --lefdef-via-geometry-datatype=0 \
    --lefdef-pins-suffix=.PIN --lefdef-pins-datatype=251 \
    --lefdef-label-suffix=.LABEL --lefdef-label-datatype=2 \
    --lefdef-dont-produce-obstructions --lefdef-dont-produce-blockages \
    --lefdef-dont-produce-placement-blockages --lefdef-dont-produce-regions \
    $results/final.def $results/final.gds 2>@1]
puts $output

# an unknown via, macro or layer is only a warning to the reader, and would leave a hole
set warnings [lsearch -all -inline -regexp [split $output \n] {^Warning}]
set warnings [lsearch -all -inline -not -regexp $warnings {DEF UNITS does not match}]
if {[llength $warnings]} {
    file delete $results/final.gds
    error "gds: [llength $warnings] warnings while streaming $results/final.def"
}
puts "gds: wrote $results/final.gds with the tiles of $tile_gds"
