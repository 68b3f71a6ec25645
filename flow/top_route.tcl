set clock_tree_built 1
source $::env(FLOW_DIR)/top_corners.tcl
source $::env(FLOW_DIR)/top_nets.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# routing guides
# the global routes are kept in the database; a database without them is routed globally again
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        incr guided
    }
}
puts "nets with global routes: $guided"
if {$guided == 0} {
    keep_buses_high
    global_route -congestion_iterations 50 -verbose
}

# detailed route
detailed_route -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -output_drc $reports/5_2_route_drc.rpt -verbose 1

# antennas
# the kit's technology LEF has no antenna rules, so this check has nothing to find; it runs so that a
# rule added to the LEF would show here
check_antennas -report_file $reports/5_2_antennas.rpt

# fill
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VDD_SW VSS} {
    check_power_grid -net $net
}

# final database
# written before extraction, which drops the router's patches
save_stage 6_final
write_verilog $::env(STAGE_DIR)/6_final.v

# slack on the extracted wires
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_DIR)/6_final.spef
}
report_clock_skew -corner slow
report_clock_skew -corner fast
report_clock_latency -include_internal_latency
report_stage_slack 6_final
report_cell_mix
report_wire_length -summary
