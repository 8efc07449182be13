source flow/tile/settings.tcl

foreach lib $liberty {
    read_liberty $lib
}
read_db $results/floorplan.odb

# a constraint that matches nothing is only a warning, so any warning while reading stops the run
utl::teeStringBegin
read_sdc $func_sdc
if {[regexp {\[WARNING} [utl::teeStringEnd]]} {
    error "constraints: $func_sdc does not read cleanly, see the warnings above"
}
source $platform/setRC.tcl
set_dont_use $dont_use

# scan_en is left free in the flow, so that repair builds its tree and the shift paths are timed
unset_case_analysis [get_ports $scan_enable]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# port buffers come first, so that they join the edge band
buffer_ports -buffer_cell $port_buffer

# the edge band holds the port buffers and the registers behind them; a region in the placer is
# closed to all other cells, so the OR tree and the repair buffers take the strip above it
# and the channels between the engines
proc edge_members {block region} {
    global port_buffer
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach port_iterm [$net getITerms] {
            set buffer [$port_iterm getInst]
            if {[[$buffer getMaster] getName] ne $port_buffer} {
                continue
            }
            if {[$buffer getRegion] eq "NULL"} {
                $region addInst $buffer
                incr count
            }
            # an input register may take its port through one gate, such as a reset
            if {[$port_iterm isInputSignal]} {
                foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isOutputSignal] || [$inst getRegion] ne "NULL"} {
                        continue
                    }
                    if {[[$inst getMaster] isSequential]} {
                        if {[[$iterm getMTerm] getName] eq "D"} {
                            $region addInst $inst
                            incr count
                        }
                        continue
                    }
                    set output [$inst getFirstOutput]
                    foreach load [[$output getNet] getITerms] {
                        set register [$load getInst]
                        if {[[$register getMaster] isSequential] && [[$load getMTerm] getName] eq "D" && [$register getRegion] eq "NULL"} {
                            $region addInst $register
                            incr count
                            if {[$inst getRegion] eq "NULL"} {
                                $region addInst $inst
                                incr count
                            }
                        }
                    }
                }
                continue
            }

            # an output register may drive its port through inverters
            set driver [[[$buffer getFirstInput] getNet] getFirstOutput]
            while {$driver ne "NULL" && [[$driver getInst] getRegion] eq "NULL"} {
                set inst [$driver getInst]
                set inputs {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend inputs $iterm
                    }
                }
                if {![[$inst getMaster] isSequential] && [llength $inputs] != 1} {
                    break
                }
                $region addInst $inst
                incr count
                if {[[$inst getMaster] isSequential]} {
                    break
                }
                set driver [[[lindex $inputs 0] getNet] getFirstOutput]
            }
        }
    }
    return $count
}
set edge [odb::dbRegion_create $block edge]
odb::dbBox_create $edge [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + round($edge_band_height * $dbu)}]
$edge setRegionType INCLUSIVE
puts "region edge: [edge_members $block $edge] cells"

# one fenced vertical strip for each engine, west to east in engine order
set engines {}
foreach inst [$block getInsts] {
    set path [split [$inst getName] .]
    set depth [lsearch -glob $path $engine_pattern]
    if {$depth >= 0 && $depth < [llength $path] - 1} {
        dict lappend engines [join [lrange $path 0 $depth] .] $inst
    }
}
set count [dict size $engines]
set channel [expr {round($engine_channel * $dbu)}]
set strip_width [expr {([$core dx] - ($count - 1) * $channel) / $count}]
set strip_bottom [expr {[$core yMin] + round($engine_bottom * $dbu)}]
set strip 0
foreach engine [lsort -dictionary [dict keys $engines]] {
    set west [expr {[$core xMin] + $strip * ($strip_width + $channel)}]
    set region [odb::dbRegion_create $block "engine_$strip"]
    odb::dbBox_create $region $west $strip_bottom [expr {$west + $strip_width}] [$core yMax]
    $region setRegionType INCLUSIVE
    foreach inst [dict get $engines $engine] {
        $region addInst $inst
    }
    puts "region engine_$strip: $engine, [llength [dict get $engines $engine]] cells"
    incr strip
}

# first placement
global_placement -timing_driven -density $place_density

# spare groups at the centres of a 3 by 4 grid over the outline, fixed, so that detailed
# placement moves the other cells off them
source flow/spares.tcl
set die [$block getDieArea]
set spare_columns 3
set spare_rows 4
set targets {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        lappend targets [list [expr {round([$die xMin] + ($column + 0.5) * [$die dx] / double($spare_columns))}] \
            [expr {round([$die yMin] + ($row + 0.5) * [$die dy] / double($spare_rows))}]]
    }
}
spare_groups $block $targets

# scan chains by location, whose port buffers join the band
source flow/scan_stitch.tcl
edge_members $block $edge

# electrical repair and legal rows
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair at placement, ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# functional timing with ideal clocks, utilization and threshold mix
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement

# every port and endpoint constrained in the functional mode; the spare flops' clock pins are
# tied until a change takes them into use, so they are the only unclocked pins allowed
utl::teeStringBegin
set constrained [check_setup -verbose]
set kind ""
set unexpected {}
set spare_clocks 0
foreach line [split [utl::teeStringEnd] \n] {
    if {[regexp {^Warning: There (?:is|are) [0-9]+ (.+)\.$} $line -> kind]} {
        if {![string match "unclocked register/latch pin*" $kind]} {
            lappend unexpected $line
        }
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
        if {[string match "unclocked*" $kind] && [string match spare_g*/CLK $pin]} {
            incr spare_clocks
        } else {
            lappend unexpected $line
        }
    } elseif {[string trim $line] ne ""} {
        lappend unexpected $line
    }
}
if {!$constrained && ([llength $unexpected] || !$spare_clocks)} {
    error "timing: check_setup finds unconstrained ports or endpoints in the functional mode, see above"
}
set report $results/place_report.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_design_area >> $report
set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour] && ![[$inst getMaster] isEndCap]} {
        dict incr flavours $flavour
    }
}
set file [open $report a]
dict for {flavour count} $flavours {
    puts $file [format "cells %-3s %6d" $flavour $count]
}
close $file
report_checks -path_delay max -group_count 10 -fields {slew cap fanout} -digits 1 >> $report

# static drop at the slow corner's supply, fed over the M6 pins
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD
analyze_power_grid -net VSS

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
