source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/partition_scan.tcl
read_both_corners
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_layout_sdc
set_propagated_clock [all_clocks]
set_layout_rules
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# guides
# the route must fit the tracks: overflow stops the stage here, before hours of detailed routing
global_route -congestion_iterations 50

# detailed route
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/6_route_drc.rpt]} {
    set report [open $reports/6_route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
}
puts "router violations $violations"

# antennas
# the kit states no antenna rules, so this finds nothing unless the rules change
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas -iterations 5
    detailed_route -output_drc $reports/6_route_drc_antenna.rpt
}

# fill
filler_placement $::env(PARTITION_FILL_CELLS)
global_connect
check_placement

save_stage 6_final
write_verilog $::env(STAGE_DIR)/6_final.v
write_scan_chains $::env(STAGE_DIR)/scan_chains.txt $::env(PARTITION_SCAN_CHAINS)

# timing on extracted wires
# the database and DEF are written first, because extraction drops the router's patches
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
report_corner_slack "routed, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/6_final_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/6_final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_skew > $reports/6_final_skew.rpt
if {[report_cell_mix] > $::env(PARTITION_SLVT_LIMIT)} {
    error "the SLVT share is over $::env(PARTITION_SLVT_LIMIT)%"
}
