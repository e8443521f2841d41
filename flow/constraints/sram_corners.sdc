# DERATES
# The SRAM has a typical view only. Late it takes the kit's SS slowdown and early its FF speed-up, each the
# outermost median of the RVT libraries with the 5% on-chip variation on top (scripts/sram_derate.py). Both
# apply at every corner: that times setup at SS and hold at FF, and is pessimistic at the other two.
set_timing_derate -early -cell_delay 0.68 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.54 [get_lib_cells */fakeram7_256x256]
