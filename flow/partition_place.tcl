source $::env(FLOW_DIR)/common.tcl
read_corner_libs slow
read_db $::env(STAGE_INPUT)
read_sdc $::env(PARTITION_SDC)
set_layout_rules

# port buffers
# an RVT buffer, so that the port buffers do not count against the SLVT share
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# global placement
global_placement -timing_driven -routability_driven -density $::env(PARTITION_DENSITY)

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 3_place

# reports at the slow corner with ideal clocks
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
report_worst_slack -max
report_tns
report_wns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/3_place_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# utilization, cells, taps and macros over the core
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
set tap_area 0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[string match *_SL [$master getName]]} {
            incr slvt_count
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "placed cells %d without taps, cell area %.1f um2, tap area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cell_count $cell_area $tap_area $macro_area $core_area [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "SLVT cells %d, %.1f%% of the placed cells" $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]

# congestion
# a global route of the placed partition, for its congestion map; the saved stage does not keep it
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt
