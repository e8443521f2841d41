source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set stage $::env(GATE_STAGE)
set routed [expr {$stage in {route final}}]
set mode $::env(GATE_MODE)
set corner $::env(GATE_CORNER)
set signoff_name $::env(GATE_NAME)    ;# the sign-off name whose pending rows apply
set failures 0

proc gate {name count detail {allowed 0}} {
    global mode corner failures
    if {$count == 0} {
        set verdict pass
    } elseif {$allowed} {
        set verdict "open, listed in signoff/pending"
    } else {
        set verdict FAIL
        incr failures
    }
    puts "gate $mode $corner $name: $verdict ($detail)"
}

proc listed {key} {
    set rows [open $::env(GATE_PENDING)]
    set found 0
    foreach line [split [read $rows] "\n"] {
        set row [lindex [split [string trim $line]] 0]
        if {$row eq "" || [string match "#*" $row]} {
            continue
        }
        if {[string match $row $key] || [string match "$row:*" $key]} {
            set found 1
        }
    }
    close $rows
    return $found
}

# DESIGN
foreach lib $libs($corner) {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(GATE_DEF)
set block [ord::get_db_block]

if {$::env(GATE_LAYOUT)} {
    # MACROS
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    set bad_macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lappend macros $inst
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend bad_macros "$name unplaced"
        } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend bad_macros "$name outside the die"
        } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend bad_macros "$name off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend bad_macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    gate macros [llength $bad_macros] "[llength $macros] macros[expr {[llength $bad_macros] ? ": [join [lrange $bad_macros 0 9] {, }]" : ""}]"

    # CELL PLACEMENT
    if {$stage ne "floorplan"} {
        set placement_errors [catch {check_placement -report_file_name $::env(GATE_OUT)/placement.rpt} message]
        gate placement $placement_errors [expr {$placement_errors ? $message : "check_placement is clean"}]
    }

    # SUPPLIES
    set unconnected 0
    set first {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
                if {[llength $first] < 5} {
                    lappend first "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    gate supply_pins $unconnected "$unconnected supply pins on no net[expr {$unconnected ? ": [join $first {, }]" : ""}]"

    set bare_supplies {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
            lappend bare_supplies [$net getName]
        }
    }
    gate supply_nets [llength $bare_supplies] "[llength $bare_supplies] supply nets without grid wires [join $bare_supplies {, }]"

    # ROUTING
    if {$routed} {
        set unrouted 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
                continue
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
                incr unrouted
            }
        }
        gate unrouted_nets $unrouted "$unrouted signal nets with pins and no wire"

        if {![file exists $::env(GATE_DRC)]} {
            gate router_drc 1 "no report $::env(GATE_DRC)"
        } else {
            set report [open $::env(GATE_DRC)]
            set violations [regexp -all -line {^\s*violation type:} [read $report]]
            close $report
            gate router_drc $violations "$violations violations in $::env(GATE_DRC)" [listed $signoff_name:routing:rules/*]
        }
    }
}

# TIMING
# After the clock tree the signoff helper takes the real arrivals, so the SDC is
# read with the tree marked as built and the clocks propagated.
set ::clock_tree_built [expr {$stage in {cts route final}}]
read_sdc $::env(GATE_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $rc_file

# A routed stage is timed on wires extracted here; placement estimates of routed
# clock wires read far too pessimistic. The timer takes the extraction only
# once it has been written and read back as SPEF.
if {$routed} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef $::env(GATE_OUT)/$mode-$corner.spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

if {$corner eq "SS"} {
    set check setup
    set slack [sta::worst_slack -max]
} else {
    set check hold
    set slack [sta::worst_slack -min]
}
set slack_ps [format %.1f $slack]
gate slack_$check [expr {$slack < 0}] "worst $check slack $slack_ps ps at $stage" [listed "$signoff_name:slack:$check/$mode/$corner"]

puts "gate $mode $corner: $failures failed"
exit [expr {$failures > 0}]
