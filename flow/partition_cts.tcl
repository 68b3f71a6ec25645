source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/partition_channels.tcl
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

# macro clock buffers
# a macro hung on a register leaf after the build lands at the end of that leaf's wire with 25 fF more
# load, about 50 ps after the registers that write it, and every macro input then needed hold buffers
# (2,900 at the fast corner). So each facing pair of macros gets a buffer of its own beside its clock
# pins, fed from the tree above the nearest leaf buffer: the macros are clocked a little before the
# registers around them, which gives the macro inputs their hold and the read paths more time
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set leaves [tree_leaves [[$block findBTerm clk] getNet]]
puts "register tree leaves: [llength $leaves]"

# pairs of clock pins, nearest first
set reach [ord::microns_to_dbu $::env(PARTITION_MACRO_CLOCK_REACH)]
set open_pins [lmap entry $macro_clocks {lindex $entry 0}]
set clusters {}
while {[llength $open_pins]} {
    set first [lindex $open_pins 0]
    set open_pins [lrange $open_pins 1 end]
    set best -1
    set best_distance $reach
    for {set index 0} {$index < [llength $open_pins]} {incr index} {
        set gap [distance [pin_center $first] [pin_center [lindex $open_pins $index]]]
        if {$gap <= $best_distance} {
            set best $index
            set best_distance $gap
        }
    }
    if {$best >= 0} {
        lappend clusters [list $first [lindex $open_pins $best]]
        set open_pins [lreplace $open_pins $best $best]
    } else {
        lappend clusters [list $first]
    }
}

set buffer_master [[ord::get_db] findMaster $::env(PARTITION_MACRO_CLOCK_BUFFER)]
set count 0
set macro_buffers {}
foreach cluster $clusters {
    set xs [lmap iterm $cluster {lindex [pin_center $iterm] 0}]
    set ys [lmap iterm $cluster {lindex [pin_center $iterm] 1}]
    set center [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_center
        set gap [distance $center $leaf_center]
        if {$best eq "" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    set feed [[[$best getFirstOutput] getInst] findITerm A]
    incr count
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$feed getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $cluster {
        $iterm connect $net
    }
    $buffer setLocation {*}$center
    $buffer setPlacementStatus PLACED
    lappend macro_buffers [list $buffer [$best getFirstOutput] [lindex $cluster 0]]
}
puts "macro clock buffers: $count for [llength $macro_clocks] macros"

# constraints again on the built tree
# the port budgets follow the mean clock arrival at the registers, which only the built tree gives
set ::clock_tree_built 1
read_layout_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro clock lead
# each macro buffer moves up the tree, one buffer at a time, until its macros are clocked at least the
# lead before the leaf beside them, by the slow corner's arrivals
proc arrival {iterm} {
    return [get_property [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

foreach entry $macro_buffers {
    lassign $entry buffer leaf_output macro_pin
    set input [$buffer findITerm A]
    set levels 1
    while {[arrival $macro_pin] > [arrival $leaf_output] - $::env(PARTITION_MACRO_CLOCK_LEAD)} {
        set driver [[[$input getNet] getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set upper [[$driver findITerm A] getNet]
        $input disconnect
        $input connect $upper
        incr levels
        estimate_parasitics -placement
    }
    puts [format "%s: %d levels above its leaf, %.1f ps before it" [$buffer getName] $levels \
        [expr {[arrival $leaf_output] - [arrival $macro_pin]}]]
}
report_corner_slack "clock tree, before repair"

# repair
# setup at the slow corner, then hold at the fast corner with a margin for the extracted wires; the macro
# inputs need 50 ps of hold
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
estimate_parasitics -placement
report_corner_slack "clock tree, after repair"

# supplies of the cells made in this stage
global_connect
save_stage 4_cts

set reports $::env(STAGE_DIR)/reports
file mkdir $reports
report_clock_skew > $reports/4_cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/4_cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/4_cts_hold.rpt
report_cell_mix
