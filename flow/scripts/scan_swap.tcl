source [file join [file dirname [file normalize [info script]]] load.tcl]

# No constraints are read here, since the timer would lose the exceptions of every flop that is rebuilt.
read_libraries SS
read_db $results/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# SWAP TO SCAN FLOPS
# The library's scan flop has no twin of the plain flop's pins, so each flop is rebuilt under its own name
# with its D, clock and output nets. Scan inputs stay open until the chains are stitched by location.
set swapped 0
set off_chain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![string match DFF* $master]} continue
    set skip 0
    foreach prefix $scan_skip {
        if {[string match "$prefix*" $name]} { set skip 1 }
    }
    if {$skip} {
        puts "scan: $name ($master) stays off the chains"
        incr off_chain
        continue
    }
    if {![regexp $scan_flop_pattern $master]} {
        error "scan: $name ($master) has no scan flop"
    }
    set nets {}
    foreach term {D CLK QN} { dict set nets $term [[$inst findITerm $term] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [regsub $scan_flop_pattern $master $scan_flop_target]] $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $term] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped, $off_chain left off the chains"

save_stage 3_scan
