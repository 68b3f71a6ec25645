source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/partition_scan.tcl
read_corner_libs slow
read_slvt_libs slow
read_db $::env(STAGE_INPUT)
read_layout_sdc
set_layout_rules

# first placement for the scan order
# a quick placement without timing gives every flop a place; the chains and the scan enable tree are
# then built by location, and the timed placement below starts again from nothing with them in
global_placement -density $::env(PARTITION_DENSITY)
stitch_scan_chains $::env(PARTITION_SCAN_CHAINS) $::env(PARTITION_SCAN_BAND)
build_scan_enable_tree $::env(PARTITION_SCAN_ENABLE_BUFFER) $::env(PARTITION_SCAN_ENABLE_FANOUT)

# port buffers
# an RVT buffer, so that the port buffers do not count against the SLVT share
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# global placement
global_placement -timing_driven -routability_driven -density $::env(PARTITION_DENSITY)

# electrical repair
estimate_parasitics -placement
repair_design
fill_groups
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup
fill_groups
detailed_placement
estimate_parasitics -placement
puts [format "worst slack after the RVT and LVT repair %.2f" [sta::worst_slack -max]]

# threshold swap on the worst ends
# SLVT may only replace cells on the worst share of the ends that still miss, so that the count stays
# bounded; the share is counted after and held to the limit
if {[sta::worst_slack -max] < 0} {
    unset_dont_use $::env(KIT_SLVT_CELLS)
    repair_timing -setup -sequence vt_swap -repair_tns $::env(PARTITION_SLVT_ENDS)
    set_dont_use $::env(KIT_SLVT_CELLS)
    detailed_placement
    estimate_parasitics -placement
    puts [format "worst slack after the SLVT swap %.2f" [sta::worst_slack -max]]
}

# second repair
# the first stops early while some ends look out of reach; with those brought nearer, sizing and
# buffering close what is left, without threshold swaps that would undo the SLVT cells
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -skip_vt_swap
    fill_groups
    detailed_placement
    estimate_parasitics -placement
}
check_placement -verbose

save_stage 3_place

# reports at the slow corner with ideal clocks
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
write_scan_chains $reports/3_place_scan_chains.txt $::env(PARTITION_SCAN_CHAINS)
report_worst_slack -max
report_tns
report_wns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/3_place_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# utilization and SLVT share
if {[report_cell_mix] > $::env(PARTITION_SLVT_LIMIT)} {
    error "the SLVT share is over $::env(PARTITION_SLVT_LIMIT)%"
}
