source $::env(FLOW_DIR)/top_setup.tcl
source $::env(FLOW_DIR)/top_scan.tcl
source $::env(FLOW_DIR)/top_threshold.tcl
source $::env(FLOW_DIR)/top_ports.tcl
source $::env(FLOW_DIR)/top_buses.tcl
source $::env(FLOW_DIR)/top_lanes.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# drive strengths
# the top's nets are long and its own cells few, so repair takes no inverter or buffer under x6
set_dont_use {INVx1_* INVx2_* INVx3_* INVx4_* INVx5_* INVxp* BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_* HB*}

# wire estimate and the price of speed
# the top's long nets are routed on M4 and above, so placement and its repair use the M4 and M5 wire
# values that its report uses. its own cells cover about 1% of the core, so repair may spend area
# freely for speed.
set_wire_rc -signal -layers {M4 M5}
set_opt_config -area_per_period 20

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set halo $::env(TOP_PARTITION_HALO)

proc partition_box {index} {
    set box [[[ord::get_db_block] findInst u_partition$index] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

# regions
# a region keeps its cells inside its box, and the legalizer keeps every other cell out of it
proc make_region {name box cells} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts "region $name: [llength $cells] cells in $box"
}

# cells that stand in a region's box become its members
proc adopt_into_regions {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach region_box $boxes {
            lassign $region_box x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "regions: $adopted added cells adopted"
}

proc cells_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# cells on a net other than the given instance, supplies and macros aside
proc neighbours {net skip} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $skip && ![[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# the gates that a clamp enable copy drives before its clamps: the test mode override
proc enable_gates {register} {
    set found {}
    foreach iterm [$register getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [neighbours [$iterm getNet] $register] {
            if {![[$load getMaster] isSequential] && ![string match *clamp* [$load getName]] \
                && ![string match *input_gate* [$load getName]]} {
                lappend found $load
            }
        }
    }
    return $found
}

# spine
# a band along each partition's spine edge holds its other clamps, input gates and clock gate; the
# middle of the spine holds the data flow between the partitions
set spine_bottom [expr {[lindex [partition_box 4] 3] + $halo}]
set spine_top [expr {[lindex [partition_box 0] 1] - $halo}]
set flow_bottom [expr {$spine_bottom + $::env(TOP_BOUNDARY_BAND)}]
set flow_top [expr {$spine_top - $::env(TOP_BOUNDARY_BAND)}]

# clamps
# the clamps and input gates are the isolation between the rails, one gate on the always-on side for
# each bit, so no step may resize them, merge them into other logic or move their function elsewhere
set_dont_touch [get_cells -hierarchical {*u_input_gate/* *u_output_clamp/* *u_idle_clamp/*}]

# partition boundaries
# each partition's fetch clamps, input gates and port buffers stand in the always-on strip on its
# outer edge, over its own span: the cells on the partition's fetch pins and on its fetch ports.
# the cells on its other pins, its reset included, stand in its band of the spine.
set strip_cells {}
set band_cells {}
for {set index 0} {$index < 8} {incr index} {
    set partition [$block findInst u_partition$index]
    set fetch_cells {}
    set spine_cells {}
    foreach iterm [$partition getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[string match fetch_* $pin]} {
            lappend fetch_cells {*}[neighbours [$iterm getNet] $partition]
        } else {
            lappend spine_cells {*}[neighbours [$iterm getNet] $partition]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[string match fetch${index}_* [$bterm getName]]} {
            lappend fetch_cells {*}[neighbours [$bterm getNet] NULL]
        }
    }

    # band and strip registers
    # the copies of the reset and the rail controls, the bist and event registers and the miss buffer
    # stand in the band, the fetch port's clamp enable copies in the strip beside their clamps, each
    # with its test mode gate
    set boundary "^gen_boundary\\W+$index\\W+\\.u_boundary\\."
    lappend spine_cells {*}[cells_named "$boundary\(band_(?!miss_event)|bist_start_q|ctl_idle|reset_q|run_q|sleep_q\)"]
    lappend spine_cells {*}[cells_named "^u_miss_arbiter\\.gen_band\\W+$index\\W+\\."]
    foreach register [cells_named "$boundary\(open_q|fill_open_q\)"] {
        lappend spine_cells $register {*}[enable_gates $register]
    }
    foreach register [cells_named "$boundary\(fetch_open_q|data_open_q\)"] {
        lappend fetch_cells $register {*}[enable_gates $register]
    }

    # the miss event register samples the clamped fetch response beside its clamps; its one bit then
    # crosses to the counters in the spine with a cycle to itself
    lappend fetch_cells {*}[cells_named "${boundary}band_miss_event"]
    dict set strip_cells $index [lsort -unique $fetch_cells]
    dict set band_cells $index [lsort -unique $spine_cells]
}

# strips and bands
# the regions stand before global placement, so that the timing-driven placement sees each clamp,
# gate and register where it will stay. the buffers that the repairs add are taken into the region
# they stand in before each legalization, since the legalizer keeps every other cell out of a region.
for {set index 0} {$index < 8} {incr index} {
    lassign [partition_box $index] west south east north
    if {$index < 4} {
        make_region fetch$index [list $west [expr {$north + $halo}] $east $die_height] [dict get $strip_cells $index]
        make_region boundary$index [list $west $flow_top $east $spine_top] [dict get $band_cells $index]
    } else {
        make_region fetch$index [list $west 0 $east [expr {$south - $halo}]] [dict get $strip_cells $index]
        make_region boundary$index [list $west $spine_bottom $east $flow_bottom] [dict get $band_cells $index]
    }
}

# logic boxes
# the miss arbiter's centre stage, its queues, compares and pick, is one block of logic whose paths
# take most of a cycle in gates alone, and so are the pending table and the fill lookup. synthesis names
# only their registers, so their gates are found as the fan-in of those registers back to other
# registers, and each block stands in one box with its gates. with only the pick's registers boxed,
# placement spread the queues and compares some 300 um along the spine, and the compares' wires took
# about 100 ps.
proc fanin_gates {registers} {
    set found {}
    set queue {}
    foreach register $registers {
        foreach iterm [$register getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin ni {SI SE CLK} && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL" || [dict exists $found $inst]} continue
        dict set found $inst 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    dict keys $found
}

# the free registers among those given, with their fan-in gates
proc with_fanin {registers} {
    set free {}
    foreach inst $registers {
        if {[$inst getGroup] eq "NULL"} {
            lappend free $inst
        }
    }
    concat $free [fanin_gates $free]
}

proc cells_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# a block of logic in a box of its own, east edge given: its registers and their fan-in gates not yet in
# a region, sized for the given density (TOP_LOGIC_DENSITY unless another is named); returns the box's
# west edge
proc logic_box {name registers east {density ""}} {
    upvar flow_bottom bottom flow_top top
    if {$density eq ""} {
        set density $::env(TOP_LOGIC_DENSITY)
    }
    set cells [with_fanin $registers]
    set area [cells_area $cells]
    set width [expr {$area / $density / ($top - $bottom)}]
    set west [expr {$east - $width}]
    puts [format "%s: %d cells, %.0f um2, a box %.1f um wide" $name [llength $cells] $area $width]
    make_region $name [list $west $bottom $east $top] $cells
    return $west
}

# data flow
# the l2 port registers at the west end (the request queue and its line register stay free to sit by
# the table) with the gates on its ports, the fill relay between the port and the centre, the fill
# lookup and broadcast registers and the table's allocation register at the centre, the miss
# arbiter's centre stage on its west side and the reset synchronizer and rail sequencer on its east
# side, from where they reach every band, and the two texture stages where the spans fit the port
# budgets. the boxes are kept small, so that the repeaters between them spread along the spine.
proc flow_box {centre half_width} {
    upvar flow_bottom bottom flow_top top die_width width
    set west [expr {max(0.0, $centre - $half_width)}]
    set east [expr {min($width, $centre + $half_width)}]
    list $west $bottom $east $top
}
set l2_cells [cells_named {^u_l2_port\.(port_|l2_req_valid|credit\$|fill_|u_port_gate|u_fill_gate)}]
foreach bterm [$block getBTerms] {
    if {[string match l2_* [$bterm getName]]} {
        lappend l2_cells {*}[neighbours [$bterm getNet] NULL]
    }
}
make_region l2_port [flow_box 0 40] [lsort -unique $l2_cells]
make_region fill_relay [flow_box [expr {$die_width * $::env(TOP_FILL_RELAY_X)}] 15] \
    [cells_named {^u_l2_port\.(relay_|u_relay_gate)}]
set centre_cells [with_fanin [cells_named {^(u_fill_broadcast\.|u_l2_port\.(allocated_|u_allocated_gate))}]]
set centre_half [expr {max(20.0, [cells_area $centre_cells] / $::env(TOP_LOGIC_DENSITY) / ($flow_top - $flow_bottom) / 2)}]
make_region centre [flow_box [expr {$die_width / 2}] $centre_half] $centre_cells
# the pending table with the l2 port's request queue stands west of the centre box, where both the
# arbiter's grant and the fill lookup reach it, and the arbiter west of the table
set table_west [logic_box pending_table [concat [cells_named {^u_pending_table\.}] [cells_named {^u_l2_port\.}]] \
    [expr {$die_width / 2 - $centre_half - 1}] $::env(TOP_TABLE_DENSITY)]
logic_box miss_arbiter [cells_named {^u_miss_arbiter\.(?!gen_band)}] [expr {$table_west - 1}]
make_region control [flow_box [expr {$die_width / 2 + $centre_half + 15}] 12] \
    [cells_named {^(u_rail_sequencer\.|u_reset_sync/)}]
# the ring's clk-domain registers take the events of all eight partitions, so they stand by the centre,
# east of the control box; left free, placement put them a quarter of the die from the west edge, about
# 1,000 um of wire from the east partitions' miss event registers
make_region ring_registers [flow_box [expr {$die_width / 2 + $centre_half + 45}] 15] [cells_named {^u_ring_registers\.}]
# the texture stages' registers stand on their lanes in two channels (flow/top_lanes.tcl), held
# there while the cells around them are spread; the stage-2 clock gate stands in the spine at its
# channel, between the registers that it clocks north and south of it, in the band along the north
# row between two partitions' boundary regions, clear of the fill relay's box
place_texture_registers
set stage2_channel [texture_channel $::env(TOP_TEXTURE_STAGE2_X)]
make_region texture_stage2 [list [expr {$stage2_channel - 3.5}] $flow_top [expr {$stage2_channel + 3.5}] $spine_top] \
    [cells_named {^u_texture_pipe\.u_stage2_gate}]

# channels
# the channels between partitions are blocked while the cells are spread, so that every cell outside the
# strips and bands stands in the spine. left free, the spreading put texture and fill broadcast cells
# into the channels, and the repairs that followed strung their repeaters through the channels and along
# the strips, up to 170 um off the spine and back (a 700 um texture span ran through 19 repeaters). the
# blocks go before the repairs, so that the legalizer may still settle cells from a full stretch of the
# spine at the channel mouths beside it.
set channel_blocks {}
foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        lassign [partition_box $west] west_west south west_east north
        lassign [partition_box $east] east_west
        if {$west < 4} {
            set north $die_height
        } else {
            set south 0
        }
        lappend channel_blocks [odb::dbBlockage_create $block \
            [ord::microns_to_dbu $west_east] [ord::microns_to_dbu $south] \
            [ord::microns_to_dbu $east_west] [ord::microns_to_dbu $north]]
    }
}
puts "channels: [llength $channel_blocks] blocked while the cells are placed"

# cells of no region that the spreading left outside the spine (the buffers that timing-driven placement
# adds stand where it made them) go to the nearest point of the spine before the repairs, unless they
# reach a strip's cells through other such cells, as the buffers of the clamp enables do
proc into_spine {bottom top} {
    set low [ord::microns_to_dbu $bottom]
    set high [ord::microns_to_dbu $top]
    set outside {}
    set queue {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            if {[string match fetch* [$group getName]]} {
                lappend queue $inst
            }
            continue
        }
        lassign [$inst getLocation] x y
        if {$y < $low || $y + [[$inst getMaster] getHeight] > $high} {
            dict set outside $inst 1
        }
    }
    set kept {}
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > 64} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $outside $neighbour] && ![dict exists $kept $neighbour]} {
                    dict set kept $neighbour 1
                    lappend queue $neighbour
                }
            }
        }
    }
    set moved 0
    foreach inst [dict keys $outside] {
        if {[dict exists $kept $inst]} continue
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {min(max($y, $low), $high - [[$inst getMaster] getHeight])}]
        incr moved
    }
    puts "spine: $moved cells moved in from outside it, [dict size $kept] left beside the strips"
}

# first placement for the scan order
# a quick placement without timing gives every flop a place; the chains and the scan enable tree are
# then built by location, and the timed placement below starts again with them in
global_placement -density $::env(TOP_PLACE_DENSITY)
stitch_top_chains $::env(TOP_SCAN_COLUMN)
build_scan_enable_tree $::env(TOP_SCAN_ENABLE_BUFFER) $::env(TOP_SCAN_ENABLE_FANOUT)

# switched outputs
# each partition output reaches its clamp over one net, which no repair may buffer: a buffer there would
# stand on the always-on rail with its input unpowered while the rail is off. its hold and load are
# repaired after the clamp.
set switched 0
set shared {}
for {set index 0} {$index < 8} {incr index} {
    foreach iterm [[$block findInst u_partition$index] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set loads [neighbours $net [$iterm getInst]]
        if {[llength $loads] != 1 || ![string match *clamp* [[lindex $loads 0] getName]] || [llength [$net getBTerms]]} {
            lappend shared [plain_name $net]
        }
        set_dont_touch [get_nets [plain_name $net]]
        incr switched
    }
}
puts "switched outputs: $switched nets kept as they are, [llength $shared] of them reach more than one clamp"
if {[llength $shared]} {
    error "partition outputs that reach more than their clamp: [join [lrange $shared 0 9] {, }]"
}

# global placement
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)
into_spine $flow_bottom $flow_top
foreach blockage $channel_blocks {
    odb::dbBlockage_destroy $blockage
}
release_texture_registers
restitch_top_chains $::env(TOP_SCAN_COLUMN)

# clamps at their pins
# the net from a partition output to its clamp can't be buffered, so its slew is the partition's driver
# over that net alone. timing-driven placement drew some clamps along their band toward their loads,
# which put 0.335 ns on their inputs against 0.32. each clamp goes to the point of its region nearest
# its partition pin, and the legalizer settles it there.
set moved 0
for {set index 0} {$index < 8} {incr index} {
    set partition [$block findInst u_partition$index]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set clamp [lindex [neighbours $net $partition] 0]
        if {$clamp eq "" || [$clamp getGroup] eq "NULL"} continue
        set box [lindex [[[$clamp getGroup] getRegion] getBoundaries] 0]
        set pin [$iterm getBBox]
        set width [[$clamp getMaster] getWidth]
        set height [[$clamp getMaster] getHeight]
        set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
        set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        if {abs([$pin yMin] - [$box yMin]) < abs([$pin yMin] - [$box yMax])} {
            set y [$box yMin]
        } else {
            set y [expr {[$box yMax] - $height}]
        }
        $clamp setLocation $x $y
        incr moved
    }
}
puts "clamps: $moved moved to their partition pins"

# partition clock enables
# the tree stage puts each partition's clock gate in its band at the partition's clock pin, and the
# gate's clock comes early, by the partition's own tree delay, so its enable has well under a cycle
# from the band register that runs the clock. that register and its test mode gate stand at the pin
# too: left to placement, band 1's register stood 153 um and its gate 264 um from the clock gate along
# the band, and the enable missed by 119 ps (run c2)
set moved 0
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
for {set index 0} {$index < 8} {incr index} {
    set partition [$block findInst u_partition$index]
    set box [[$partition findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$partition getOrient] eq "MX"} {
        set y [expr {[$box yMin] - [ord::microns_to_dbu $halo] - 2 * $row_height}]
    } else {
        set y [expr {[$box yMax] + [ord::microns_to_dbu $halo] + $row_height}]
    }
    foreach register [cells_named "^gen_boundary\\W+$index\\W+\\.u_boundary\\.run_q"] {
        foreach cell [concat $register [enable_gates $register]] {
            $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
            incr moved
        }
    }
}
puts "clock enables: $moved cells moved to their partitions' clock pins"

# port buffers
# added once the cells are placed, so that placement's own repair doesn't take them out again
buffer_ports -inputs -outputs

# clamp outputs
# a clamp that is kept as it is can't have its output net buffered, and the port buffering leaves
# its ports alone, so each clamp gets one buffer of its own beside it, which repair may size and
# extend. a clamp that drives a port alone (the fetch responses, the scan outputs) has no load pin to
# buffer before, and gets the port's buffer after it
set clamp_buffers 0
foreach cell [cells_named {(u_output_clamp/gen_and|u_idle_clamp/gen_or)\.}] {
    foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$cell getLocation] x y
        set load_pins [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == input"]
        if {[llength $load_pins] == 0} continue
        insert_buffer -buffer_cell $::env(TOP_CLAMP_BUFFER) -load_pins $load_pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clamp_buffer -net_name clamp_net
        incr clamp_buffers
    }
}
puts "clamps: $clamp_buffers output buffers"
buffer_bare_ports $::env(TOP_CLAMP_BUFFER)

# long buses
# the texture spans run on their lanes, and the fill broadcast gets even chains of repeaters along the
# spine, kept as they are from here on
rebuild_texture_lanes $::env(TOP_LANE_REPEATER) $::env(TOP_BUS_RECEIVER)
# the rail handshake and the resets reach their synchronizers at the centre from the edge: in run t6
# the rail-good input missed its 600 ps bound by 0.14 ps in shift
foreach port {pwr_* rst_n ring_rst_n} {
    rebuild_port_buses $port $::env(TOP_BUS_REPEATER) $::env(TOP_BUS_SPACING) $::env(TOP_BUS_GROUP)
}
# the rail acknowledge runs back from the sequencer to the west edge under a 666 ps bound
rebuild_output_port_buses pwr_sleep_ack $::env(TOP_BUS_REPEATER) $::env(TOP_BUS_SPACING) $::env(TOP_BUS_GROUP)
rebuild_register_buses {^u_fill_broadcast\.broadcast_} $::env(TOP_BUS_REPEATER) $::env(TOP_BUS_SPACING) $::env(TOP_BUS_GROUP)
# the miss event registers stand in the strips and feed the ring's registers in the spine, through the
# channels
rebuild_strip_registers {^gen_boundary\W+[0-9]\W+\.u_boundary\.band_miss_event} $::env(TOP_BUS_REPEATER) $::env(TOP_BUS_SPACING)
# the other nets between the spine and a strip's registers and gates
rebuild_crossing_nets $spine_bottom $spine_top $::env(TOP_BUS_REPEATER) $::env(TOP_BUS_SPACING) 60

# electrical repair
# the fill broadcast, the texture spans and the clamp enables run several hundred um, so wires are
# cut into repeated pieces of at most the repeater spacing
estimate_parasitics -placement
repair_design -max_wire_length $::env(TOP_MAX_WIRE)
adopt_into_regions
detailed_placement
collapse_buffer_clumps $::env(TOP_CLUMP_REACH)
adopt_into_regions
detailed_placement

# timing repair
# a register named in TOP_DIE_WIDE_SOURCES reaches registers, clamps and input gates across the whole
# die, where no buffering meets a cycle. its paths are left out of this session while the repair works
# on the paths that it can close, and are timed again for the reports.
set die_wide_sources [get_cells -quiet $::env(TOP_DIE_WIDE_SOURCES)]
if {[llength $die_wide_sources]} {
    set_false_path -from $die_wide_sources
}
estimate_parasitics -placement
repair_setup_in_two_steps -repair_tns 100
if {[llength $die_wide_sources]} {
    unset_path_exceptions -from $die_wide_sources
}

adopt_into_regions

detailed_placement
collapse_buffer_clumps $::env(TOP_CLUMP_REACH)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_bare_ports

save_stage 3_place
