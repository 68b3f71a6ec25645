source $::env(FLOW_DIR)/common.tcl
read_both_corners
read_db $::env(STAGE_INPUT)
read_layout_sdc
set_layout_rules
set block [ord::get_db_block]

# macro clock pins
# the tree builder would give the macros a tree of their own, clocked apart from the registers that
# write and read them; their clock pins are taken off for the build and hung on the register tree after
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# tree
# clock wires are estimated on M5, whose resistance per length is far below the platform's average
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $::env(PARTITION_CTS_BUFFERS) -root_buf $::env(PARTITION_CTS_ROOT) \
    -max_skew $::env(PARTITION_CTS_SKEW) -max_slew $::env(PARTITION_CTS_SLEW)

# leaf nets of the register tree
# walked from the clock port through the tree's buffers only, so a macro never lands behind a clock gate
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match BUF* $name]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[string match SDF* $name]} {
                incr registers
            }
        }
        if {$registers} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend leaves [list $net [center_of_inst [$driver getInst]]]
            }
        }
    }
    return $leaves
}

proc center_of_inst {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# macros on the nearest leaf
# distance is taken from the leaf buffer to the macro's clock pin, which lies on the macro's channel edge;
# a macro hung one buffer earlier than the registers doubled the hold misses, because the read data
# reaches registers in its own channel within a few gates
set leaves [tree_leaves [[$block findBTerm clk] getNet]]
puts "register tree leaves: [llength $leaves]"
foreach entry $macro_clocks {
    lassign $entry iterm old_name
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net center
        lassign $center x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
}

# constraints again on the built tree
# the port budgets follow the mean clock arrival at the registers, which only the built tree gives
set ::clock_tree_built 1
read_layout_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack "clock tree, before repair"

# repair
# setup at the slow corner, then hold at the fast corner with a margin for the extracted wires; the macro
# inputs need 50 ps of hold
repair_design
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin $::env(PARTITION_HOLD_MARGIN)
fill_groups
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack "clock tree, after repair"

save_stage 4_cts

set reports $::env(STAGE_DIR)/reports
file mkdir $reports
report_clock_skew > $reports/4_cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/4_cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/4_cts_hold.rpt
report_cell_mix
