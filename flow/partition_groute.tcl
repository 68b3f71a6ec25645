source $::env(FLOW_DIR)/common.tcl
read_both_corners
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_layout_sdc
set_propagated_clock [all_clocks]
set_layout_rules

# global route
# congestion is judged here; a route that ends with overflow is kept, so that its map can be read
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
global_route -congestion_iterations 50 -allow_congestion

# repair on the global routes
estimate_parasitics -global_routing
report_corner_slack "global route, before repair"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/5_groute_paths_before.rpt
repair_design
repair_timing -setup -skip_vt_swap
unset_dont_use $::env(PARTITION_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(PARTITION_HOLD_MARGIN)
set_dont_use $::env(PARTITION_HOLD_CELLS)
fill_groups
detailed_placement
check_placement -verbose

# route again
file delete $reports/5_groute_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/5_groute_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack "global route, after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/5_groute_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/5_groute_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/5_groute_hold.rpt

save_stage 5_groute

# overflow
# the router's report lists each gcell edge that is short of tracks, with its shortfall
set overflow 0
set short_edges 0
if {[file exists $reports/5_groute_congestion.rpt]} {
    set report [open $reports/5_groute_congestion.rpt]
    foreach {all shortfall} [regexp -all -inline {congestion:([0-9]+)} [read $report]] {
        incr overflow $shortfall
        incr short_edges
    }
    close $report
}
puts "global route overflow $overflow tracks on $short_edges gcell edges"
if {[report_cell_mix] > $::env(PARTITION_SLVT_LIMIT)} {
    error "the SLVT share is over $::env(PARTITION_SLVT_LIMIT)%"
}

# congestion map
# each gcell's fullest layer, as used over total tracks with blocked tracks counted as used; over a macro
# only M5 counts, since the macro blocks the layers below
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set tech [ord::get_db_tech]
set layers [lmap name {M2 M3 M4 M5} {$tech findLayer $name}]
set x_lines [$grid getGridX]
set y_lines [$grid getGridY]
set die [$block getDieArea]
lappend x_lines [$die xMax]
lappend y_lines [$die yMax]
proc gcell_index {lines value} {
    set index 0
    while {$index < [llength $lines] - 2 && [lindex $lines [expr {$index + 1}]] <= $value} {
        incr index
    }
    return $index
}
array set over_macro {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        for {set i [gcell_index $x_lines [$box xMin]]} {$i <= [gcell_index $x_lines [expr {[$box xMax] - 1}]]} {incr i} {
            for {set j [gcell_index $y_lines [$box yMin]]} {$j <= [gcell_index $y_lines [expr {[$box yMax] - 1}]]} {incr j} {
                set over_macro($i,$j) 1
            }
        }
    }
}
set raster [new_raster 1000]
for {set i 0} {$i < [llength $x_lines] - 1} {incr i} {
    for {set j 0} {$j < [llength $y_lines] - 1} {incr j} {
        set worst 0.0
        foreach layer [expr {[info exists over_macro($i,$j)] ? [lrange $layers end end] : $layers}] {
            set capacity [$grid getCapacity $layer $i $j]
            if {$capacity > 0} {
                set worst [expr {max($worst, double([$grid getUsage $layer $i $j]) / $capacity)}]
            }
        }

        # blue when empty, through green and yellow to red when full; white over full
        if {$worst > 1.0} {
            set color {255 255 255}
        } elseif {$worst > 0.5} {
            set share [expr {($worst - 0.5) * 2}]
            set color [list [expr {int(255 * min(1.0, 2 * $share))}] [expr {int(255 * min(1.0, 2 * (1 - $share)))}] 0]
        } else {
            set color [list 0 [expr {int(510 * $worst)}] [expr {int(200 - 400 * $worst)}]]
        }
        paint_box raster [lindex $x_lines $i] [lindex $y_lines $j] [lindex $x_lines [expr {$i + 1}]] \
            [lindex $y_lines [expr {$j + 1}]] $color
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        paint_box raster [$box xMin] [$box yMin] [$box xMax] [$box yMax] {200 200 200} 1
    }
}
save_raster $raster $::env(STAGE_DIR)/congestion.png
