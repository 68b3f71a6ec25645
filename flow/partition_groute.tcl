source $::env(FLOW_DIR)/common.tcl
read_corner_libs slow
read_slvt_libs slow
read_db $::env(STAGE_INPUT)
read_sdc $::env(PARTITION_SDC)
set_layout_rules

# global route
# congestion is judged here; a route that ends with overflow is kept, so that its map can be read
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/4_groute_congestion.rpt

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_wns
report_checks -path_delay max -group_path_count 20 -format end > $reports/4_groute_ends.rpt

save_stage 4_groute

# overflow
# the router's report lists each gcell edge that is short of tracks, with its shortfall
set report [open $reports/4_groute_congestion.rpt]
set overflow 0
set short_edges 0
foreach {all shortfall} [regexp -all -inline {congestion:([0-9]+)} [read $report]] {
    incr overflow $shortfall
    incr short_edges
}
close $report
puts "global route overflow $overflow tracks on $short_edges gcell edges"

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
