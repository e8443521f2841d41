source [file join [file dirname [file normalize [info script]]] .. settings.tcl]

# Each session loads one corner only, since arrivals read with several corners loaded are wrong.
set corner $::env(INSERTION_CORNER)
set out $::env(INSERTION_OUT)
set property [dict get {SS arrival_max_rise FF arrival_min_rise} $corner]

# DESIGN
foreach lib $libs($corner) { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(INSERTION_DEF)
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The timer takes extracted wires only through a SPEF file.
extract_parasitics -ext_model_file $extraction_rules
write_spef [file rootname $out].spef
read_spef [file rootname $out].spef
set routed [llength [lsearch -all -inline -not [lmap net [$block getNets] { $net getWire }] NULL]]

# REGISTERS
set core {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} continue
    set pin [get_pins [$inst getName]/CLK]
    if {"core_clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} { dict set core [get_full_name $pin] $pin }
}

# The result registers' clock gate also takes res_tready, and only flops are counted.
proc core_registers {pins} {
    set kept {}
    foreach pin $pins {
        if {[dict exists $::core [get_full_name $pin]]} { lappend kept $pin }
    }
    return $kept
}

proc input_registers {ports} {
    set cells [get_cells -of_objects [get_fanout -from [get_ports $ports] -endpoints_only]]
    core_registers [get_pins -of_objects $cells -filter "is_register_clock == 1"]
}

proc output_registers {ports} {
    core_registers [get_fanin -to [get_ports $ports] -startpoints_only]
}

set ports [dict create \
    cube_inputs [input_registers {cube_tdata* cube_tuser* cube_tvalid cube_tlast}] \
    candidate_inputs [input_registers {cand_data* cand_valid}] \
    result_ready_input [input_registers res_tready] \
    ready_outputs [output_registers {cube_tready cand_ready}] \
    result_outputs [output_registers {res_tdata* res_tvalid res_tlast}]]

# ARRIVALS
proc group_line {name pins} {
    set times [lmap pin $pins { get_property $pin $::property }]
    set line "group $name [llength $times]"
    if {[llength $times]} {
        append line [format " %.2f %.2f %.2f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $line
}

set handle [open $out w]
puts $handle "layout $::env(INSERTION_DEF)"
puts $handle "corner $corner $property"
puts $handle "routed_nets $routed"
puts $handle [group_line registers [dict values $core]]
dict for {name pins} $ports { puts $handle [group_line $name $pins] }
puts $handle [group_line port_registers [lsort -unique [concat {*}[dict values $ports]]]]
close $handle
