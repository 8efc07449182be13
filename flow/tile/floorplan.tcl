source flow/tile/settings.tcl

# netlist and constraints
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $liberty {
    read_liberty $lib
}
read_verilog $results/synth.v
link_design $design
read_sdc $func_sdc
set_dont_use $dont_use

# cell area once every flop is an SDFH
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9]+_)} [$master getName] {SDFH\1} twin]} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]

# the release's outline; the core keeps a row's height clear of every edge, so that the rails
# and their vias stay inside and no rail end becomes a supply pin
set width $die_width
set height $die_height
set core [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
puts [format "outline: %.3f x %.3f um, ratio %.3f, cells %.1f um2 after scan swap, core utilization %.1f%%" \
    $width $height [expr {$height / $width}] $cell_area \
    [expr {100 * $cell_area / (($width - 2 * $core_margin) * ($height - 2 * $core_margin))}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops
source flow/scan_swap.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# power grid and free bands
source flow/tile/pdn.tcl

# every supply pin on its net, and each grid in one piece
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set supply [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $supply} {
            incr open_pins
            if {$open_pins <= 20} {
                puts "supply: [$inst getName] ([[$inst getMaster] getName]) pin [[$iterm getMTerm] getName] is not on $supply"
            }
        }
    }
}
if {$open_pins > 0} {
    error "supply: $open_pins supply pins are not connected after global_connect"
}
puts "supply: every instance's supply pins are on VDD and VSS"
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# pins on the spine edge
source flow/tile/pins.tcl

write_db $results/floorplan.odb
write_def $results/floorplan.def
report_design_area
