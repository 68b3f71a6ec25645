source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/partition_scan.tcl
source $::env(ROUTER_ROUTED_STEPS)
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
# one call of the router ends after ten rounds and leaves the rest to the next call, which goes on from
# the wires in the database. Calls go on while the count falls; a call that ends worse is taken back
proc router_violations {path} {
    if {![file exists $path]} {
        return 0
    }
    set report [open $path]
    set count [regexp -all -line {^violation type} [read $report]]
    close $report
    return $count
}

set best -1
for {set call 1} {$call <= $::env(PARTITION_ROUTE_CALLS)} {incr call} {
    if {$best > 0} {
        keep_layout routed
    }
    set started [clock seconds]
    detailed_route -output_drc $reports/6_route_drc_$call.rpt -verbose 1
    set violations [router_violations $reports/6_route_drc_$call.rpt]
    puts "router call $call: $violations violations, [expr {[clock seconds] - $started}] s"
    if {$best >= 0 && $violations >= $best} {
        if {$violations > $best} {
            back_to_layout routed
            puts "router call $call taken back"
        }
        break
    }
    set best $violations
    if {$violations == 0} {
        break
    }
}
puts "router violations $best"

save_stage 6_1_route
