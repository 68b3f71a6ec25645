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
    set_routing_capacity
    global_route -congestion_iterations 50 -verbose
}

# detailed route
# one call of the router ends after a few rounds, so it is called again while the count of violations
# falls; a call that starts where the last one stopped only counts, so each call draws a seed of its
# own. what stays is left to the ECO stage
proc route_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

set report $reports/5_2_route_drc.rpt
set before -1
for {set call 1} {$call <= $::env(TOP_ROUTE_CALLS)} {incr call} {
    detailed_route -output_drc $report -verbose 1 -or_seed [expr {$call - 1}]
    set violations [route_violations $report]
    puts "route call $call: $violations violations"
    if {$violations == 0 || ($before >= 0 && $violations >= $before)} break
    set before $violations
}

# antennas
# the kit's technology LEF has no antenna rules, so this check has nothing to find; it runs so that a
# rule added to the LEF would show here
check_antennas -report_file $reports/5_2_antennas.rpt

save_stage 5_2_route
