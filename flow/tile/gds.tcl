source flow/tile/settings.tcl

# LEF/DEF reader settings of the platform's KLayout technology
set file [open $layout_tech]
set tech [read $file]
close $file
if {![regexp {<lefdef>(.*)</lefdef>} $tech -> lefdef]} {
    error "gds: $layout_tech has no LEF/DEF settings"
}
regexp {<layer-map>layer_map\((.*)\)</layer-map>} $lefdef -> layer_map
regexp {<dbu>([0-9.]+)</dbu>} $lefdef -> dbu
set options [list -im [string map {' {}} $layer_map] -id $dbu]
foreach {tag option} {
    pins-suffix --lefdef-pins-suffix
    pins-datatype --lefdef-pins-datatype
    labels-suffix --lefdef-label-suffix
    labels-datatype --lefdef-label-datatype
    routing-datatype --lefdef-routing-datatype
    via-geometry-datatype --lefdef-via-geometry-datatype
    cell-outline-layer --lefdef-cell-outline-layer
} {
    if {[regexp "<$tag>(\[^<\]*)</$tag>" $lefdef -> value]} {
        lappend options $option=$value
    }
}
foreach {tag option} {
    produce-obstructions --lefdef-dont-produce-obstructions
    produce-blockages --lefdef-dont-produce-blockages
} {
    if {[regexp "<$tag>false</$tag>" $lefdef]} {
        lappend options $option
    }
}

# placement blockages and regions are no masks and have no layer in the map
lappend options --lefdef-dont-produce-placement-blockages --lefdef-dont-produce-regions

# the cells are instances of their own layouts, which are copied unchanged; the LEFs are
# named here, since the reader would otherwise look for them beside the DEF
set lefs [join [list $tech_lef {*}$cell_lefs] ,]
set output [exec strm2gds --lefdef-no-implicit-lef --lefdef-lefs=$lefs \
    --lefdef-macro-resolution-mode=2 --lefdef-lef-layouts=[join $cell_layouts ,] \
    {*}$options $results/final.def $results/final.gds 2>@1]
puts $output

# a via, macro or layer that the reader does not know is only a warning
set faults 0
foreach line [split $output \n] {
    if {[string match Warning* $line] && ![regexp {DEF UNITS does not match|purpose 'BLK'|purpose 'REGION'} $line]} {
        incr faults
    }
}
if {$faults > 0} {
    file delete $results/final.gds
    error "gds: $faults warnings while streaming $results/final.def"
}
puts "gds: wrote $results/final.gds"
