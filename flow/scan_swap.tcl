set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set enable_port [$block findBTerm $scan_enable]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable_net
}

# every DFFHQN becomes the SDFH of the same drive, under the same name; the twin has two
# more pins, which swapMaster refuses, so the flop is made anew and connected again
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x[0-9]+_)} $plain {SDFH\1} twin]} {
        continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
        error "scan swap: $plain has no scan twin $twin"
    }
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $term] connect $net
        }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
}

# no plain rising-edge flop may stay; flops with an asynchronous set or reset have no twin and stay unscanned
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQ} [[$inst getMaster] getName]]} {
        error "scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
puts "scan swap: $swapped flops to SDFH"
