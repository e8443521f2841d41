set release_settings [file normalize [file join [file dirname [file normalize [info script]]] .. settings.tcl]]
set compact_settings [file normalize [file join [file dirname [file normalize [info script]]] .. compact settings.tcl]]
set spares_settings [file normalize [file join [file dirname [file normalize [info script]]] .. spares settings.tcl]]
set eco3_settings [file normalize [file join [file dirname [file normalize [info script]]] settings.tcl]]

# Each time a stage script reads the release's settings, the derivative's, the base's and then release 1.6's
# follow, so that the base's scripts serve release 1.6 unchanged.
proc read_eco3_settings {command code result operation} {
    if {[file normalize [lindex $command end]] eq $::release_settings} {
        uplevel #0 [list source $::compact_settings]
        uplevel #0 [list source $::spares_settings]
        uplevel #0 [list source $::eco3_settings]
    }
}
trace add execution source leave read_eco3_settings

source $::env(ECO3_STAGE)
