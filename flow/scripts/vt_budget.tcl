# SLVT BUDGET
proc keep_slvt_budget {share} {
    set logic {}
    set slvt {}
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        lappend logic $inst
        if {[string match *_ASAP7_75t_SL $master]} { lappend slvt $inst }
    }
    set excess [expr {[llength $slvt] - int($share * [llength $logic])}]
    puts [format "vt_budget: %d of %d cells SLVT (%.1f%%), %d over the budget" \
        [llength $slvt] [llength $logic] [expr {100.0 * [llength $slvt] / [llength $logic]}] [expr {max(0, $excess)}]]
    if {$excess <= 0} return

    # Cells of the clock network keep their threshold, since the tree was balanced with it, and so do cells
    # without a finite slack.
    set ranked {}
    foreach inst $slvt {
        set slack ""
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            if {[llength [get_property $pin clocks]]} { set slack ""; break }
            set pin_slack [get_property $pin slack_max]
            if {[string is double -strict $pin_slack] && abs($pin_slack) < 1e6 && ($slack eq "" || $pin_slack < $slack)} {
                set slack $pin_slack
            }
        }
        if {$slack ne ""} { lappend ranked [list $inst $slack] }
    }
    set swapped 0
    foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$excess - 1}]] {
        lassign $entry inst slack
        set master [get_property $inst ref_name]
        replace_cell $inst [lindex [get_lib_cells */[regsub {_SL$} $master _L]] 0]
        incr swapped
    }
    puts "vt_budget: $swapped SLVT cells back to LVT"
}
