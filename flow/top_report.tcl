source $::env(FLOW_DIR)/top_setup.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_wire_rc -signal -layers {M4 M5}
estimate_parasitics -placement
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# slack at the slow corner with ideal clocks
report_worst_slack -max
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 40 -format end > $reports/3_place_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} > $reports/3_place_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# steps of the data flow
# the worst path of each step goes to a report of its own, and its slack to the log
proc report_flow {name args} {
    upvar reports reports
    if {[catch {find_timing_paths -path_delay max -group_path_count 1 {*}$args} ends] || [llength $ends] == 0} {
        puts [format "flow %-18s no path" $name]
        return
    }
    set end [lindex $ends 0]
    puts [format "flow %-18s %8.1f ps  %s -> %s" $name [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    report_checks -path_delay max {*}$args -fields {cap fanout} > $reports/3_place_$name.rpt
}
set partitions [get_cells u_partition*]
set fetch_inputs [get_ports {fetch*_req_valid fetch*_req_addr*}]
set fetch_data [get_ports fetch*_rsp_data*]
set fetch_control [get_ports {fetch*_rsp_valid fetch*_rsp_hit fetch*_req_ready}]
report_flow fill_to_relay -from [get_cells u_l2_port.fill_*] -to [get_cells u_l2_port.relay_*]
report_flow fill_to_centre -from [get_cells u_l2_port.relay_*] -to [get_cells u_fill_broadcast.*]
report_flow fill_lookup -from [get_cells u_fill_broadcast.lookup_*] -to [get_cells u_fill_broadcast.broadcast_*]
report_flow fill_table -from [get_cells u_fill_broadcast.lookup_*] -to [get_cells u_pending_table.*]
report_flow fill_broadcast -from [get_cells u_fill_broadcast.broadcast_*] -to $partitions
report_flow fetch_out_data -from $partitions -to $fetch_data
report_flow fetch_out_control -from $partitions -to $fetch_control
report_flow fetch_in -from $fetch_inputs -to $partitions
report_flow texture_in -from [get_ports tex_in_*]
report_flow texture_stage -from [get_cells u_texture_pipe.stage1_*] -to [get_cells u_texture_pipe.out_*]
report_flow texture_out -to [get_ports tex_out_*]
report_flow miss_band -from $partitions -to [get_cells u_miss_arbiter.gen_band*]
report_flow miss_to_centre -from [get_cells u_miss_arbiter.gen_band*] -to [get_cells {u_miss_arbiter.gen_centre* u_miss_arbiter.arrived* u_miss_arbiter.held*}]
report_flow miss_ready -from [get_cells u_miss_arbiter.*] -to $partitions
report_flow miss_arbiter -from [get_cells {u_miss_arbiter.gen_centre* u_miss_arbiter.gen_row* u_miss_arbiter.held*}] -to [get_cells u_miss_arbiter.grant_*]
report_flow miss_table -from [get_cells u_miss_arbiter.grant_*] -to [get_cells u_pending_table.*]
report_flow allocation -from [get_cells {u_pending_table.* u_miss_arbiter.*}] -to [get_cells u_l2_port.allocated_*]
report_flow l2_request -from [get_cells u_l2_port.allocated_*] -to [get_cells u_l2_port.*]
report_flow l2_out -to [get_ports {l2_req_valid l2_req_data*}]
report_flow l2_in -from [get_ports {l2_req_credit l2_fill_*}]
report_flow partition_reset -from [get_cells -quiet gen_boundary*.u_boundary.reset_q*] -to $partitions
report_flow clamp_enable_copies -to [get_cells -quiet {gen_boundary*.u_boundary.*open_q* gen_boundary*.u_boundary.band_rst_n*}]
report_flow clamp_enable_fetch -from [get_cells -quiet gen_boundary*.u_boundary.*open_q*] -to [concat $fetch_data $fetch_control]
report_flow clamp_enable_inputs -from [get_cells -quiet gen_boundary*.u_boundary.*open_q*] -to $partitions
report_flow bist_start_band -from [get_cells u_ring_registers.*] -to [get_cells -quiet gen_boundary*.u_boundary.bist_start_q*]
report_flow bist_start -from [get_cells -quiet gen_boundary*.u_boundary.bist_start_q*] -to $partitions
report_flow band_events -from $partitions -to [get_cells -quiet gen_boundary*.u_boundary.band_*]
report_flow band_to_ring -from [get_cells -quiet gen_boundary*.u_boundary.band_*] -to [get_cells u_ring_registers.*]
report_flow ring -to [get_ports ring_out_*]
report_flow ring_crossing -from [get_clocks ring_clk] -to [get_clocks clk]

# failing ends by their worst path
# each failing end counts once, under the start and end of its worst path with bit indices and
# partition numbers taken out. a path that starts or ends at a partition's pin is marked "view": its
# slack also rests on the partition's own timing, which its view gives.
set classes {}
set worst {top 0.0 view 0.0}
set total {top 0.0 view 0.0}
set count {top 0 view 0}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set kind [expr {[string match u_partition* $from] || [string match u_partition* $to] ? "view" : "top"}]
    foreach name {from to} {
        regsub -all {\[[0-9]+\]} [set $name] {} $name
        regsub {\$_.*} [set $name] {} $name
        regsub -all {(fetch|u_partition|gen_boundary)[0-9]} [set $name] {\1N} $name
    }
    set key "$kind $from -> $to"
    set slack [get_property $end slack]
    dict set worst $kind [expr {min([dict get $worst $kind], $slack)}]
    dict set total $kind [expr {[dict get $total $kind] + $slack}]
    dict incr count $kind
    if {[dict exists $classes $key]} {
        lassign [dict get $classes $key] ends least
        dict set classes $key [list [incr ends] [expr {min($least, $slack)}]]
    } else {
        dict set classes $key [list 1 $slack]
    }
}
foreach kind {top view} {
    puts [format "failing ends, %s paths: %d, worst %.1f ps, total %.1f ps" $kind [dict get $count $kind] \
        [dict get $worst $kind] [dict get $total $kind]]
}
set lines {}
dict for {key value} $classes {
    lappend lines [format "%7d %9.1f  %s" {*}$value $key]
}
set lines [lsort -real -index 1 $lines]
set file [open $reports/3_place_failing.rpt w]
puts $file [join $lines \n]
close $file
puts "failing ends by their worst path (count, worst slack in ps):"
puts [join [lrange $lines 0 39] \n]

# cells, utilization and threshold mix
report_cell_mix

# congestion
# a global route of the placed top for its congestion map; the placed stage does not keep it
global_route -verbose -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt
report_wire_length -summary -global_route
