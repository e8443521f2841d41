source [file join [file dirname [file normalize [info script]]] .. settings.tcl]

set layout $::env(DROP_ODB)
set out $::env(DROP_OUT)
file mkdir $out

# LIBRARIES AND LAYOUT
# Sign-off takes power and drop at the typical corner.
foreach lib $libs(TT) { read_liberty $lib }
read_db $layout
read_sdc $::env(DROP_SDC)
set_propagated_clock [all_clocks]
source $rc_file

# The platform gives M8 and M9 no resistance, which stops the grid analysis. These are the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03

# PARASITICS
# The timer takes extracted wires only through a SPEF file.
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/final.spef
read_spef $out/final.spef
file delete $out/final.spef

# TIMER POWER
# Every input toggles once in ten cycles, and the timer carries that through the logic with every clock
# gate open, which puts the cells many times over the workload's power.
set_power_activity -input -activity 0.1 -duty 0.5
report_power > $out/power.txt
report_power -instances [get_cells *] -format json > $out/instances.json
set handle [open $out/instances.json]
while {[gets $handle line] >= 0} {
    if {[regexp {"name": "(.*)",} $line -> name]} {
        set name [string map {\\\\ \\ \\\" \"} $name]
    } elseif {[regexp {"total": ([-+0-9.eE]+)} $line -> watts]} {
        dict set timer_power $name $watts
    }
}
close $handle
file delete $out/instances.json

set block [ord::get_db_block]
set clock_drivers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_drivers [[$iterm getInst] getName] 1 }
    }
}

set srams {}
set clock_cells {}
set logic_cells {}
set sram_view_mw 0.0
set clock_mw 0.0
set logic_mw 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $timer_power $name]} { error "drop: the timer gave no power for $name" }
    set watts [dict get $timer_power $name]
    if {[[$inst getMaster] isBlock]} {
        lappend srams $name
        set sram_view_mw [expr {$sram_view_mw + 1e3 * $watts}]
    } elseif {$watts <= 0} {
        continue
    } elseif {[dict exists $clock_drivers $name]} {
        lappend clock_cells $name
        set clock_mw [expr {$clock_mw + 1e3 * $watts}]
    } else {
        lappend logic_cells $name
        set logic_mw [expr {$logic_mw + 1e3 * $watts}]
    }
}
if {![llength $srams] || ![llength $clock_cells] || $logic_mw <= 0} {
    error "drop: no SRAM, clock tree or logic power in $layout"
}

# CELL POWER
# The clock tree runs at the clock's rate whatever the activity, so its cells keep the timer's power. The
# other cells are scaled so that all cells draw DROP_CELL_MW, which keeps only the timer's spread over the die.
set logic_scale 1.0
if {[info exists ::env(DROP_CELL_MW)] && $::env(DROP_CELL_MW) ne ""} {
    set logic_scale [expr {($::env(DROP_CELL_MW) - $clock_mw) / $logic_mw}]
    if {$logic_scale <= 0} { error "drop: the clock tree alone draws $clock_mw mW, over DROP_CELL_MW" }
}
foreach name $logic_cells {
    set_pdnsim_inst_power -inst $name -power [expr {$logic_scale * [dict get $timer_power $name]}]
}

# SRAM POWER
set macro_mw $::env(DROP_MACRO_MW)                   ;# added to each SRAM's view
foreach name $srams {
    set_pdnsim_inst_power -inst $name -power [expr {[dict get $timer_power $name] + 1e-3 * $macro_mw}]
}

set added_mw [expr {[llength $srams] * $macro_mw}]
set cell_mw [expr {$clock_mw + $logic_scale * $logic_mw}]
set lines {}
lappend lines [format "power clock tree: %d cells, %.1f mW by the timer" [llength $clock_cells] $clock_mw]
lappend lines [format "power logic: %d cells, %.1f mW by the timer, %.1f mW analysed (x %.4f)" \
    [llength $logic_cells] $logic_mw [expr {$logic_scale * $logic_mw}] $logic_scale]
lappend lines [format "power SRAMs: %d, %.1f mW by their view and %.1f mW added" [llength $srams] $sram_view_mw $added_mw]
lappend lines [format "power total: %.1f mW, %.1f mW of it cells" [expr {$cell_mw + $sram_view_mw + $added_mw}] $cell_mw]

# FEED POINTS
# Each feed point of the sign-off sources is a 0.1 um source on its M9 strap, nine to a bump pad.
set supply 0.7                      ;# V
set bumps $::env(DROP_BUMPS)
set handle [open $bumps]
set sources [read $handle]
close $handle
foreach {net volts} [list VDD $supply VSS 0.0] {
    if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $sources -> points]} { error "drop: no $net sources in $bumps" }
    set handle [open $out/$net.vsrc w]
    set count 0
    foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
        if {$layer ne "M9"} { error "drop: a $net source on $layer in $bumps" }
        puts $handle "$x, $y, 0.1, $volts"
        incr count
    }
    close $handle
    if {!$count || $count != [regexp -all {\[} $points]} { error "drop: unread $net sources in $bumps" }
    lappend lines "sources $net: $count feed points from $bumps"
}

# DROP
# The worst pin is taken among the cells and SRAMs that draw current, so that a filler does not stand for it.
set limit_pct 3.0
set limit_mv [expr {10.0 * $limit_pct * $supply}]
set loaded [dict create]
foreach name [concat $clock_cells $logic_cells $srams] { dict set loaded $name 1 }
set failed 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.csv -error_file $out/$net.err
    set handle [open $out/$net.csv]
    gets $handle
    set worst_mv -1.0
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] name - - x y volts
        if {![string is double -strict $volts]} { error "drop: unread line in $out/$net.csv: $line" }
        set drop_mv [expr {1e3 * ($net eq "VDD" ? $supply - $volts : $volts)}]
        if {$drop_mv > $worst_mv && [dict exists $loaded $name]} {
            set worst_mv $drop_mv
            set worst [list $name $x $y]
        }
    }
    close $handle
    if {$worst_mv < 0} { error "drop: no loaded pin in $out/$net.csv" }
    lassign $worst name x y
    set master [[[$block findInst $name] getMaster] getName]
    lappend lines [format "drop %s: %.1f mV, %.2f%% of %.1f V, margin %.1f mV to %.1f mV, worst at %s (%s) x %.1f y %.1f um" \
        $net $worst_mv [expr {$worst_mv / $supply / 10.0}] $supply [expr {$limit_mv - $worst_mv}] $limit_mv \
        $name $master $x $y]
    if {$worst_mv > $limit_mv} { set failed 1 }
}
lappend lines [expr {$failed ? "drop estimate: FAIL, a rail is over $limit_pct% of $supply V" : "drop estimate: PASS"}]

set handle [open $out/drop.txt w]
foreach line $lines {
    puts $line
    puts $handle $line
}
close $handle
if {$failed} { exit 1 }
