# Settings that let signals use M8, which the floorplan check must refuse:
#   CHECK_SETTINGS=tests/cases/check_floorplan/signals_on_m8.tcl make check-floorplan
set signal_layers M2-M8
