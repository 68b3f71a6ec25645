# top module and netlist; the other settings come from tools/tools.mk
lassign $argv top netlist
set_thread_count $::env(THREADS)

# libraries
# the standard cells come first because the first file sets the time unit (ps)
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
lassign $::env(TIE_CELLS) tie_low tie_low_pin tie_high tie_high_pin
set_tie_cells -low [list $tie_low $tie_low_pin] -high [list $tie_high $tie_high_pin]

# registers and polarity
# registers stay one for one with the source so that equivalence and the register checks pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hierarchy
# clamps, synchronizers and clock gates stay modules of their own so that layout and checks can find them
foreach module $::env(SYNTH_KEEP_MODULES) {
    set_keep_hierarchy $module
}

# modules that layout fences keep the ports of the text, and no logic moves across their borders, so that
# every cell named under an instance belongs to it; each place is still built with the whole design's timing
if {[info exists ::env(SYNTH_KEEP_IN_PLACE)]} {
    foreach module $::env(SYNTH_KEEP_IN_PLACE) {
        set_keep_hierarchy -in_place $module
    }
}

# sources
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)
if {$::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}
link_design $top

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build
synthesize
write_netlist $netlist

# reports, into the log
report_cell_usage -flat
report_design_area
report_checks -path_count 10
report_wns
report_tns
