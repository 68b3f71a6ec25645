source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEW_CORNER)
read_corner_libs $corner
read_slvt_libs $corner
read_db $::env(STAGE_INPUT)

# constraints without the input drivers, which the view would otherwise count into every arc
set sdc_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
set_layout_rules

# wires
# a routed database is extracted, past its shorts with a warning where the router left violations; a
# globally routed one is routed again, as its stage did, and its wires estimated from the routes. the
# extraction reaches the timer only through its SPEF, so the SPEF is written and read back before the
# view is written: without it the view held no wire of the partition (clock to fetch_rsp_data 298 ps
# at the slow corner where the extracted wires give 495 ps)
if {$::env(VIEW_STAGE) eq "route"} {
    if {[catch {extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)} message]} {
        puts "warning: extraction stopped ($message); extracted again past the faults"
        extract_parasitics -ext_model_file $::env(KIT_RCX_RULES) -allow_connection_faults
    }
    write_spef $::env(VIEW_DIR)/icf_partition.$corner.spef
    read_spef $::env(VIEW_DIR)/icf_partition.$corner.spef
} else {
    global_route -congestion_iterations 50 -allow_congestion
    estimate_parasitics -global_routing
}

# timing view of this corner
write_timing_model -library_name icf_partition_$corner -cell_name icf_partition $::env(VIEW_DIR)/icf_partition.$corner.lib

# abstract, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/icf_partition.lef
}
