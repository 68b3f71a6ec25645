source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/partition_scan.tcl
read_corner_libs slow
read_slvt_libs slow
read_db $::env(STAGE_INPUT)
read_layout_sdc
set_layout_rules

# first placement for the scan order
# a quick placement without timing gives every flop a place; the chains and the scan enable tree are
# then built by location, and the timed placement below starts again from nothing with them in
global_placement -density $::env(PARTITION_DENSITY)
stitch_scan_chains $::env(PARTITION_SCAN_CHAINS) $::env(PARTITION_SCAN_BAND)
build_scan_enable_tree $::env(PARTITION_SCAN_ENABLE_BUFFER) $::env(PARTITION_SCAN_ENABLE_FANOUT)

# port buffers
# an RVT buffer, so that the port buffers do not count against the SLVT share
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# fill input cells
# the input buffer and the test data gate in front of each fill input bit join the bit's fence under its
# pin; cells that also drive other loads, such as the test data controls, stay free
set block [ord::get_db_block]
set joined 0
foreach group [$block getGroups] {
    if {![string match fill_input_* [$group getName]]} {
        continue
    }
    foreach inst [$group getInsts] {
        set iterms [list [$inst findITerm D]]
        for {set level 0} {$level < 2} {incr level} {
            set next {}
            foreach iterm $iterms {
                set net [$iterm getNet]
                if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] || [[$driver getInst] getGroup] ne "NULL"} {
                    continue
                }
                $group addInst [$driver getInst]
                incr joined
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next $input
                    }
                }
            }
            set iterms $next
        }
    }
}
puts "fill input buffers and gates fenced with their bits: $joined"

# write data of the row along the spine
# the fill input register drives the macros of that row directly, and every bit also feeds the gathered
# copy of each pair of the other row. Left to repair, each bit became a tree of buffers that crossed the
# channels and the band many times over. Each pair of the row gets a buffer a bit in its write data fence
# beside the pins, whose output reaches both macros' pins on their shared track; repair leaves these short
# nets alone, and buffers only the trunk from the register to the four pairs
set buffer_master [[ord::get_db] findMaster $::env(PARTITION_WRITE_BUFFER)]
set write_buffers 0
for {set pair 0} {$pair < $::env(PARTITION_ROW_PAIRS) * $::env(PARTITION_WRITE_SPLIT)} {incr pair} {
    set row [expr {$::env(PARTITION_PAIR_ROWS) - 1}]
    set name [format $::env(PARTITION_PAIR_INSTANCE) $row $pair]
    set macro_a NULL
    set macro_b NULL
    foreach inst [$block getInsts] {
        if {[plain_name $inst] eq "$name/$::env(PARTITION_PAIR_MACRO_A)"} {
            set macro_a $inst
        } elseif {[plain_name $inst] eq "$name/$::env(PARTITION_PAIR_MACRO_B)"} {
            set macro_b $inst
        }
    }
    set group [$block findGroup channel_${row}_${pair}_write]
    if {$macro_a eq "NULL" || $macro_b eq "NULL" || $group eq "NULL"} {
        error "no macros or write fence for $name"
    }
    foreach pin_a [$macro_a getITerms] {
        set pin_name [[$pin_a getMTerm] getName]
        if {![string match $::env(PARTITION_WRITE_PINS) $pin_name]} {
            continue
        }
        set pin_b [$macro_b findITerm $pin_name]
        set net [$pin_a getNet]
        if {$net eq "NULL" || [$pin_b getNet] ne $net} {
            error "$name/$pin_name: the two macros are not on one net"
        }
        incr write_buffers
        set buffer [odb::dbInst_create $block $buffer_master fill_write_${pair}_$write_buffers]
        set output [odb::dbNet_create $block fill_write_${pair}_$write_buffers]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $pin_a disconnect
        $pin_b disconnect
        $pin_a connect $output
        $pin_b connect $output
        $output setDoNotTouch 1
        lassign [$pin_a getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $group addInst $buffer
    }
}
puts "write data buffers in the spine row's channels: $write_buffers"

# feed of the gathered copies
# the copies of the outer row stand at the bottom of the band, and their feed from the fill input register
# ran down the spine row's channels beside the write and read pins. Each copy's bits get a buffer in a fence
# in the band under the body of that pair's macro b, so that the feed goes down on M5 over the macro, away
# from the channel
set feed_buffers 0
set feed_rows $::env(PARTITION_GATHER_FEED_ROWS)
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
for {set pair 0} {$pair < $::env(PARTITION_ROW_PAIRS) * ($feed_rows > 0)} {incr pair} {
    set spine_row [expr {$::env(PARTITION_PAIR_ROWS) - 1}]
    set spine_macro NULL
    foreach inst [$block getInsts] {
        if {[plain_name $inst] eq "[format $::env(PARTITION_PAIR_INSTANCE) $spine_row $pair]/$::env(PARTITION_PAIR_MACRO_B)"} {
            set spine_macro $inst
        }
    }
    set box [$spine_macro getBBox]
    set feed_left [expr {[ord::dbu_to_microns [$box xMin]] + $::env(PARTITION_GATHER_FEED_INSET)}]
    set feed_right [expr {[ord::dbu_to_microns [$box xMax]] - $::env(PARTITION_GATHER_FEED_INSET)}]
    set feed_bottom $::env(PARTITION_GATHER_FEED_BOTTOM)
    set region [odb::dbRegion_create $block gather_feed_$pair]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $feed_left] [ord::microns_to_dbu $feed_bottom] \
        [ord::microns_to_dbu $feed_right] [ord::microns_to_dbu [expr {$feed_bottom + $feed_rows * $row_height}]]
    set group [odb::dbGroup_create $region gather_feed_$pair]

    set prefix [format $::env(PARTITION_PAIR_INSTANCE) 0 $pair]/$::env(PARTITION_PAIR_WRITE_CELLS)
    foreach inst [$block getInsts] {
        if {[string first $prefix [plain_name $inst]] != 0 || ![[$inst getMaster] isSequential]} {
            continue
        }
        set data [$inst findITerm D]
        if {$data eq "NULL"} {
            continue
        }
        set net [$data getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [[$net getFirstOutput] getInst] eq $inst} {
            continue
        }
        incr feed_buffers
        set buffer [odb::dbInst_create $block $buffer_master gather_feed_${pair}_$feed_buffers]
        set output [odb::dbNet_create $block gather_feed_${pair}_$feed_buffers]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $data disconnect
        $data connect $output
        $output setDoNotTouch 1
        $buffer setLocation [ord::microns_to_dbu [expr {($feed_left + $feed_right) / 2}]] [ord::microns_to_dbu $feed_bottom]
        $buffer setPlacementStatus PLACED
        $group addInst $buffer
    }
}
puts "feed buffers of the gathered copies over the spine row's macros: $feed_buffers"

# global placement
# each cell keeps free sites beside it, in this placement and its legalization, so that the router finds
# room for its pins: without them the router found more nets than tracks in the band between the
# channel mouths of pair 1 and the tag macros, and left 700 to 2,100 violations
set_placement_padding -global -left $::env(PARTITION_CELL_PADDING) -right $::env(PARTITION_CELL_PADDING)
global_placement -timing_driven -routability_driven -density $::env(PARTITION_DENSITY)

# electrical repair
estimate_parasitics -placement
repair_design
fill_groups
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup
fill_groups
detailed_placement
estimate_parasitics -placement
puts [format "worst slack after the RVT and LVT repair %.2f" [sta::worst_slack -max]]

# threshold swap on the worst ends
# SLVT may only replace cells on the worst share of the ends that still miss, so that the count stays
# bounded; the share is counted after and held to the limit
if {[sta::worst_slack -max] < 0} {
    unset_dont_use $::env(KIT_SLVT_CELLS)
    repair_timing -setup -sequence vt_swap -repair_tns $::env(PARTITION_SLVT_ENDS)
    set_dont_use $::env(KIT_SLVT_CELLS)
    detailed_placement
    estimate_parasitics -placement
    puts [format "worst slack after the SLVT swap %.2f" [sta::worst_slack -max]]
}

# second repair
# the first stops early while some ends look out of reach; with those brought nearer, sizing and
# buffering close what is left, without threshold swaps that would undo the SLVT cells
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -skip_vt_swap
    fill_groups
    detailed_placement
    estimate_parasitics -placement
}
check_placement -verbose

# supplies of the cells made in this stage
global_connect
save_stage 3_place

# reports at the slow corner with ideal clocks
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
write_scan_chains $reports/3_place_scan_chains.txt $::env(PARTITION_SCAN_CHAINS)
report_worst_slack -max
report_tns
report_wns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/3_place_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# utilization and SLVT share
if {[report_cell_mix] > $::env(PARTITION_SLVT_LIMIT)} {
    error "the SLVT share is over $::env(PARTITION_SLVT_LIMIT)%"
}
