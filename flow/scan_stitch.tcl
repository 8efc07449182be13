set block [ord::get_db_block]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst getFirstInput]
        }
        set net [$input getNet]
    }
    return ""
}

proc scan_port {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    return $bterm
}

# plain name for the cells and nets of a scan port
proc scan_label {name} {
    regsub -all {[^A-Za-z0-9_]+} $name _ label
    return [string trimright $label _]
}

# a buffer between a scan port and the chain, placed at the pin
proc scan_insert_buffer {block port input output} {
    global scan_port_buffer
    set master [[$block getDataBase] findMaster $scan_port_buffer]
    set buffer [odb::dbInst_create $block $master "[scan_label [$port getName]]_buffer"]
    [$buffer getFirstInput] connect $input
    [$buffer getFirstOutput] connect $output
    set pin [$port getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [$pin xMin] [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
}

# scan flops by clock domain, at their placed centres; spare flops stay off the chains
set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        error "scan stitch: [$inst getName] is clocked by '$clock', which has no chains"
    }
    set box [$inst getBBox]
    dict lappend domains $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# each domain splits into chains by x, and each chain runs up and down an even number of
# columns, so that it starts and ends at the south edge
set column_width [expr {round($scan_column_width * [$block getDbUnitsPerMicron])}]
set report {}
dict for {clock flops} $domains {
    set chains [dict get $scan_chains $clock]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $chains]
    set size [expr {double([llength $flops]) / $count}]
    for {set chain 0} {$chain < $count} {incr chain} {
        lassign [lindex $chains $chain] scan_in scan_out
        set members [lrange $flops [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
        set west [lindex $members 0 0]
        set east [lindex $members end 0]
        set columns [expr {max(2, 2 * round(($east - $west) / (2.0 * $column_width)))}]
        set step [expr {($east - $west + 1.0) / $columns}]
        set ordered {}
        foreach flop $members {
            lassign $flop x y inst
            set column [expr {min($columns - 1, int(($x - $west) / $step))}]
            lappend ordered [list $column [expr {$column % 2 ? -$y : $y}] $inst]
        }
        set ordered [lsort -integer -index 1 $ordered]
        set ordered [lsort -integer -index 0 $ordered]

        # scan input through a buffer to the first flop, then each flop's QN to the next SI
        set in_port [scan_port $block $scan_in]
        set in_net [$in_port getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block $scan_in]
            $in_port connect $in_net
        }
        set previous [odb::dbNet_create $block "[scan_label $scan_in]_chain"]
        scan_insert_buffer $block $in_port $in_net $previous
        foreach flop $ordered {
            set inst [lindex $flop 2]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous
            }
        }

        # the last flop drives the scan output through a buffer, in place of the tie of the RTL
        set out_port [scan_port $block $scan_out]
        set out_net [$out_port getNet]
        if {$out_net eq "NULL"} {
            set out_net [odb::dbNet_create $block $scan_out]
            $out_port connect $out_net
        }
        set driver [$out_net getFirstOutput]
        if {$driver ne "NULL"} {
            set tie [$driver getInst]
            foreach iterm [$tie getITerms] {
                if {[$iterm isInputSignal]} {
                    error "scan stitch: $scan_out is driven by [$tie getName], which is no tie cell"
                }
            }
            odb::dbInst_destroy $tie
        }
        scan_insert_buffer $block $out_port $previous $out_net

        lappend report [format "%s %s %s %d" $clock $scan_in $scan_out [llength $ordered]]
        if {[info exists scan_chain_file]} {
            lappend chain_lists [list $scan_in $scan_out [lmap flop $ordered { [lindex $flop 2] getName }]]
        }
    }
}

global_connect
foreach line $report {
    puts "scan chain: $line"
}
if {[info exists scan_chain_file]} {
    set file [open $scan_chain_file w]
    foreach chain $chain_lists {
        lassign $chain scan_in scan_out names
        puts $file "chain $scan_in $scan_out [llength $names]"
        foreach name $names {
            puts $file "  $name"
        }
    }
    close $file
}
