source [file join [file dirname [file normalize [info script]]] .. settings.tcl]
source [file join [file dirname [file normalize [info script]]] vt_budget.tcl]

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
file mkdir $results $reports

# With more than one corner each library is read into its own, so that repair sees setup at SS and hold at FF.
proc read_libraries {corners} {
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        foreach lib $::libs($corner) {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# Stages after the clock tree set ::clock_tree_built first, so that the port delays count from the tree's
# mean arrival and the clocks are propagated.
proc load_stage {stage {corners SS}} {
    read_libraries $corners
    read_db $::results/$stage.odb
    read_sdc $::sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
    source $::rc_file
}

proc save_stage {stage} {
    write_db $::results/$stage.odb
    write_def $::results/$stage.def
    write_verilog $::results/$stage.v
}

# The timer takes extracted wires only through a SPEF file, which stays beside the stage's database.
proc read_extracted_wires {stage} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::results/$stage.spef
    read_spef $::results/$stage.spef
}

# Case analysis holds scan_en and scan_mode constant, and repair leaves a constant net as it is, which left
# the scan enable at 450 ps of slew on the clock gates. The two ports are freed while the design is repaired.
proc repair_design_with_scan {held_value} {
    set held [get_ports {scan_en scan_mode}]
    unset_case_analysis $held
    repair_design
    set_case_analysis $held_value $held
}

# After a repair on a routed design, the wires of every net on an added or moved cell go, so that the
# router takes them afresh. The places are those that note_places recorded.
proc note_places {} {
    set ::places {}
    foreach inst [[ord::get_db_block] getInsts] { dict set ::places [$inst getName] [$inst getLocation] }
}

proc release_moved_wires {} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::places $name] && [dict get $::places $name] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched { odb::dbWire_destroy [$net getWire] }
    puts "route: [dict size $touched] nets routed again"
}
