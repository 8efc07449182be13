source flow/tile/settings.tcl

# inputs
set database $::env(PE_DB)
set spef $::env(PE_SPEF)
set activity_file $::env(PE_ACTIVITY)
set activity_scope $::env(PE_SCOPE)
set typical_liberty $::env(PE_LIBERTY)
set out $::env(PE_OUT)
set unmapped_limit $::env(PE_UNMAPPED_LIMIT)
set propagation $::env(PE_PROPAGATION)

set files [concat [list $database $activity_file $func_sdc] $typical_liberty $liberty]
if {$spef ne ""} {
    lappend files $spef
}
foreach file $files {
    if {![file isfile $file]} {
        error "power estimate: missing file $file"
    }
}
if {![llength $typical_liberty]} {
    error "power estimate: no typical corner libraries given"
}
if {$propagation ni {cycle engine}} {
    error "power estimate: propagation '$propagation' is neither cycle nor engine"
}
file mkdir $out/power
set summary [open $out/summary.txt w]

proc say {line} {
    puts $line
    puts $::summary $line
}

# activity of the run by net name below the scope, with the run's length and clock
proc read_activity {path scope} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {\(DURATION\s+([0-9.eE+]+)\)} $text -> duration]
        || ![regexp {\(TIMESCALE\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)\)} $text -> scale unit]} {
        error "power estimate: $path has no duration or time scale"
    }
    set unit_ns [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]
    set to_ns [expr {$scale * $unit_ns}]
    set target [split $scope .]
    set depth [llength $target]
    set path_now {}
    set in_net 0
    set rows {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
            lappend path_now [string map {\\ {}} $name]
        } elseif {$line eq "(NET"} {
            set in_net 1
        } elseif {$line eq ")"} {
            if {$in_net} {
                set in_net 0
            } elseif {[llength $path_now]} {
                set path_now [lrange $path_now 0 end-1]
            }
        } elseif {$in_net && [lrange $path_now 0 [expr {$depth - 1}]] eq $target} {
            if {![regexp {^\((\S+)\s+(.*)\)$} $line -> net fields]} {
                error "power estimate: $path: cannot read '$line'"
            }
            set values {T0 0 T1 0 TX 0 TC 0}
            foreach {-> field value} [regexp -all -inline {\((T0|T1|TX|TC|IG)\s+([0-9]+)\)} $fields] {
                dict set values $field $value
            }
            set name [join [concat [lrange $path_now $depth end] [list [string map {\\ {}} $net]]] .]
            dict set rows $name [list [dict get $values TC] \
                [expr {[dict get $values T1] * $to_ns}] [expr {[dict get $values T0] * $to_ns}]]
        }
    }
    if {![dict size $rows]} {
        error "power estimate: $path holds no net below $scope"
    }
    list [expr {$duration * $to_ns}] $rows
}

lassign [read_activity $activity_file $activity_scope] duration rows
if {![dict exists $rows $clock_port]} {
    error "power estimate: the run has no activity of $clock_port"
}
set cycles [expr {[lindex [dict get $rows $clock_port] 0] / 2.0}]
if {$cycles < 1} {
    error "power estimate: $clock_port does not run in $activity_file"
}
set cycle_ns [expr {$duration / $cycles}]

# slow corner for a trial tree, typical corner for power
define_corners slow typical
foreach lib $liberty {
    read_liberty -corner slow $lib
}
foreach lib $typical_liberty {
    read_liberty -corner typical $lib
}
read_db $database
set block [ord::get_db_block]
set typical [sta::find_scene typical]

# a register on the port's net or on a clock gate's output means that no tree is built yet
set clock_bterm [$block findBTerm $clock_port]
if {$clock_bterm eq "NULL"} {
    error "power estimate: [file tail $database] has no port $clock_port"
}
set clock_net [$clock_bterm getNet]
set gate_nets [list $clock_net]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_nets [[$inst findITerm GCLK] getNet]
    }
}
set untreed 0
foreach net $gate_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isClocked] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr untreed
        }
    }
}
set tree_built [expr {$untreed == 0}]

# counted and left out
set counted [list \
    "internal, switching and leakage power of every cell of $database at the typical corner" \
    [expr {$spef ne "" ? "wires from $spef" : "wires estimated from the placement"}] \
    [format "register outputs from the toggles and high time of each register bit of %s in %s, over %.2f ns (%d cycles of %.4f ns)" \
        $activity_scope $activity_file $duration [expr {round($cycles)}] $cycle_ns] \
    "clock gate outputs from the high time of their enables in the same run, and the clock tree from those" \
    [expr {$propagation eq "cycle" \
        ? "combinational nets by a cycle-based propagation, in which a net changes at most once a cycle" \
        : "combinational nets by the timing engine's transition density, which passes every input change to the output"}] \
    "input ports from the same run, driven and loaded as the constraints say"]
set left_out [list \
    "glitches, as the run has no delays" \
    "correlation between the inputs of a cell where logic reconverges" \
    "activity of flops that map to no register bit of the run, which are held constant, and of spare flops"]
if {$spef eq ""} {
    lappend left_out "detours and coupling of the routed wires"
}
if {!$tree_built} {
    lappend counted "a trial clock tree, built in this session from the placement with the flow's tree settings and not saved"
    lappend left_out "repair after the clock tree and its hold buffers, as no tree is built yet ($untreed register clock pins on the port or a gate)"
}
say "counted:"
foreach line $counted {
    say "  $line"
}
say "left out:"
foreach line $left_out {
    say "  $line"
}

# constraints and wires
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {!$tree_built} {
    unset_case_analysis [get_ports $scan_enable]
    estimate_parasitics -placement
    source $tree_hook
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options
    set_case_analysis 0 [get_ports $scan_enable]
}
set_propagated_clock [all_clocks]
if {$spef eq ""} {
    estimate_parasitics -placement
} else {
    read_spef $spef
}
set_cmd_units -time ns -capacitance pF

# a net's activity is its share of time high and its changes a cycle
proc activity_of {row} {
    lassign $row toggles high low
    set known [expr {$high + $low}]
    set duty [expr {$known > 0 ? $high / $known : 0.0}]
    list $duty [expr {$toggles / $::cycles}]
}

proc set_pin_activity {iterm duty changes} {
    set duty [expr {min(1.0, max(0.0, $duty))}]
    set_power_activity -pins [sta::db_to_sta_pin $iterm] -density [expr {$changes / $::cycle_ns}] -duty $duty
}

# input ports
array set net_duty {}
array set net_changes {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name eq $clock_port} continue
    if {![dict exists $rows $name]} {
        error "power estimate: the run has no activity of input $name"
    }
    lassign [activity_of [dict get $rows $name]] duty changes
    set net [$bterm getNet]
    set net_duty([$net getName]) $duty
    set net_changes([$net getName]) $changes
    set_power_activity -input_ports [get_ports $name] -density [expr {$changes / $cycle_ns}] -duty $duty
}

# registers by their RTL names, clock gates by their enables
set mapped 0
set spare_flops 0
set unmapped {}
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[string match ICG* [$master getName]]} {
        set enable [regsub {\.[^.]+$} $name {}].enable
        if {![dict exists $rows $enable]} {
            error "power estimate: the run has no activity of the clock gate enable $enable"
        }
        lassign [activity_of [dict get $rows $enable]] duty
        # a gate inside another opens only while its parent is open, so its own duty is taken whole
        set gclk [$inst findITerm GCLK]
        set_power_activity -pins [sta::db_to_sta_pin $gclk] -density [expr {2.0 * $duty / $cycle_ns}] -duty [expr {$duty / 2}]
        incr gates
        continue
    }
    set bit [regsub {\$_[A-Z0-9_]+_$} $name {}]
    set spare [string match spare_g*_flop_* $name]
    if {$spare} {
        incr spare_flops
        set duty 0.0
        set changes 0.0
    } elseif {[dict exists $rows $bit]} {
        lassign [activity_of [dict get $rows $bit]] duty changes
        incr mapped
    } else {
        lappend unmapped $name
        set duty 0.0
        set changes 0.0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set function [get_property [[sta::db_to_sta_pin $iterm] liberty_port] function]
        set out_duty [expr {[string match *N $function] ? 1.0 - $duty : $duty}]
        set net_duty([[$iterm getNet] getName]) $out_duty
        set net_changes([[$iterm getNet] getName]) $changes
        set_pin_activity $iterm $out_duty $changes
    }
}
say "registers: $mapped mapped, $spare_flops spare, [llength $unmapped] unmapped; clock gates: $gates"
foreach name $unmapped {
    say "  unmapped $name"
}
if {[llength $unmapped] > $unmapped_limit} {
    error "power estimate: [llength $unmapped] flops map to no register bit of the run, more than $unmapped_limit"
}

# clock nets, from the port through tree buffers and gates
array set clock_nets {}
set pending [list $clock_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists clock_nets([$net getName])]} continue
    set clock_nets([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# functions of the combinational cells, as truth tables over their inputs in order
proc cell_tables {master} {
    global tables
    if {[info exists tables($master)]} {
        return $tables($master)
    }
    set cell [lindex [get_lib_cells */$master] 0]
    if {$cell eq ""} {
        error "power estimate: no library cell $master"
    }
    set result {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {[get_property $port direction] ne "output"} continue
        set function [get_property $port function]
        if {$function eq ""} continue
        set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
        set code [string map {* && + || ! !} $function]
        foreach input $inputs {
            set code [regsub -all "\\m$input\\M" $code "\$bit($input)"]
        }
        set table {}
        for {set index 0} {$index < (1 << [llength $inputs])} {incr index} {
            set position 0
            foreach input $inputs {
                set bit($input) [expr {($index >> $position) & 1}]
                incr position
            }
            lappend table [expr "(($code) ? 1 : 0)"]
        }
        dict set result [get_property $port name] [list $inputs $table]
    }
    set tables($master) $result
    return $result
}

# duty and changes a cycle of an output, the inputs taken as independent two-state chains
proc output_activity {table activities} {
    set probabilities {1.0}
    foreach activity $activities {
        lassign $activity duty
        set low {}
        set high {}
        foreach probability $probabilities {
            lappend low [expr {$probability * (1.0 - $duty)}]
            lappend high [expr {$probability * $duty}]
        }
        set probabilities [concat $low $high]
    }
    set duty 0.0
    foreach value $table probability $probabilities {
        if {$value} {
            set duty [expr {$duty + $probability}]
        }
    }
    set size [llength $table]
    set weights $table
    set stride 1
    foreach activity $activities {
        lassign $activity input_duty changes
        set half [expr {$changes / 2.0}]
        set stay_low [expr {1.0 - $input_duty - $half}]
        set stay_high [expr {$input_duty - $half}]
        for {set index 0} {$index < $size} {incr index} {
            if {$index & $stride} continue
            set other [expr {$index + $stride}]
            set low [lindex $weights $index]
            set high [lindex $weights $other]
            lset weights $index [expr {$stay_low * $low + $half * $high}]
            lset weights $other [expr {$half * $low + $stay_high * $high}]
        }
        set stride [expr {$stride * 2}]
    }
    set both_high 0.0
    foreach value $table weight $weights {
        if {$value} {
            set both_high [expr {$both_high + $weight}]
        }
    }
    list $duty [expr {max(0.0, 2.0 * ($duty - $both_high))}]
}

# combinational cells in order from registers and ports; cells on clock nets are left to the engine
set combinational {}
array set readers {}
array set waiting {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set inputs {}
    set on_clock 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [[$iterm getNet] getName]
        if {[info exists clock_nets($net)]} {
            set on_clock 1
        }
        lappend inputs $net
    }
    if {$on_clock} continue
    lappend combinational $inst
    set waiting($inst) 0
    foreach net [lsort -unique $inputs] {
        lappend readers($net) $inst
    }
}
array set driver {}
foreach inst $combinational {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set driver([[$iterm getNet] getName]) $inst
        }
    }
}
foreach net [array names readers] {
    if {[info exists driver($net)]} {
        foreach inst $readers($net) {
            incr waiting($inst)
        }
    }
}
set ready {}
foreach inst $combinational {
    if {$waiting($inst) == 0} {
        lappend ready $inst
    }
}

set propagated 0
set unknown_nets {}
while {[llength $ready]} {
    set next {}
    foreach inst $ready {
        set master [[$inst getMaster] getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set pins [[$iterm getMTerm] getName] $iterm
            }
        }
        dict for {output entry} [cell_tables $master] {
            if {![dict exists $pins $output]} continue
            lassign $entry inputs table
            set activities {}
            foreach input $inputs {
                set net [expr {[dict exists $pins $input] ? [[[dict get $pins $input] getNet] getName] : ""}]
                if {$net ne "" && [info exists net_duty($net)]} {
                    set duty [expr {min(1.0, max(0.0, $net_duty($net)))}]
                    set changes [expr {min($net_changes($net), 2.0 * min($duty, 1.0 - $duty))}]
                } else {
                    lappend unknown_nets $net
                    set duty 0.0
                    set changes 0.0
                }
                lappend activities [list $duty $changes]
            }
            lassign [output_activity $table $activities] duty changes
            set iterm [dict get $pins $output]
            set net [[$iterm getNet] getName]
            set net_duty($net) $duty
            set net_changes($net) $changes
            if {$propagation eq "cycle"} {
                set_pin_activity $iterm $duty $changes
            }
            incr propagated
            if {[info exists readers($net)]} {
                foreach reader $readers($net) {
                    if {[incr waiting($reader) -1] == 0} {
                        lappend next $reader
                    }
                }
            }
        }
    }
    set ready $next
}
set stuck 0
foreach inst $combinational {
    if {$waiting($inst) > 0} {
        incr stuck
    }
}
set unknown_nets [lsort -unique $unknown_nets]
say "combinational outputs: $propagated in order, [llength $unknown_nets] input nets without activity, $stuck cells in loops"
foreach net [lrange $unknown_nets 0 9] {
    say "  no activity on net '$net'"
}
if {$stuck} {
    error "power estimate: $stuck combinational cells lie on loops and have no activity"
}

# power of every cell, grouped as the sign-off's breakdown groups it
set table [open $out/power/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {internal 0.0 switching 0.0 leakage 0.0 sequential 0.0 combinational 0.0 clock 0.0}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    lassign [sta::instance_power $inst $typical] internal switching leakage total
    puts $table [join [list $name $cell $internal $switching $leakage $total] \t]
    dict set sums internal [expr {[dict get $sums internal] + $internal}]
    dict set sums switching [expr {[dict get $sums switching] + $switching}]
    dict set sums leakage [expr {[dict get $sums leakage] + $leakage}]
    if {[regexp {^(clkbuf_|clock_trunk_)} $name] || [string match ICG* $cell]} {
        set group clock
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $cell]} {
        set group sequential
    } else {
        set group combinational
    }
    dict set sums $group [expr {[dict get $sums $group] + $total}]
}
close $table

set figures {}
foreach {name key} {internal_power_mw internal switching_power_mw switching leakage_power_mw leakage
                    sequential_power_mw sequential combinational_power_mw combinational clock_power_mw clock} {
    dict set figures $name [expr {1e3 * [dict get $sums $key]}]
}
dict set figures power_mw [expr {[dict get $figures internal_power_mw] + [dict get $figures switching_power_mw] + [dict get $figures leakage_power_mw]}]
dict set figures macro_power_mw 0.0
dict for {name value} $figures {
    if {![string is double -strict $value] || $value != $value || $value < 0 || ($name eq "power_mw" && $value <= 0)} {
        error "power estimate: figure $name is missing or not a power ($value)"
    }
}

# report
set stage [file rootname [file tail $database]]
set report [open $out/report.json w]
puts $report "\{"
puts $report "  \"name\": \"mlsd_tile_estimate_$stage\","
puts $report "  \"top\": \"mlsd_tile\","
puts $report "  \"database\": \"$database\","
puts $report "  \"parasitics\": \"[expr {$spef eq "" ? "placement estimate" : $spef}]\","
puts $report "  \"activity\": \"$activity_file\","
puts $report "  \"propagation\": \"$propagation\","
puts $report "  \"trial_tree\": [expr {$tree_built ? "false" : "true"}],"
puts $report "  \"unmapped_flops\": [llength $unmapped],"
puts $report "  \"figures\": \{"
set lines {}
foreach name {power_mw internal_power_mw switching_power_mw leakage_power_mw sequential_power_mw
              combinational_power_mw clock_power_mw macro_power_mw} {
    lappend lines [format "    \"%s\": %.6f" $name [dict get $figures $name]]
}
puts $report [join $lines ",\n"]
puts $report "  \}"
puts $report "\}"
close $report

say ""
say [format "%-16s %9s %7s" class mW share]
set total [dict get $figures power_mw]
foreach {label name} {internal internal_power_mw switching switching_power_mw leakage leakage_power_mw
                      sequential sequential_power_mw combinational combinational_power_mw "clock network" clock_power_mw
                      total power_mw} {
    set value [dict get $figures $name]
    say [format "%-16s %9.4f %6.1f%%" $label $value [expr {100.0 * $value / $total}]]
}
close $summary
