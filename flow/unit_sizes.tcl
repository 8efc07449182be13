set build [expr {$argc ? [lindex $argv 0] : "build"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

# units by instance path, first match wins
set units {
    mlsd_tile {
        "sample store"                {u_engine_*.u_sample_store u_engine_*.u_sample_store.*}
        "candidate branch metrics"    {u_engine_*.u_branch_metrics u_engine_*.u_branch_metrics.*}
        "ACS"                         {u_engine_*.u_acs u_engine_*.u_acs.*}
        "survivors"                   {u_engine_*.u_survivors u_engine_*.u_survivors.*}
        "engine control and readout"  {u_engine_* u_engine_*.*}
        "tile edge"                   {{} u_clock_gate_*}
    }
    mlsd {
        "window scheduler"            {u_scheduler u_scheduler.*}
        "sample and decision spine"   {u_sample_spine u_sample_spine.* u_decision_tree u_decision_tree.*}
        "output stage"                {u_output_stage u_output_stage.*}
        "adaptation"                  {u_adaptation u_adaptation.*}
        "registers and crossings"     {u_core_registers* u_ahb_slave* u_reset_synchronizer*}
        "between units"               {{}}
    }
}
set clock_tree_names {clkbuf_* clock_trunk_*}
set skipped_masters {FILLER* TAPCELL* DECAP*}
set synthesized_names {^_\d+_$|\$}

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# output pins of the cells and of the hardened tile
set outputs {}
set lefs [glob -nocomplain $flow_home/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef $build/mlsd_tile/views/mlsd_tile.lef]
foreach lef $lefs {
    set channel [open $lef]
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
            dict set outputs $macro {}
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            regsub {\[\d+\]$} $pin {} pin
        } elseif {[regexp {^\s*DIRECTION\s+OUTPUT} $line]} {
            dict lappend outputs $macro $pin
        }
    }
    close $channel
}
foreach macro {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L mlsd_tile} {
    if {![dict exists $outputs $macro]} {
        error "unit sizes: no LEF defines $macro"
    }
}

proc output_pins {master} {
    expr {[dict exists $::outputs $master] ? [dict get $::outputs $master] : {}}
}

proc is_cell {master} {
    expr {[string match *_ASAP7_75t_* $master] && ![matches $::skipped_masters $master]}
}

proc unit_of_path {level path} {
    dict for {unit patterns} [dict get $::units $level] {
        foreach pattern $patterns {
            if {$pattern eq "" ? $path eq "" : [string match $pattern $path]} {
                return $unit
            }
        }
    }
    error "unit sizes: no unit of $level holds '$path'"
}

# instances of a flat netlist with the nets on each pin
proc read_netlist {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    set top ""
    regexp {\mmodule\s+(\w+)} $text -> top
    set cells {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {![regexp {^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$} $statement -> master name body]} continue
        if {$master in {module input output inout wire assign}} continue
        set pins {}
        foreach {- pin nets} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
            set list {}
            foreach net [split [string trim $nets " {}"] ,] {
                set net [string trim $net]
                if {$net ne "" && ![string match *'b* $net]} {
                    lappend list [string trimleft $net \\]
                }
            }
            dict set pins $pin $list
        }
        dict set cells [string trimleft $name \\] [list $master $pins]
    }
    return [list $top $cells]
}

# first unit met from a cell towards its loads
proc unit_downstream {name cells unit loads} {
    set front [list $name]
    set seen [dict create $name 1]
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            lassign [dict get $cells $cell] master pins
            dict for {pin nets} $pins {
                if {$pin ni [output_pins $master]} continue
                foreach net $nets {
                    if {![dict exists $loads $net]} continue
                    foreach sink [dict get $loads $net] {
                        if {[dict exists $unit $sink] && [dict get $unit $sink] ne "clock tree"} {
                            return [dict get $unit $sink]
                        }
                        if {![dict exists $seen $sink]} {
                            dict set seen $sink 1
                            lappend next $sink
                        }
                    }
                }
            }
        }
        set front $next
    }
    return ""
}

# repair names the buffers and gates it adds without the hierarchy, so they go with the
# unit that drives their first input, or, behind a port or a tile, with the unit they drive
proc assign_units {level cells} {
    set driver {}
    set loads {}
    set unit {}
    set repaired {}
    dict for {name cell} $cells {
        lassign $cell master pins
        set out [output_pins $master]
        dict for {pin nets} $pins {
            foreach net $nets {
                if {$pin in $out} {
                    dict set driver $net $name
                } else {
                    dict lappend loads $net $name
                }
            }
        }
        if {![is_cell $master]} continue
        set cut [string last . $name]
        if {[matches $::clock_tree_names $name]} {
            dict set unit $name "clock tree"
        } elseif {$cut >= 0} {
            dict set unit $name [unit_of_path $level [string range $name 0 $cut-1]]
        } elseif {[regexp $::synthesized_names $name]} {
            dict set unit $name [unit_of_path $level ""]
        } else {
            lappend repaired $name
        }
    }

    set changed 1
    while {$changed} {
        set changed 0
        foreach name $repaired {
            if {[dict exists $unit $name]} continue
            lassign [dict get $cells $name] master pins
            set found ""
            dict for {pin nets} $pins {
                if {$pin in [output_pins $master] || ![llength $nets]} continue
                set net [lindex $nets 0]
                if {![dict exists $driver $net]} {
                    set found [unit_downstream $name $cells $unit $loads]
                } elseif {[dict exists $unit [dict get $driver $net]]} {
                    set found [dict get $unit [dict get $driver $net]]
                } elseif {![is_cell [lindex [dict get $cells [dict get $driver $net]] 0]]} {
                    set found [unit_downstream $name $cells $unit $loads]
                }
                break
            }
            if {$found ne ""} {
                dict set unit $name $found
                set changed 1
            }
        }
    }

    # buffers that join a port to a tile alone belong to the level itself
    foreach name $repaired {
        if {![dict exists $unit $name]} {
            dict set unit $name [unit_of_path $level ""]
        }
    }
    return $unit
}

# cells by unit and threshold flavour
proc count {level file} {
    if {![file exists $file]} {
        error "unit sizes: $file is missing"
    }
    lassign [read_netlist $file] top cells
    if {$top ne $level} {
        error "unit sizes: $file holds module '$top', not $level"
    }
    set counts {}
    dict for {name unit} [assign_units $level $cells] {
        regexp {_ASAP7_75t_([A-Z]+)$} [lindex [dict get $cells $name] 0] -> flavour
        dict incr counts "$unit,all"
        dict incr counts "$unit,$flavour"
        dict incr counts "total,all"
        dict incr counts "total,$flavour"
    }
    dict for {name cell} $cells {
        if {[lindex $cell 0] eq "mlsd_tile"} {
            dict incr counts tiles
        }
    }
    if {![dict exists $counts total,all]} {
        error "unit sizes: $file holds no cells"
    }
    return $counts
}

proc value {counts key} {
    expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

proc report {level} {
    foreach stage {synth final} {
        set file $::build/$level/$stage.v
        set counts($stage) [count $level $file]
        puts [format "%-10s %-7s %s, %d bytes, %s" $level $stage $file [file size $file] \
            [clock format [file mtime $file] -format "%Y-%m-%d %H:%M" -gmt 1]]
    }
    puts [format "  %-28s %11s %8s %8s %8s %8s %8s" unit synthesized LVT placed LVT RVT SLVT]
    foreach unit [concat [dict keys [dict get $::units $level]] {"clock tree" total}] {
        set row [list [value $counts(synth) "$unit,all"] [value $counts(synth) "$unit,L"]]
        foreach flavour {all L R SL} {
            lappend row [value $counts(final) "$unit,$flavour"]
        }
        puts [format "  %-28s %11d %8d %8d %8d %8d %8d" $unit {*}$row]
    }
    return [list [value $counts(synth) total,all] [value $counts(final) total,all] [value $counts(final) tiles]]
}

lassign [report mlsd_tile] tile_synthesized tile_placed
puts ""
lassign [report mlsd] top_synthesized top_placed tiles
puts [format "  %-28s %11d %8s %8d" "$tiles tiles" [expr {$tiles * $tile_synthesized}] "" [expr {$tiles * $tile_placed}]]
puts [format "  %-28s %11d %8s %8d" "detector" [expr {$top_synthesized + $tiles * $tile_synthesized}] "" \
    [expr {$top_placed + $tiles * $tile_placed}]]
