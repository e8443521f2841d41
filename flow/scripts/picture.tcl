source [file join [file dirname [file normalize [info script]]] .. settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

set density [expr {[info exists ::env(PICTURE_DENSITY)] ? $::env(PICTURE_DENSITY) : "true"}]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]

# The view is drawn by a hidden window, which only then can save an image.
set view [list \
    "gui::fit" \
    "gui::set_display_controls {Nets/Power} visible false" \
    "gui::set_display_controls {Nets/Ground} visible false" \
    "gui::set_display_controls {Instances/Physical/*} visible false" \
    "gui::set_display_controls {Heat Maps/Placement Density} visible $density" \
    "save_image -resolution $resolution $::env(PICTURE_PNG)"]
gui::show [join $view "; "] false
