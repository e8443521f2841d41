set release_settings [file normalize [file join [file dirname [file normalize [info script]]] .. settings.tcl]]
set compact_settings [file normalize [file join [file dirname [file normalize [info script]]] .. compact settings.tcl]]
set spares_settings [file normalize [file join [file dirname [file normalize [info script]]] settings.tcl]]

# The stage scripts read the release's settings through load.tcl. Each time they do, the compact derivative's
# settings and then the base's are read after them, so that a script of the release or of the derivative
# serves the base unchanged.
proc read_spares_settings {command code result operation} {
    if {[file normalize [lindex $command end]] eq $::release_settings} {
        uplevel #0 [list source $::compact_settings]
        uplevel #0 [list source $::spares_settings]
    }
}
trace add execution source leave read_spares_settings

source $::env(SPARES_STAGE)
