# texture lanes
# the texture bus crosses the partitions on M6 and M7, with its registers and repeaters in top area. each
# of its bits has a lane: one horizontal M6 height over a row of partitions, on which its input pin, its
# stage-1 register in one channel, a repeater in the middle channel, its stage-2 register in another
# channel and its output pin all stand. every span is then one straight wire over a partition between
# two cells in the channels or the edge columns, on layers that the partitions leave free, and the
# spine keeps its tracks for the fill broadcast and the miss path. along the spine the 513 wires of
# each span ran through repeaters every 110 um, changed layer every few um, and took about 1 ps per um
# at the routed top (runs t15 to t23).

# the bits of the bus, found from the ports: valid first, then the data bits in order
proc texture_bits {} {
    set indices {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^tex_in_data\[(\d+)\]$} [$bterm getName] -> index]} {
            lappend indices $index
        }
    }
    if {![llength $indices]} {
        error "texture lanes: no tex_in_data port"
    }
    concat valid [lmap index [lsort -integer $indices] { format "data\[%d\]" $index }]
}

# the M6 tracks of the kit, as {offset pitch} in um
proc texture_track_grid {} {
    set file [open $::env(KIT_TRACKS)]
    set text [read $file]
    close $file
    if {![regexp {make_tracks M6 [^\n]*-y_offset ([0-9.]+) -y_pitch ([0-9.]+)} $text -> offset pitch]} {
        error "texture lanes: no M6 tracks in $::env(KIT_TRACKS)"
    }
    list $offset $pitch
}

# the lane of each bit, as a dict from the bit's name (valid, data[N]) to its height in um. the first
# half of the bits, valid first, take the north row and the rest the south row, each from the spine
# outward, evenly over the row's height less a margin at either edge, on M6 tracks.
proc texture_lanes {} {
    set block [ord::get_db_block]
    set rows {}
    foreach inst [$block getInsts] {
        if {![regexp {^u_partition(\d+)$} [$inst getName] -> index]} continue
        set box [$inst getBBox]
        set row [expr {$index < 4 ? "north" : "south"}]
        dict set rows $row [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
    if {[dict size $rows] != 2} {
        error "texture lanes: partitions in [dict size $rows] rows, two expected"
    }
    lassign [texture_track_grid] offset pitch
    set margin $::env(TOP_TEXTURE_LANE_MARGIN)
    set bits [texture_bits]
    set north_count [expr {([llength $bits] + 1) / 2}]
    set lanes {}
    foreach row {north south} part [list [lrange $bits 0 [expr {$north_count - 1}]] [lrange $bits $north_count end]] {
        lassign [dict get $rows $row] low high
        set step [expr {($high - $low - 2 * $margin) / [llength $part]}]
        set index 0
        foreach bit $part {
            set from_spine [expr {$margin + ($index + 0.5) * $step}]
            set y [expr {$row eq "north" ? $low + $from_spine : $high - $from_spine}]
            set track [expr {round(($y - $offset) / $pitch)}]
            dict set lanes $bit [expr {$offset + $track * $pitch}]
            incr index
        }
    }
    return $lanes
}

# the centre (um) of the channel between partitions nearest the given share of the die width
proc texture_channel {share} {
    set die [[ord::get_db_block] getDieArea]
    set target [expr {$share * [ord::dbu_to_microns [$die dx]]}]
    set best ""
    foreach centre [lrange [bus_channels] 1 end-1] {
        if {$best eq "" || abs($centre - $target) < abs($best - $target)} {
            set best $centre
        }
    }
    if {$best eq ""} {
        error "texture lanes: no channel between partitions"
    }
    return $best
}

# the stage registers of each bit, as a dict from stage (stage1, out) to a dict from bit to instance
proc texture_registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        # the database may keep the brackets of a bit's name escaped
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^u_texture_pipe\.(stage1|out)_(valid|data\[\d+\])(\$|$)} $name -> stage bit]} {
            if {[dict exists $found $stage $bit]} {
                error "texture lanes: two registers for $stage $bit"
            }
            dict set found $stage $bit $inst
        }
    }
    return $found
}

# the site row under a point, as {x_min x_max y orientation} in dbu, from a dict of rows by height
proc texture_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient]]
    }
    return $rows
}

# a stage register takes the scan flop of TOP_TEXTURE_REGISTER_SIZE in its own flavour, before the tree
# is built, so that the tree balances it as it stays: the output span's register drives its inverter and
# the next flop's scan input, and at x1 it took 142 ps from clock to output with 135 ps of slew (run l1),
# of a span that has 316 ps less the derates of two clock paths
proc texture_register_size {inst} {
    set size $::env(TOP_TEXTURE_REGISTER_SIZE)
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFHx)([0-9])(_ASAP7_75t_[A-Z]+)$} $master -> stem drive flavour] || $drive >= $size} return
    set bigger [[ord::get_db] findMaster $stem$size$flavour]
    if {$bigger eq "NULL"} {
        error "texture lanes: no cell $stem$size$flavour"
    }
    $inst swapMaster $bigger
}

# each stage register goes onto its lane in its stage's channel, on the row under the lane, in the
# middle of the channel's piece of that row clear of the row's tap cells, and is held there (FIRM) while
# the cells around it are spread. run once the partitions and taps stand, before global placement.
proc place_texture_registers {} {
    set block [ord::get_db_block]
    set lanes [texture_lanes]
    set registers [texture_registers]
    set rows [texture_rows]
    set row_heights [lsort -integer [dict keys $rows]]
    # tap cells by row
    set taps {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set placed 0
    foreach {stage share} [list stage1 $::env(TOP_TEXTURE_STAGE1_X) out $::env(TOP_TEXTURE_STAGE2_X)] {
        set centre [ord::microns_to_dbu [texture_channel $share]]
        dict for {bit y} $lanes {
            if {![dict exists $registers $stage $bit]} {
                error "texture lanes: no $stage register for bit $bit"
            }
            set inst [dict get $registers $stage $bit]
            texture_register_size $inst
            set width [[$inst getMaster] getWidth]
            set lane [ord::microns_to_dbu $y]
            # the row whose span holds the lane and the channel's centre
            set chosen ""
            foreach height $row_heights {
                if {$height > $lane} break
                foreach row [dict get $rows $height] {
                    lassign $row x0 x1 y0 y1 orientation
                    if {$lane < $y1 && $centre > $x0 && $centre < $x1} {
                        set chosen $row
                    }
                }
            }
            if {$chosen eq ""} {
                error "texture lanes: no row under bit $bit at [ord::dbu_to_microns $centre], $y um"
            }
            lassign $chosen x0 x1 y0 y1 orientation
            set x [expr {$x0 + (($centre - $width / 2 - $x0) / $site_width) * $site_width}]
            # step past any tap cell in the way
            if {[dict exists $taps $y0]} {
                foreach tap [lsort -integer -index 0 [dict get $taps $y0]] {
                    lassign $tap tx0 tx1
                    if {$x < $tx1 && $x + $width > $tx0} {
                        set x [expr {$x0 + (($tx1 - $x0 + $site_width - 1) / $site_width) * $site_width}]
                    }
                }
            }
            if {$x + $width > $x1} {
                error "texture lanes: no room for $stage $bit in the row at [ord::dbu_to_microns $y0] um"
            }
            $inst setOrient $orientation
            $inst setLocation $x $y0
            $inst setPlacementStatus FIRM
            incr placed
        }
    }
    puts "texture lanes: $placed stage registers on their lanes"
}

# the registers are free again once the cells around them are spread, so that later legalization may
# settle cells that repairs resize or add beside them
proc release_texture_registers {} {
    set count 0
    dict for {stage bits} [texture_registers] {
        dict for {bit inst} $bits {
            $inst setPlacementStatus PLACED
            incr count
        }
    }
    puts "texture lanes: $count stage registers released"
}

# keeps a repeater and the net it drives as they are
proc texture_keep {inst} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

# an inverter that stands alone before a register's input moves beside that register, so that the lane
# ends at the register (in run l1 the inverters before the stage-2 registers stood in the spine)
proc texture_settle_receivers {loads} {
    set moved 0
    foreach load $loads {
        set inst [$load getInst]
        if {![bus_is_inverter $inst] || [$inst isDoNotTouch]} continue
        set receivers [bus_loads [[$inst findITerm Y] getNet]]
        if {[llength $receivers] != 1} continue
        set register [[lindex $receivers 0] getInst]
        if {![[$register getMaster] isSequential]} continue
        lassign [$register getLocation] x y
        $inst setLocation [expr {max(0, $x - [[$inst getMaster] getWidth])}] $y
        incr moved
    }
    return $moved
}

# a receiver at the end of a lane: one buffer before the lane's loads, at their middle, kept as it is;
# returns the pins that the lane now ends at. the lane's wire ends at the receiver, whose own output
# drives the loads over a few um with a sharp edge: in run l1 a lane's 146 ps slew at a stage-1
# register's input cost 64 ps of setup time, and 316 ps at the stage-2 clock gate's enable 99 ps.
# the net from the receiver to the loads stays free for hold repair.
proc texture_receive {cell loads} {
    set placed [lmap load $loads { concat [bus_pin_place $load] [list $load] }]
    set inst [bus_insert $cell $loads [bus_centroid $placed]]
    $inst setDoNotTouch 1
    list [$inst findITerm A]
}

# a port's buffer at its pin, inside the core, on the lane
proc texture_at_edge {inst bterm y} {
    set core [[ord::get_db_block] getCoreArea]
    lassign [bus_pin_place $bterm] px
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max([ord::microns_to_dbu $px] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    $inst setLocation $x [ord::microns_to_dbu $y]
}

# the spans of each bit. the input port's buffer, at the east edge on the lane, becomes a repeater and
# drives the stage-1 register's receiver over the lane. each register drives a repeater beside it (past
# an inverter that stands alone on its output, which moves beside it first); the stage-1 repeater drives
# a repeater in the middle channel on the lane, which drives the receiver of the stage-2 register and,
# for the valid bit, of the stage-2 clock gate; the stage-2 repeater drives the output port's buffer at
# the west edge on the lane. the buffers that stood on these nets are taken out, and the repeaters,
# receivers and lane nets are kept as they are; the nets from a register to its repeater and from a
# receiver to its loads stay free for hold and scan repairs.
proc rebuild_texture_lanes {cell receiver} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "texture lanes: no cell $cell"
    }
    set lanes [texture_lanes]
    set registers [texture_registers]
    set middle [texture_channel [expr {($::env(TOP_TEXTURE_STAGE1_X) + $::env(TOP_TEXTURE_STAGE2_X)) / 2.0}]]
    set die [$block getDieArea]
    set repeaters 0
    set settled 0
    set lane_nets {}
    dict for {bit y} $lanes {
        # input span
        set bterm [$block findBTerm tex_in_$bit]
        set buffer ""
        foreach iterm [bus_loads [$bterm getNet]] {
            if {[bus_is_buffer [$iterm getInst]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            error "texture lanes: tex_in_$bit has no port buffer"
        }
        $buffer swapMaster $master
        texture_at_edge $buffer $bterm $y
        lassign [bus_fanout [[$buffer findITerm Y] getNet]] buffers loads
        bus_remove $buffers
        lassign [bus_fanout [[$buffer findITerm Y] getNet]] buffers loads
        incr settled [texture_settle_receivers $loads]
        texture_receive $receiver $loads
        texture_keep $buffer
        lappend lane_nets [[$buffer findITerm Y] getNet]

        # middle span
        set driver [bus_register_driver [dict get $registers stage1 $bit]]
        lassign [bus_fanout [$driver getNet]] buffers loads
        bus_remove $buffers
        lassign [bus_fanout [$driver getNet]] buffers loads
        incr settled [texture_settle_receivers $loads]
        set loads [texture_receive $receiver $loads]
        set far [bus_insert $cell $loads [list $middle $y]]
        set launch [bus_insert $cell [list [$far findITerm A]] [bus_pin_place $driver]]
        texture_keep $far
        texture_keep $launch
        lappend lane_nets [[$far findITerm Y] getNet] [[$launch findITerm Y] getNet]
        incr repeaters 2

        # output span
        set driver [bus_register_driver [dict get $registers out $bit]]
        lassign [bus_fanout [$driver getNet]] buffers loads
        bus_remove $buffers
        lassign [bus_fanout [$driver getNet]] buffers loads
        set launch [bus_insert $cell $loads [bus_pin_place $driver]]
        texture_keep $launch
        lappend lane_nets [[$launch findITerm Y] getNet]
        incr repeaters
        foreach load $loads {
            set inst [$load getInst]
            if {[bus_is_buffer $inst]} {
                texture_at_edge $inst [$block findBTerm tex_out_$bit] $y
            }
        }
    }
    puts "texture lanes: [dict size $lanes] bits, $repeaters repeaters, middle channel at $middle um, $settled inverters moved to their registers"
    texture_lane_rule $lane_nets
}

# the lane nets (those that the lanes' repeaters and the input ports' buffers drive) get a routing rule
# of their own on M6 and M7, TOP_TEXTURE_LANE_RULE: pairs of a layer range and a width and spacing
# (microns, or *N times the layer's own). a wider wire has less resistance per um, and the lanes,
# about 0.6 um apart, leave the tracks for it. empty leaves them at the layers' own width.
proc texture_lane_rule {nets} {
    set rule $::env(TOP_TEXTURE_LANE_RULE)
    if {$rule eq ""} {
        puts "texture lanes: no routing rule"
        return
    }
    create_ndr -name texture_lane -width $rule -spacing $rule
    set count 0
    foreach net $nets {
        assign_ndr -ndr texture_lane -net [$net getName]
        incr count
    }
    puts "texture lanes: routing rule $rule on $count nets"
}
