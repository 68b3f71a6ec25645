set clock_tree_built 1
source $::env(FLOW_DIR)/top_corners.tcl
source $::env(FLOW_DIR)/top_nets.tcl
source $::env(FLOW_DIR)/top_scan.tcl
source $::env(FLOW_DIR)/top_ports.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# extraction
# a layout with shorts or opens is extracted only with the faults allowed, which the log then says. a plain
# extraction reaches the timer only through a SPEF: the timing between the stages takes the extraction
# handed to the timer (-for_timing, on which faults only warn), and the final one writes and reads a SPEF
proc extract_routed {} {
    if {[catch {extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)} message]} {
        puts "extraction with connection faults allowed: $message"
        extract_parasitics -ext_model_file $::env(KIT_RCX_RULES) -allow_connection_faults
    }
}

proc extract_for_timing {} {
    extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
}

# router markers
# the markers that the route left are mended first, so that the timing repair extracts a sound layout
puts "router markers after the route: [finish_route]"

# timing on the routed wires
# setup and hold are repaired on extracted parasitics, each round routed and extracted again; a round
# that ends worse is taken back. the delay cells serve hold, SLVT cells setup.
extract_for_timing
refresh_port_budgets
report_stage_slack 5_2_route
allow_slvt
unset_dont_use $::env(TOP_HOLD_CELLS)
set port_buffers [keep_port_buffers]
if {[catch {repair_routed_timing -rounds $::env(TOP_ECO_ROUNDS) -hold_margin $::env(TOP_HOLD_MARGIN) \
        -extract_args [list -ext_model_file $::env(KIT_RCX_RULES)] -repair_args {-skip_size_down} -skip_layers} message]} {
    puts "timing repair on the routed wires stopped: $message"
}
set_dont_use $::env(TOP_HOLD_CELLS)
set_dont_use $::env(KIT_SLVT_CELLS)
release_port_buffers $port_buffers
extract_for_timing
restore_thresholds $::env(TOP_SLVT_MARGIN) $::env(TOP_SLVT_LIMIT)

# markers left by the repair's routing
puts "router markers after the timing repair: [finish_route]"

# fill
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VDD_SW VSS} {
    check_power_grid -net $net
}
puts "wiring faults: [check_wiring]"
report_bare_ports
detailed_route -check_only -output_drc $reports/6_final_drc.rpt -verbose 1

# final database
# written before extraction, which drops the router's patches
save_stage 6_final
write_verilog $::env(STAGE_DIR)/6_final.v
write_top_chains $::env(STAGE_DIR)/scan_chains.txt [top_scan_ports]

# slack on the extracted wires
extract_routed
write_spef $::env(STAGE_DIR)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_DIR)/6_final.spef
}
refresh_port_budgets
report_clock_skew -corner slow
report_clock_skew -corner fast
report_clock_latency -include_internal_latency
report_stage_slack 6_final
report_cell_mix
report_wire_length -summary
