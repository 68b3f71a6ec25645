# long buses
# the texture spans and the fill broadcast run several hundred um along the spine. left to the repairs,
# their repeaters came in uneven chains: at one placement a 700 um texture span ran through 17 x6
# buffers, five of them right beside another, and took 714 ps with ideal clocks, where an even chain of
# strong repeaters takes about half that. each such net is rebuilt here once the cells are placed: its
# buffers are taken out, and an even chain of repeaters runs from its driver along the straight line to
# each group of loads, with a tap buffer at each group. the chains are then kept as they are, so that
# later repairs neither restring nor resize them; the net from the driver to the first repeater stays
# free for hold and scan repairs.

proc bus_is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# the placement's timing repair may size an inverter to one of the kit's clock inverters (CKINVDC*),
# which is an inverter all the same: in run l1 every texture register's inverter was one by the time
# the chains were built, so none was moved beside its register
proc bus_is_inverter {inst} {
    regexp {^(CK)?INV} [[$inst getMaster] getName]
}

# the place of a pin in microns: an instance pin's average, or a port's first pin shape
proc bus_pin_place {pin} {
    if {[string match *dbBTerm* $pin]} {
        set box [[lindex [$pin getBPins] 0] getBBox]
        return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        set box [[$pin getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# the loads of a net that are inputs of instances
proc bus_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# a buffer whose input net meets a port is the port's own buffer, which stays where it is
proc bus_port_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    expr {[llength [$input getBTerms]] || [llength [$output getBTerms]]}
}

# from a net, forward through buffers (port buffers and kept ones aside): the buffers met and the other
# loads reached, as {buffers loads}. scan inputs are left on the driver's net and not counted as loads.
proc bus_fanout {net} {
    set buffers {}
    set loads {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [bus_loads $current] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || $pin eq "SE"} continue
            if {[bus_is_buffer $inst] && ![bus_port_buffer $inst] && ![$inst isDoNotTouch]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    list $buffers $loads
}

# loads in groups: those within the given distance of a group's first load along x join it
proc bus_groups {loads reach} {
    set placed {}
    foreach load $loads {
        lassign [bus_pin_place $load] x y
        lappend placed [list $x $y $load]
    }
    set groups {}
    set group {}
    set start ""
    foreach entry [lsort -real -index 0 $placed] {
        lassign $entry x y load
        if {$start ne "" && $x - $start > $reach} {
            lappend groups $group
            set group {}
            set start ""
        }
        if {$start eq ""} {
            set start $x
        }
        lappend group $entry
    }
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}

proc bus_centroid {group} {
    set sx 0.0
    set sy 0.0
    foreach entry $group {
        lassign $entry x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
}

proc bus_sta_pins {iterms} {
    lmap iterm $iterms {
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}

# removes the given buffers; an empty or unmatched list would strip every buffer of the design, so the
# cells are found first and their count must match
proc bus_remove {buffers} {
    if {[llength $buffers] == 0} {
        return
    }
    set cells [get_cells [lmap inst $buffers { $inst getName }]]
    if {[llength $cells] != [llength $buffers]} {
        error "buses: [llength $buffers] buffers to remove, [llength $cells] found"
    }
    # a buffer that drives a cell kept as it is (an input gate) is refused, so those cells are freed for
    # the removal alone, which changes only the net on their input
    set kept {}
    foreach inst $buffers {
        foreach iterm [bus_loads [[$inst findITerm Y] getNet]] {
            set load [$iterm getInst]
            if {[$load isDoNotTouch]} {
                $load setDoNotTouch 0
                lappend kept $load
            }
        }
    }
    remove_buffers $cells
    foreach load $kept {
        $load setDoNotTouch 1
    }
}

# one buffer before the given load pins at a place; returns its odb instance
# the loads may be cells kept as they are (the partitions' input gates), which the insertion would refuse:
# they are freed for the insertion alone, which changes only the net on their input
proc bus_insert {cell iterms place} {
    set kept {}
    foreach iterm $iterms {
        set load [$iterm getInst]
        if {[$load isDoNotTouch]} {
            $load setDoNotTouch 0
            lappend kept $load
        }
    }
    set inst [insert_buffer -buffer_cell $cell -load_pins [bus_sta_pins $iterms] -location $place \
        -buffer_name bus_repeater -net_name bus_net -load_pins_on_diff_nets]
    foreach load $kept {
        $load setDoNotTouch 1
    }
    [ord::get_db_block] findInst [get_full_name $inst]
}

# the chain from a driver at (x0, y0) to the groups on one side of it, farthest first: a tap buffer at
# each group and repeaters between, at most the spacing apart. returns the pins that the driver's net
# is left to drive and the new instances.
proc bus_side {groups x0 y0 cell spacing} {
    set carry {}
    set made {}
    set count [llength $groups]
    for {set index 0} {$index < $count} {incr index} {
        set group [lindex $groups $index]
        lassign [bus_centroid $group] gx gy
        set pins [concat $carry [lmap entry $group { lindex $entry 2 }]]
        # the tap stands level with the driver, at the group's middle along the bus
        set ty $y0
        set tap [bus_insert $cell $pins [list $gx $ty]]
        lappend made $tap
        set carry [list [$tap findITerm A]]
        # repeaters toward the next group nearer the driver, or the driver
        if {$index + 1 < $count} {
            lassign [bus_centroid [lindex $groups [expr {$index + 1}]]] nx ny
            set ny $ty
        } else {
            set nx $x0
            set ny $y0
        }
        set distance [expr {abs($gx - $nx) + abs($ty - $ny)}]
        set pieces [expr {int(ceil($distance / $spacing))}]
        for {set step 1} {$step < $pieces} {incr step} {
            set fraction [expr {double($step) / $pieces}]
            set place [list [expr {$gx + ($nx - $gx) * $fraction}] [expr {$ty + ($ny - $ty) * $fraction}]]
            set repeater [bus_insert $cell $carry $place]
            lappend made $repeater
            set carry [list [$repeater findITerm A]]
        }
    }
    list $carry $made
}

# rebuilds the net driven by a pin (an instance output or an input port's buffer output) to all the
# loads that it reaches through buffers. returns the number of repeaters made.
proc rebuild_bus_net {driver cell spacing reach} {
    set net [$driver getNet]
    lassign [bus_fanout $net] buffers loads
    if {[llength $loads] == 0} {
        return 0
    }
    bus_remove $buffers
    # a buffer that the removal keeps (one whose net is kept as it is) leaves the net to the repairs
    lassign [bus_fanout [$driver getNet]] buffers loads
    if {[llength $buffers]} {
        puts "buses: [plain_name [$driver getInst]] keeps [plain_name [lindex $buffers 0]], left to the repairs"
        return 0
    }
    lassign [bus_pin_place $driver] x0 y0
    set west {}
    set east {}
    foreach group [bus_groups $loads $reach] {
        lassign [bus_centroid $group] gx
        if {$gx < $x0} {
            lappend west $group
        } else {
            lappend east $group
        }
    }
    # farthest first on each side
    set west [lsort -command {apply {{a b} {
        expr {[lindex [bus_centroid $a] 0] < [lindex [bus_centroid $b] 0] ? -1 : 1}}}} $west]
    set east [lsort -command {apply {{a b} {
        expr {[lindex [bus_centroid $a] 0] > [lindex [bus_centroid $b] 0] ? -1 : 1}}}} $east]
    set made {}
    foreach side [list $west $east] {
        if {[llength $side] == 0} continue
        # a side whose loads all stand within one spacing of the driver needs no chain
        set far [lindex [bus_centroid [lindex $side 0]] 0]
        if {abs($far - $x0) < $spacing && [llength $side] == 1} continue
        lassign [bus_side $side $x0 $y0 $cell $spacing] carry side_made
        lappend made {*}$side_made
    }
    foreach inst $made {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    llength $made
}

# the driver pin of a register's data output, past an inverter that stands alone on it; the inverter
# moves beside the register, so that the chain starts there
proc bus_register_driver {register} {
    set output ""
    foreach iterm [$register getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq ""} {
        return ""
    }
    lassign [bus_fanout [$output getNet]] buffers loads
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[bus_is_inverter $inst] && ![$inst isDoNotTouch]} {
            bus_remove $buffers
            lassign [$register getLocation] x y
            $inst setLocation [expr {$x + [[$register getMaster] getWidth]}] $y
            return [$inst findITerm Y]
        }
    }
    return $output
}

# every register whose name matches the pattern, rebuilt from its output
proc rebuild_register_buses {pattern cell spacing reach} {
    set registers 0
    set repeaters 0
    # the registers are found first, since the rebuilding removes buffers
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    foreach inst $found {
        set driver [bus_register_driver $inst]
        if {$driver eq ""} continue
        incr repeaters [rebuild_bus_net $driver $cell $spacing $reach]
        incr registers
    }
    puts "buses: $registers registers matching $pattern, $repeaters repeaters"
}

# every input port whose name matches the pattern, rebuilt from its port buffer
proc rebuild_port_buses {pattern cell spacing reach} {
    set ports 0
    set repeaters 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![string match $pattern [$bterm getName]]} continue
        set net [$bterm getNet]
        set buffer ""
        foreach iterm [bus_loads $net] {
            if {[bus_is_buffer [$iterm getInst]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} continue
        incr repeaters [rebuild_bus_net [$buffer findITerm Y] $cell $spacing $reach]
        incr ports
    }
    puts "buses: $ports ports matching $pattern, $repeaters repeaters"
}

# every output port whose name matches the pattern, rebuilt from the first gate behind it: the net from
# that gate through the repairs' buffers to the port's own buffer becomes an even chain. in run t7e
# pwr_sleep_ack ran from the rail sequencer at the spine centre to the west edge through eight buffers
# of uneven reach (up to 132 ps each) and missed its 666 ps bound by 111.6 ps at sign-off.
proc rebuild_output_port_buses {pattern cell spacing reach} {
    set ports 0
    set repeaters 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]]} continue
        set driver [[$bterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![bus_is_buffer [$driver getInst]]} continue
        # back from the port's buffer through buffers to the gate that drives them
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        while {$driver ne "NULL" && [bus_is_buffer [$driver getInst]] && ![[$driver getInst] isDoNotTouch]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver eq "NULL"} continue
        incr repeaters [rebuild_bus_net $driver $cell $spacing $reach]
        incr ports
    }
    puts "buses: $ports output ports matching $pattern, $repeaters repeaters"
}

# a chain along a path of points from the driver (first) to the loads (last), repeaters at most the
# spacing apart along it; returns the new instances
proc bus_path_chain {points loads cell spacing} {
    set lengths {}
    set total 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set piece [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        lappend lengths $piece
        set total [expr {$total + $piece}]
    }
    set pieces [expr {int(ceil($total / $spacing))}]
    set made {}
    set carry $loads
    # from the loads back toward the driver
    for {set step [expr {$pieces - 1}]} {$step >= 1} {incr step -1} {
        set at [expr {$total * $step / $pieces}]
        set walked 0.0
        set place [lindex $points end]
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] piece $lengths {
            if {$piece > 0 && $walked + $piece >= $at} {
                set fraction [expr {($at - $walked) / $piece}]
                set place [list [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $fraction}] \
                               [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $fraction}]]
                break
            }
            set walked [expr {$walked + $piece}]
        }
        set repeater [bus_insert $cell $carry $place]
        lappend made $repeater
        set carry [list [$repeater findITerm A]]
    }
    return $made
}

# the centres of the channels between partitions and of the die's east and west edges, in um
proc bus_channels {} {
    set block [ord::get_db_block]
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        }
    }
    set edges [lsort -real -index 0 -unique $edges]
    set die [$block getDieArea]
    set channels [list [expr {[ord::dbu_to_microns [$die xMin]] + [lindex $edges 0 0] / 2.0}]]
    foreach a [lrange $edges 0 end-1] b [lrange $edges 1 end] {
        if {[lindex $b 0] > [lindex $a 1]} {
            lappend channels [expr {([lindex $a 1] + [lindex $b 0]) / 2.0}]
        }
    }
    set east [ord::dbu_to_microns [$die xMax]]
    lappend channels [expr {($east + [lindex $edges end 1]) / 2.0}]
    lsort -real -unique $channels
}

# registers in the strips whose loads stand in the spine: each net runs along the strip to the nearest
# channel, down or up it, and along the spine to its load, with repeaters on that path; the straight
# line would cross a partition, over which no repeater can stand
proc rebuild_strip_registers {pattern cell spacing} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    set channels [bus_channels]
    set registers 0
    set repeaters 0
    foreach inst $found {
        set driver [bus_register_driver $inst]
        if {$driver eq ""} continue
        lassign [bus_fanout [$driver getNet]] buffers loads
        if {[llength $loads] != 1} {
            puts "buses: [plain_name $inst] reaches [llength $loads] loads, left to the repairs"
            continue
        }
        bus_remove $buffers
        lassign [bus_fanout [$driver getNet]] buffers loads
        if {[llength $buffers]} continue
        lassign [bus_pin_place $driver] x0 y0
        lassign [bus_pin_place [lindex $loads 0]] x1 y1
        set channel [lindex $channels 0]
        foreach candidate $channels {
            if {abs($candidate - $x0) + abs($candidate - $x1) < abs($channel - $x0) + abs($channel - $x1)} {
                set channel $candidate
            }
        }
        set made [bus_path_chain [list [list $x0 $y0] [list $channel $y0] [list $channel $y1] [list $x1 $y1]] \
            $loads $cell $spacing]
        foreach repeater $made {
            $repeater setDoNotTouch 1
            [[$repeater findITerm Y] getNet] setDoNotTouch 1
        }
        incr repeaters [llength $made]
        incr registers
    }
    puts "buses: $registers strip registers matching $pattern, $repeaters repeaters through the channels"
}

# buffer clumps
# where a wire would cross a partition, the repairs plan repeaters over it, and the legalizer moves them
# all to the partition's edge: one path from the reset synchronizer to a strip ran through thirteen x6
# buffers in a row at one place, each driving the next over no wire (15 ps each), after one span of
# 62 fF. a buffer that drives only another buffer beside it (within the given reach, um) has that one
# taken out, so that it drives the second's loads itself; kept cells and port buffers stay.
proc collapse_buffer_clumps {reach} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $reach]
    set doomed {}
    foreach inst [$block getInsts] {
        if {![bus_is_buffer $inst] || [$inst isDoNotTouch] || [dict exists $doomed $inst]} continue
        set current $inst
        while 1 {
            set net [[$current findITerm Y] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} break
            set loads [bus_loads $net]
            if {[llength $loads] != 1} break
            set next [[lindex $loads 0] getInst]
            if {![bus_is_buffer $next] || [$next isDoNotTouch] || [bus_port_buffer $next]} break
            lassign [$current getLocation] x0 y0
            lassign [$next getLocation] x1 y1
            if {abs($x1 - $x0) + abs($y1 - $y0) > $limit} break
            dict set doomed $next 1
            set current $next
        }
    }
    set names [lmap inst [dict keys $doomed] { $inst getName }]
    if {[llength $names]} {
        set cells [get_cells $names]
        if {[llength $cells] != [llength $names]} {
            error "buffer clumps: [llength $names] buffers to remove, [llength $cells] found"
        }
        remove_buffers $cells
    }
    puts "buffer clumps: [llength $names] buffers taken out"
}

# nets across a partition
# a net whose driver stands in the spine and whose loads all stand in one strip's region, within the
# group reach of each other (or one load in the spine driven from a strip's region), runs through the
# nearest channel, with repeaters on that path and a tap buffer at a group of loads; a straight line
# would cross the partition, over which no repeater can stand, and left to the repairs such nets kept
# spans of up to 62 fF and 500 ps slews over the partitions. only cells that a strip's region holds
# count as standing in the strip: gates that placement left beside a strip are the repairs' to mend.
proc bus_in_strip {inst} {
    set group [$inst getGroup]
    expr {$group ne "NULL" && [string match fetch* [$group getName]]}
}

proc rebuild_crossing_nets {spine_bottom spine_top cell spacing reach} {
    set channels [bus_channels]
    set low [ord::microns_to_dbu $spine_bottom]
    set high [ord::microns_to_dbu $spine_top]
    set candidates {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
        if {[[$driver getMTerm] getName] eq "GCLK"} continue
        set loads [bus_loads $net]
        if {[llength $loads] == 0} continue
        lassign [$driver getAvgXY] found x0 y0
        set driver_inside [expr {$y0 >= $low && $y0 <= $high}]
        set fits 1
        set xs {}
        foreach load $loads {
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock] || [[$load getMTerm] getName] eq "CLK"} {
                set fits 0
                break
            }
            lassign [$load getAvgXY] found x1 y1
            set load_inside [expr {$y1 >= $low && $y1 <= $high}]
            if {$driver_inside} {
                # spine to strip: every load in one strip's region, close together
                if {$load_inside || ![bus_in_strip $inst]} {
                    set fits 0
                    break
                }
            } elseif {!$load_inside || [llength $loads] != 1 || ![bus_in_strip [$driver getInst]]} {
                # strip to spine: one load, driven from a strip's region
                set fits 0
                break
            }
            lappend xs $x1
        }
        if {!$fits} continue
        if {[ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] > $reach} continue
        lappend candidates [list $driver $loads]
    }
    set repeaters 0
    foreach pair $candidates {
        lassign $pair driver loads
        lassign [bus_pin_place $driver] x0 y0
        set placed [lmap load $loads { concat [bus_pin_place $load] [list $load] }]
        lassign [bus_centroid $placed] x1 y1
        set made {}
        set carry $loads
        if {[llength $loads] > 1} {
            set tap [bus_insert $cell $loads [list $x1 $y1]]
            lappend made $tap
            set carry [list [$tap findITerm A]]
        }
        set channel [lindex $channels 0]
        foreach candidate $channels {
            if {abs($candidate - $x0) + abs($candidate - $x1) < abs($channel - $x0) + abs($channel - $x1)} {
                set channel $candidate
            }
        }
        lappend made {*}[bus_path_chain [list [list $x0 $y0] [list $channel $y0] [list $channel $y1] [list $x1 $y1]] \
            $carry $cell $spacing]
        foreach repeater $made {
            $repeater setDoNotTouch 1
            [[$repeater findITerm Y] getNet] setDoNotTouch 1
        }
        incr repeaters [llength $made]
    }
    puts "buses: [llength $candidates] nets across a partition, $repeaters repeaters through the channels"
}
