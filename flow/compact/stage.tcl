set release_settings [file normalize [file join [file dirname [file normalize [info script]]] .. settings.tcl]]
set compact_settings [file normalize [file join [file dirname [file normalize [info script]]] settings.tcl]]

proc read_compact_settings {command code result operation} {
    if {[file normalize [lindex $command end]] eq $::release_settings} {
        uplevel #0 [list source $::compact_settings]
    }
}
trace add execution source leave read_compact_settings

source $::env(COMPACT_STAGE)
