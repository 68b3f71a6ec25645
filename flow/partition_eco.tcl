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
set block [ord::get_db_block]

proc router_violations {path} {
    if {![file exists $path]} {
        return 0
    }
    set report [open $path]
    set count [regexp -all -line {^violation type} [read $report]]
    close $report
    return $count
}

proc check_route {path} {
    file delete $path
    detailed_route -check_only -output_drc $path
    return [router_violations $path]
}

proc movable {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$inst isFixed] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}]
}

# timing on the routed wires
# extracted for the timer only, so that the shorts of the routed database warn and leave its patches
extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
report_corner_slack "routed, before the ECO"
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/6_2_eco_ends_before.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/6_2_eco_paths_before.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/6_2_eco_hold_before.rpt

# timing repair on extracted wires
# each round repairs, routes the changed nets and extracts again, and a round that ends worse is taken
# back. Rounds are routed for any gain: held to rounds of a large gain, the repair ended at -151 ps,
# where rounds of a few cells each took setup to 0. SLVT is free here: the share after the global route
# is about a third of the limit. The whole repair is taken back if the worst setup slack at the slow
# corner ends lower than it began. The repair aims past 0 by a margin, because the extraction that it
# times on prices most nets quickly, and a whole extraction read the inputs of the fetch port 20 ps worse
proc worst_setup {} {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1] 0]
    return [expr {$path eq "" ? 0.0 : [sta::time_sta_ui [$path slack]]}]
}
set setup_before [worst_setup]
keep_layout routed
unset_dont_use $::env(PARTITION_HOLD_CELLS)
unset_dont_use $::env(KIT_SLVT_CELLS)
repair_on_extracted_wires [dict create setup_margin $::env(PARTITION_ECO_SETUP_MARGIN) \
    hold_margin $::env(PARTITION_HOLD_MARGIN) every_gain 1 rules $::env(KIT_RCX_RULES) \
    drc_report $reports/6_2_eco_repair_drc.rpt]
set_dont_use $::env(PARTITION_HOLD_CELLS)
set_dont_use $::env(KIT_SLVT_CELLS)
report_corner_slack "routed, after the timing repair"
if {[worst_setup] < $setup_before} {
    back_to_layout routed
    extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
    report_corner_slack "routed, timing repair taken back"
}
save_stage 6_2_eco_timing

# slew and capacitance on extracted wires
# the timing repair can leave a few delay cells of the outer row's write data over the slew limit, where
# they drive the whole wire from the gathered copy to both macros. Such cells first take their SLVT twin,
# which needs no new wire; the electrical repair then resizes those still over, they are legalized, and
# the nets of every cell that changed are routed again. That step is taken back if the router leaves a
# violation or the slack at either corner ends lower
proc limit_cells {path} {
    report_check_types -max_slew -max_capacitance -violators > $path
    set report [open $path]
    set names {}
    foreach line [split [read $report] \n] {
        if {[regexp {^(\S+)/\S+\s.*VIOLATED} $line -> name]} {
            dict set names $name 1
        }
    }
    close $report
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $names [plain_name $inst]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc worst_hold {} {
    set path [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1] 0]
    return [expr {$path eq "" ? 0.0 : [sta::time_sta_ui [$path slack]]}]
}

set swapped 0
foreach inst [limit_cells $reports/6_2_eco_limits_0.rpt] {
    set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
    if {$twin ne "NULL" && $twin ne [$inst getMaster]} {
        $inst swapMaster $twin
        incr swapped
    }
}
extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
set left [limit_cells $reports/6_2_eco_limits_1.rpt]
puts "cells over the slew or capacitance limit given their SLVT twin: $swapped, still over: [llength $left]"
if {[llength $left]} {
    set setup_before [worst_setup]
    set hold_before [worst_hold]
    keep_layout limits
    set places {}
    foreach inst [$block getInsts] {
        if {[movable $inst]} {
            dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
        }
    }
    repair_design
    detailed_placement
    set nets {}
    foreach inst [$block getInsts] {
        if {![movable $inst]} {
            continue
        }
        if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] eq \
            [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $reports/6_2_eco_limits_drc.rpt -verbose 1
    set count [check_route $reports/6_2_eco_limits_drc.rpt]
    extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
    set after [llength [limit_cells $reports/6_2_eco_limits_2.rpt]]
    puts "electrical repair: [dict size $nets] nets routed again, $count violations, $after cells over the limits"
    if {$count > 0 || [worst_setup] < min($setup_before, 0.0) || [worst_hold] < min($hold_before, $::env(PARTITION_HOLD_MARGIN))} {
        back_to_layout limits
        extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
        puts "electrical repair taken back"
    }
}

# the router's last violations
# the router finds more nets than tracks where cells crowd a channel mouth. Each round gives the cells
# near each violation more free sites beside them, legalizes, and routes again the nets of the
# violations and of every cell that moved, with the wires around them in place; rounds go on while the
# count falls, and a round that ends worse is taken back
proc violation_boxes {path margin} {
    set report [open $path]
    set text [read $report]
    close $report
    set boxes {}
    foreach {all x_low y_low x_high y_high} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [list [ord::microns_to_dbu [expr {$x_low - $margin}]] [ord::microns_to_dbu [expr {$y_low - $margin}]] \
            [ord::microns_to_dbu [expr {$x_high + $margin}]] [ord::microns_to_dbu [expr {$y_high + $margin}]]]
    }
    return [list $text $boxes]
}

set violations [check_route $reports/6_2_eco_drc_0.rpt]
puts "router violations after the timing repair: $violations"

# reach of a violation (um) and the padding (sites on each side) of the cells within it
set reach 1.5
set padding 2
for {set round 1} {$round <= $::env(PARTITION_ECO_ROUNDS) && $violations > 0} {incr round} {
    keep_layout cleaned
    lassign [violation_boxes $reports/6_2_eco_drc_[expr {$round - 1}].rpt $reach] text boxes

    # cells near the violations
    set near {}
    set places {}
    foreach inst [$block getInsts] {
        if {![movable $inst]} {
            continue
        }
        dict set places $inst [$inst getLocation]
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x_low y_low x_high y_high
            if {[$box xMax] >= $x_low && [$box xMin] <= $x_high && [$box yMax] >= $y_low && [$box yMin] <= $y_high} {
                lappend near [plain_name $inst]
                break
            }
        }
    }
    if {[llength $near]} {
        set_placement_padding -instances [get_cells $near] -left $padding -right $padding
        detailed_placement
        set_placement_padding -instances [get_cells $near] -left 0 -right 0
    }

    # nets of the violations and of the moved cells
    set nets {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set nets $name $net
        }
    }
    set moved 0
    dict for {inst place} $places {
        if {[$inst getLocation] eq $place} {
            continue
        }
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    set routed 0
    foreach net [dict values $nets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr routed
        }
    }
    detailed_route -output_drc $reports/6_2_eco_drc_$round.rpt -verbose 1
    set count [check_route $reports/6_2_eco_drc_$round.rpt]
    puts "ECO round $round: [llength $near] cells near the violations, $moved moved, $routed nets routed again, $count violations"
    if {$count >= $violations} {
        back_to_layout cleaned
        check_route $reports/6_2_eco_drc_$round.rpt
        puts "ECO round $round taken back"
        break
    }
    set violations $count
}

# markers that the router leaves on its own wires
if {$violations > 0} {
    mend_router_markers
    set violations [check_route $reports/6_2_eco_drc.rpt]
}
puts "router violations $violations"

# antennas
# the kit states no antenna rules, so this finds nothing unless the rules change
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas -iterations 5
    detailed_route -output_drc $reports/6_2_eco_drc_antenna.rpt
}

# threshold mix, counted before the fillers
if {[report_cell_mix] > $::env(PARTITION_SLVT_LIMIT)} {
    error "the SLVT share is over $::env(PARTITION_SLVT_LIMIT)%"
}

# fill
filler_placement $::env(PARTITION_FILL_CELLS)
global_connect
check_placement
puts "wiring faults [wiring_faults]"

# the router's count on the final database, which the flow gate reads
set final_violations [check_route $reports/6_final_drc.rpt]
set count_file [open $::env(STAGE_DIR)/router_violations.txt w]
puts $count_file $final_violations
close $count_file
puts "router violations on the final database: $final_violations"

# nets named as instances
# the buffers made at placement share their names with their output nets, which a netlist reader takes as
# one identifier declared twice; such nets take a suffix
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"

# signal wire length
set wire_length 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set wire_length [expr {$wire_length + [[$net getWire] getLength]}]
    }
}
puts [format "signal wire length %.0f um" [ord::dbu_to_microns $wire_length]]

save_stage 6_final
write_verilog $::env(STAGE_DIR)/6_final.v
write_scan_chains $::env(STAGE_DIR)/scan_chains.txt $::env(PARTITION_SCAN_CHAINS)

# timing on extracted wires
# the database and DEF are written first, because extraction drops the router's patches. Extraction stops
# at a short; where the router left violations, it goes on past them, and the figures say so
# the extraction is handed to the timer (-for_timing); a plain extraction reaches the timer only through
# a SPEF, and the figures below would stand on the last repair's parasitics
if {$violations > 0} {
    extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
    puts "extracted past $violations router violations"
} else {
    extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
}
report_corner_slack "routed, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/6_final_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/6_final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/6_final_hold_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_skew > $reports/6_final_skew.rpt
