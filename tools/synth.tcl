lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
source [file dirname [info script]]/../flow/settings.tcl
file mkdir $out_dir

# LIBRARIES
read_liberty {*}$libs(SS)
set_dont_use $dont_use
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

# DESIGN
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
read_rtl -top $design_top {*}$rtl_files

# Registers keep their RTL names and are never merged or dropped as constant, so that sign-off's register
# matching against the RTL holds.
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc

# BUILD
# A fix to released RTL is built like the release's synthesis, from the choices that it wrote, so that the
# new netlist differs from the old one only where the text does and the two can be proved equal.
set like [expr {[info exists ::env(SYNTH_LIKE)] ? [list -like $::env(SYNTH_LIKE)] : {}}]
synthesize -stages $out_dir/stages {*}$like
write_netlist $out_dir/$design_top.v
report_choices > $out_dir/choices.txt
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
