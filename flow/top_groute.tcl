set clock_tree_built 1
source $::env(FLOW_DIR)/top_corners.tcl
source $::env(FLOW_DIR)/top_nets.tcl
source $::env(FLOW_DIR)/top_ports.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# bus wire length by layer, from the global routes
proc report_bus_layers {name nets} {
    set lengths {}
    foreach net $nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set length [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
            dict incr lengths [[$guide getLayer] getName] [expr {int($length)}]
        }
    }
    puts "$name: [llength $nets] nets, global route length by layer (um): $lengths"
}

# bus layers and routing capacity
keep_buses_high
set_routing_capacity

# global route
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
refresh_port_budgets
report_stage_slack 5_1_groute_before_repair

# repair on the routes
# only the nets that repair touched are routed again
global_route -start_incremental
set port_buffers [keep_port_buffers]
without_die_wide_paths {
    repair_design
    repair_setup_in_two_steps -repair_tns 100 -skip_size_down
    repair_hold_before_route
}
release_port_buffers $port_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage_slack 5_1_groute
report_bus_layers texture [texture_nets]
report_bus_layers broadcast [broadcast_nets]
report_cell_mix
report_wire_length -summary -global_route

save_stage 5_1_groute
