set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set report $::env(SYNTH_REPORT)
set reports [file dirname $report]

# libraries
set_thread_count $::env(SYNTH_THREADS)
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# registers keep their names and polarity, instantiated cells such as clock gates stay
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_tie_cells -per_port

# sources; modules stay apart for the report, with logic optimised across their borders
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach box $::env(SYNTH_BLACKBOXES) {
        lappend boxes -blackbox $box
    }
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# inner stages for the equivalence check, on request; they leave the netlist as it is
set stages {}
if {[info exists ::env(SYNTH_STAGES)]} {
    set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$stages
write_netlist -flat -paths $netlist

# reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_delay max -group_count 10 > $reports/synth_paths.txt

# cells, flops and area by module, from the cell usage; copies count from the top down
set modules {}
set module ""
set file [open $reports/synth_cells.txt]
while {[gets $file line] >= 0} {
    if {[regexp {^=== (.*) ===$} $line -> module]} {
        dict set modules $module {cells 0 flops 0 area 0.0 children {}}
    } elseif {$module eq ""} {
        continue
    } elseif {[regexp {^\s+(\d+)\s+([0-9.]+) cells$} $line -> cells area]} {
        dict set modules $module cells $cells
        dict set modules $module area $area
    } elseif {[regexp {^\s+(\d+)\s+[0-9.]+\s+(DFF|SDF|ASYNC)} $line -> count]} {
        dict set modules $module flops [expr {[dict get $modules $module flops] + $count}]
    } elseif {[regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child] && $child ne "submodules"} {
        dict set modules $module children $child $count
    }
}
close $file
set copies [dict create $top 1]
foreach module [lreverse [dict keys $modules]] {
    if {![dict exists $copies $module]} {
        continue
    }
    dict for {child count} [dict get $modules $module children] {
        dict incr copies $child [expr {$count * [dict get $copies $module]}]
    }
}
set file [open $report w]
puts $file [format "%-24s %6s %8s %8s %10s %9s %9s %10s" module copies cells flops area_um2 "all cells" "all flops" "all area"]
foreach module [lreverse [dict keys $modules]] {
    if {![dict exists $copies $module]} {
        continue
    }
    set count [dict get $copies $module]
    lassign [lmap key {cells flops area} { dict get $modules $module $key }] cells flops area
    puts $file [format "%-24s %6d %8d %8d %10.1f %9d %9d %10.1f" $module $count $cells $flops $area \
        [expr {$count * $cells}] [expr {$count * $flops}] [expr {$count * $area}]]
}
lassign [lmap key {cells flops area} { dict get $modules {design hierarchy} $key }] cells flops area
puts $file [format "%-24s %6s %8s %8s %10s %9d %9d %10.1f" total "" "" "" "" $cells $flops $area]
close $file
