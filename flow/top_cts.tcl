source $::env(FLOW_DIR)/top_corners.tcl
source $::env(FLOW_DIR)/top_nets.tcl
source $::env(FLOW_DIR)/top_ports.tcl
source $::env(FLOW_DIR)/top_clock_balance.tcl
source $::env(FLOW_DIR)/top_scan.tcl
set block [ord::get_db_block]
set halo $::env(TOP_PARTITION_HALO)
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# regions
# the strips, bands and data flow boxes have placed their cells; from here on they would only keep
# the cells that repair adds out of the strips, far from the clamps and ports they serve, so they go
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# partition clock gates
# each partition's gate stands in its spine band right at the partition's clock pin, the middle of the
# spine edge, so that the gated net is a stub and the tree reaches the pin through the gate alone
foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock]} continue
    set pin [$partition findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$gate getMaster] getWidth] / 2}]
    if {[$partition getOrient] eq "MX"} {
        set y [expr {[$box yMin] - [ord::microns_to_dbu [expr {$halo + $row_height}]]}]
    } else {
        set y [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "clock gate [$gate getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] for [$partition getName]"
}
detailed_placement

# clock trees
# clk enters the south edge in the channel between partitions 5 and 6, so its buffered trunk climbs that
# channel to the spine centre and the tree spreads east and west along the spine. each partition's clock
# pin is a sink whose own tree delay comes from its timing view, so the tree balances the partitions'
# registers against the top's own.
clock_tree_synthesis -root_buf $::env(TOP_CLOCK_ROOT_BUFFER) -buf_list $::env(TOP_CLOCK_BUFFERS) \
    -max_skew $::env(TOP_CLOCK_MAX_SKEW)
detailed_placement

# trunk
# the buffers from the clock port to the tree's first branch, with their places
set net [[$block findBTerm clk] getNet]
while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} break
    set buffer [lindex $loads 0]
    lassign [$buffer getLocation] x y
    puts [format "clock trunk: %s (%s) at %.1f %.1f" [$buffer getName] [[$buffer getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set net [[$buffer findITerm Y] getNet]
}
puts "clock trunk: first branch drives [llength $loads] pins"

# constraints on the built tree
# the port delays count from the registers' mean clock arrival once the tree stands
set clock_tree_built 1
read_top_sdc

# wires of a global route
# the tree is built on estimates by placement, under which the top's registers come about 130 ps
# earlier than on the routes; the balance below and the repair go by the routes
keep_buses_high
set_routing_capacity
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
refresh_port_budgets
report_clock_skew -corner slow
report_clock_skew -corner fast
report_stage_slack 4_cts_before_repair

# partition clock balance
# each partition's registers are to be clocked with the top's at their mean arrival, at the slow corner.
# the registers in a partition come the partition's least tree delay after its clock pin, as its timing
# view gives it. a partition that comes earlier gets a chain of delay buffers in front of its clock gate.
# the aim is TOP_PARTITION_CLOCK_LEAD before the mean: the tree's wires are estimated here, and the
# extracted wires take the top's registers further forward than a partition's pin, whose path ends in
# delay cells and the clock gate
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    expr {($early + $late) / 2}
}

proc partition_tree_delay {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set at [string first {min_clock_tree_path} $text [string first {pin("clk")} $text]]
    regexp -start $at {values\("([^"]*)"\)} $text -> values
    tcl::mathfunc::min {*}[split $values ,]
}

set tree_delay [partition_tree_delay $::env(TOP_PARTITION_SLOW_LIB)]
set mean [mean_clock_arrival clk slow]
global_route -start_incremental
foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock]} continue
    set name [$partition getName]
    set pin [get_pins $name/clk]
    set gate [[[[$partition findITerm clk] getNet] getFirstOutput] getInst]
    while {![string match ICG* [[$gate getMaster] getName]]} {
        set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
    }
    set gate_clock [get_pins [plain_name $gate]/CLK]
    lassign [$gate getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set early [expr {$mean - $::env(TOP_PARTITION_CLOCK_LEAD) - [clock_arrival $pin slow] - $tree_delay}]
    set cells 0
    set step 0
    while {$early > $step / 2 && $cells < $::env(TOP_CLOCK_DELAY_MAX)} {
        set before [clock_arrival $pin slow]
        insert_buffer -buffer_cell $::env(TOP_CLOCK_DELAY_CELL) -load_pins $gate_clock -location $location \
            -buffer_name partition_clock_delay -net_name partition_clock_delay
        set step [expr {[clock_arrival $pin slow] - $before}]
        set early [expr {$early - $step}]
        incr cells
    }
    puts [format "clock balance: %s, %d delay cells, its registers %.1f ps from the top's mean" $name $cells \
        [expr {-$early - $::env(TOP_PARTITION_CLOCK_LEAD)}]]
}

# clock branch balance (flow/top_clock_balance.tcl)
balance_clock_tree $::env(TOP_CLOCK_BALANCE) $::env(TOP_CLOCK_MOVE_REACH) $::env(TOP_CLOCK_DELAY_CELL) \
    $::env(TOP_CLOCK_DELAY_MAX) $::env(TOP_CLOCK_FAST_LATE)

# port register balance
# the registers on port paths are to be clocked within 5% of the period (33.3 ps) of the registers' mean
# arrival, at every corner. the tree builder leaves a few of them early: in run t6 the clamp enable
# copies in the strips (fetch_open_q, data_open_q) came about 60 ps before the mean, since their
# branches along the die edges are shorter than the spine's. a register that comes too early gets delay
# cells on its own clock pin, one at a time; a late one can't be mended here and is only reported.
# a register that launches to an output, or to both sides, is brought within TOP_PORT_EARLY_AIM of the
# mean. one that only captures from an input is left early, down to TOP_PORT_INPUT_AIM before the mean:
# the input's hold budget of 0 counts from the mean arrival, and the sign-off timing takes the on-chip
# derates of both clock paths in full there (no common path is credited against a port's reference
# pin), so every ps that the register comes after the mean is a ps of hold delay on the input, which
# the delay cells give at about three times that at the slow corner. in run t7e one delay cell took the
# fill port's registers from 12 ps before the mean to 10 ps after it.
proc port_registers {} {
    set block [ord::get_db_block]
    set sides {}
    # the scan and test ports are held by case analysis or false in the functional mode, and the scan
    # enable reaches every flop, so they don't count
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match scan_* [get_full_name $port]] && [get_full_name $port] ne "test_mode"} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    foreach side {input output} pins [list [get_fanout -from $inputs -endpoints_only -flat] \
                                           [get_fanin -to $outputs -startpoints_only -flat]] {
        foreach pin $pins {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            # flip-flops only: a clock gate's clock pin stands above its branch, not at a register
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] \
                || [string match ICG* [[$inst getMaster] getName]]} continue
            set name [$inst getName]
            if {[dict exists $sides $name] && [lindex [dict get $sides $name] 1] ne $side} {
                dict set sides $name [list $inst both]
            } else {
                dict set sides $name [list $inst $side]
            }
        }
    }
    dict values $sides
}

set mean [mean_clock_arrival clk slow]
set fast_mean [mean_clock_arrival clk fast]
set delayed 0
set late 0
set registers [port_registers]


foreach entry $registers {
    lassign $entry register side
    set aim [expr {$side eq "input" ? $::env(TOP_PORT_INPUT_AIM) : $::env(TOP_PORT_EARLY_AIM)}]
    set clock_pin [$register findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set pin [get_pins [plain_name $register]/CLK]
    # registers of clk alone; the ring's registers have a clock and a mean of their own
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r } $text]} continue
    set arrival [clock_arrival $pin slow]
    if {$arrival > $mean + $::env(TOP_PORT_EARLY_AIM)} {
        incr late
        puts [format "port balance: %s (%s) late by %.1f ps" [plain_name $register] $side [expr {$arrival - $mean}]]
        continue
    }
    lassign [$register getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set before $arrival
    set cells 0
    # the delay cells and the tree's buffers scale apart between the corners: in run t7e a band's clamp
    # enable that its cells brought to the mean at the slow corner stood 36.9 ps after it at the fast
    # one. a cell that puts the register later than TOP_PORT_FAST_LATE after the fast corner's mean is
    # taken out again, and the register stays as it was
    while {$arrival < $mean - $aim && $cells < $::env(TOP_CLOCK_DELAY_MAX)} {
        set cell [insert_buffer -buffer_cell $::env(TOP_CLOCK_DELAY_CELL) -load_pins $pin -location $location \
            -buffer_name port_clock_delay -net_name port_clock_delay]
        set fast_late [expr {[clock_arrival $pin fast] - $fast_mean}]
        if {$fast_late > $::env(TOP_PORT_FAST_LATE)} {
            set cell [[ord::get_db_block] findInst [get_full_name $cell]]
            set input [[$cell findITerm A] getNet]
            set output [[$cell findITerm Y] getNet]
            $clock_pin disconnect
            $clock_pin connect $input
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            puts [format "port balance: %s, a delay cell would put it %.1f ps after the mean at the fast corner" \
                [plain_name $register] $fast_late]
            set arrival [clock_arrival $pin slow]
            break
        }
        set arrival [clock_arrival $pin slow]
        incr cells
    }
    if {$cells} {
        incr delayed
        puts [format "port balance: %s (%s), %d delay cells, from %.1f to %.1f ps off the mean" \
            [plain_name $register] $side $cells [expr {$before - $mean}] [expr {$arrival - $mean}]]
    }
}
puts [format "port balance: %d port registers, mean %.1f ps at the slow corner, %d delayed, %d late" \
    [llength $registers] $mean $delayed $late]

# scan chains by clock leaf (flow/top_scan.tcl), on the balanced tree
restitch_built_chains $::env(TOP_SCAN_COLUMN) leaf_order
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
refresh_port_budgets
report_clock_skew -corner slow
report_clock_latency -include_internal_latency
report_stage_slack 4_cts_balanced

# timing repair
# setup at the slow corner, hold at the fast one with a margin for the routed wires. while some paths
# miss by far, repair takes them as out of reach and trades the others' slack for area by downsizing,
# so it sizes up only. hold is repaired where setup already misses too, since a hold miss holds at any
# clock period.
global_route -start_incremental
set port_buffers [keep_port_buffers]
without_die_wide_paths {
    repair_setup_in_two_steps -repair_tns 100 -skip_size_down
    repair_hold_before_route
}
release_port_buffers $port_buffers
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_stage_slack 4_cts

save_stage 4_cts
