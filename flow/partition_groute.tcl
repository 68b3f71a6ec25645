source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/partition_channels.tcl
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
# the routes stay as they are for every net that repair leaves alone, because a full second route moved
# wires that repair had timed onto detours
estimate_parasitics -global_routing
report_corner_slack "global route, before repair"
global_route -start_incremental
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/5_groute_paths_before.rpt

# hold is repaired before setup too, because a setup repair that cost hold slack at the macro inputs was
# taken back whole
repair_design
unset_dont_use $::env(PARTITION_HOLD_CELLS)
set before [inst_names]
repair_timing -hold -hold_margin $::env(PARTITION_HOLD_MARGIN)
clear_channels $before
set_dont_use $::env(PARTITION_HOLD_CELLS)
repair_timing -setup -skip_vt_swap

# macro clock lead on the global routes
# the lead set on the placement estimate grows here, where the register leaves gain more wire delay than
# the macro branches. After the setup repair, each macro buffer is moved so that the worst paths into its
# loads and out of them miss by about the same: up the tree for an earlier clock, or behind delay buffers
# for a later one. Measured before the repair, the paths that the repair mends anyway set the moves
estimate_parasitics -global_routing

proc worst_pin_slack {names {property slack_max}} {
    set worst 1e6
    foreach name $names {
        set slack [get_property [get_pins $name] $property]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(PARTITION_MACRO_CLOCK_DELAY_CELL)]
set step $::env(PARTITION_MACRO_CLOCK_STEP)
set delay_count 0
foreach buffer [$block getInsts] {
    if {![string match clkbuf_macro_* [$buffer getName]]} {
        continue
    }
    set into {}
    set out_of {}
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
        set inst [$load getInst]
        if {$inst eq $buffer} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || [lsearch {SE SI} $pin] >= 0} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend into [plain_name $inst]/$pin
            } elseif {[$iterm isOutputSignal]} {
                lappend out_of [plain_name $inst]/$pin
            }
        }
    }
    set into_slack [worst_pin_slack $into]
    set out_slack [worst_pin_slack $out_of]
    set hold_slack [worst_pin_slack $into slack_min]
    set shift [expr {($out_slack - $into_slack) / 2.0}]

    # a later clock may not take hold slack below the margin, because the hold buffers that it would need
    # at the macro inputs crowd the channels
    set shift [expr {min($shift, max(0.0, $hold_slack - $::env(PARTITION_HOLD_MARGIN)))}]
    set input [$buffer findITerm A]
    set moves 0
    set advance 0.0
    if {$shift >= $step} {
        set steps [expr {min($::env(PARTITION_MACRO_CLOCK_MAX_STEPS), int(floor($shift / $step)))}]
        set location [$buffer getLocation]
        for {set index 0} {$index < $steps} {incr index} {
            incr delay_count
            set delay [odb::dbInst_create $block $delay_master clkbuf_macro_delay_$delay_count]
            set net [odb::dbNet_create $block clknet_macro_delay_$delay_count]
            $net setSigType CLOCK
            set feed [$input getNet]
            $input disconnect
            [$delay findITerm A] connect $feed
            [$delay findITerm Y] connect $net
            $input connect $net
            $delay setLocation {*}$location
            $delay setPlacementStatus PLACED
            incr moves
        }
    } else {
        while {-$shift - $advance > $step / 2.0 && $moves > -$::env(PARTITION_MACRO_CLOCK_MAX_STEPS)} {
            set driver [[[$input getNet] getFirstOutput] getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set upper [[$driver findITerm A] getNet]
            set upper_driver [$upper getFirstOutput]
            if {$upper_driver eq "NULL"} {
                break
            }
            set advance [expr {$advance + [pin_arrival [$driver findITerm Y]] - [pin_arrival $upper_driver]}]
            $input disconnect
            $input connect $upper
            incr moves -1
        }
    }
    puts [format "%s: into %.1f, out of %.1f, hold %.1f, moved %d, %.1f ps" [$buffer getName] $into_slack $out_slack \
        $hold_slack $moves \
        [expr {$moves > 0 ? $moves * $step : -$advance}]]
}

# setup again on the moved clocks, then hold
repair_timing -setup -skip_vt_swap
unset_dont_use $::env(PARTITION_HOLD_CELLS)
set before [inst_names]
repair_timing -hold -hold_margin $::env(PARTITION_HOLD_MARGIN)
clear_channels $before

# fill input hold
# the fill input register fills its fence under the spine pins, where hold repair once found no room and
# left the fill inputs 29 ps short. A fill input that keeps less than its own margin gets a delay cell
# beside its input buffer, which stands by the pin outside the fence
set guarded 0
foreach port [get_ports fill_*] {
    set path [lindex [find_timing_paths -from $port -path_delay min -scenes fast] 0]
    if {$path eq "" || [sta::time_sta_ui [$path slack]] >= $::env(PARTITION_FILL_HOLD_MARGIN)} {
        continue
    }
    set port_net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    foreach iterm [$port_net getITerms] {
        set input_buffer [$iterm getInst]
        set output_net [[$input_buffer findITerm Y] getNet]
        set location [lmap value [$input_buffer getLocation] {ord::dbu_to_microns $value}]
        insert_buffer -buffer_cell $::env(PARTITION_FILL_HOLD_CELL) -net [get_nets [plain_name $output_net]] \
            -location $location -buffer_name fill_hold
        incr guarded
    }
}
puts "fill inputs given a delay cell for hold: $guarded"
set_dont_use $::env(PARTITION_HOLD_CELLS)
fill_groups
detailed_placement
check_placement -verbose

# route the repaired nets
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack "global route, after the first repair"

# second repair
# routing the repaired nets put some of them on detours that the repair had not timed, and the worst
# slack fell by about 100 ps; a second round repairs those on their routes and routes only what it changes
global_route -start_incremental
repair_design
repair_timing -setup -skip_vt_swap
unset_dont_use $::env(PARTITION_HOLD_CELLS)
set before [inst_names]
repair_timing -hold -hold_margin $::env(PARTITION_HOLD_MARGIN)
clear_channels $before
set_dont_use $::env(PARTITION_HOLD_CELLS)
fill_groups
detailed_placement
check_placement -verbose
file delete $reports/5_groute_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/5_groute_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack "global route, after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/5_groute_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/5_groute_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/5_groute_hold.rpt
report_checks -path_delay min -scenes fast -from [get_ports fill_*] > $reports/5_groute_fill.rpt
report_checks -path_delay max -scenes slow -from [get_ports fill_*] >> $reports/5_groute_fill.rpt

# supplies of the cells made in this stage
# joined once the repair is done: joined in the middle of the incremental route, they changed the
# repair's outcome
global_connect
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
