# the flop swap, the scan enable tree, the old ties on the scan outputs and the chain trace through
# repeaters are the partition's own procedures; the top adds its clocks and its port numbering
source $::env(FLOW_DIR)/partition_scan.tcl

# top chain ports
# the partitions' chains take the first scan ports, eight to a partition; the top's clk chains follow,
# and its ring_clk chain takes the last port
proc top_scan_ports {} {
    set ports 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match {scan_in\[*\]} [$bterm getName]]} {
            incr ports
        }
    }
    set first [expr {$ports - $::env(TOP_SCAN_CLOCK_CHAINS) - 1}]
    set found {}
    for {set port $first} {$port < $ports} {incr port} {
        lappend found $port
    }
    return $found
}

# clock of a flop
# the port at the root of its clock pin, through clock gates, the tree's buffers and inverters
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|CKINV|INV|HB[0-9])} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc is_first_sync_stage {inst} {
    regexp {/first(\[[0-9]+\])?\$} [plain_name $inst]
}

# order within a chain
# the flops south of the die's middle are walked west to east and those north of it back east to
# west, each in columns whose direction turns at the end of every column, so that a chain starts and
# ends at its west end, nearest its ports on the west edge
proc snake_order {flops column} {
    set block [ord::get_db_block]
    set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set column_dbu [ord::microns_to_dbu $column]
    set keyed {}
    foreach flop $flops {
        lassign $flop x y inst
        set index [expr {$x / $column_dbu}]
        if {$y < $middle} {
            set half 0
            set along $index
        } else {
            set half 1
            set along [expr {-$index}]
        }
        set rise [expr {$along % 2 ? -$y : $y}]
        lappend keyed [list $half $along $rise $inst]
    }
    set sorted [lsort -integer -index 2 $keyed]
    set sorted [lsort -integer -index 1 $sorted]
    set sorted [lsort -integer -index 0 $sorted]
    lmap item $sorted {lindex $item 3}
}

# a chain never ends on the first stage of a synchronizer, whose output would then leave the block
proc move_sync_from_end {ordered} {
    for {set index [expr {[llength $ordered] - 1}]} {$index > 0} {incr index -1} {
        if {![is_first_sync_stage [lindex $ordered $index]]} break
    }
    set last [expr {[llength $ordered] - 1}]
    if {$index == $last} {
        return $ordered
    }
    set keep [lindex $ordered $index]
    return [concat [lreplace $ordered $index $index] [list $keep]]
}

proc connect_chain {port ordered} {
    set block [ord::get_db_block]
    set previous [port_net scan_in\[$port\]]
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
    }
    set out [$block findBTerm scan_out\[$port\]]
    free_scan_output $out
    $out connect $previous
}

# stitch
# the clk flops are cut into vertical strips of equal count, one chain a strip, west to east on the
# ports in turn; the ring_clk flops make one chain. a flop on any other clock stops the stitch.
proc stitch_top_chains {column {order snake_order}} {
    set block [ord::get_db_block]
    set clock_flops {}
    set ring_flops {}
    set others {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        lassign [center_of $inst] x y
        switch -- [clock_root $inst] {
            clk { lappend clock_flops [list $x $y $inst] }
            ring_clk { lappend ring_flops [list $x $y $inst] }
            default { lappend others [plain_name $inst] }
        }
    }
    if {[llength $others]} {
        error "scan flops on neither clk nor ring_clk: [join [lrange $others 0 9] {, }]"
    }

    set ports [top_scan_ports]
    set chains $::env(TOP_SCAN_CLOCK_CHAINS)
    set clock_flops [lsort -integer -index 0 $clock_flops]
    set count [llength $clock_flops]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $clock_flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set ordered [move_sync_from_end [$order $strip $column]]
        connect_chain [lindex $ports $chain] $ordered
        lappend lengths [llength $ordered]
    }
    set ordered [move_sync_from_end [$order $ring_flops $column]]
    connect_chain [lindex $ports end] $ordered
    puts "scan chains stitched: clk [join $lengths { }] flops, ring_clk [llength $ordered] flops, on ports [lindex $ports 0] to [lindex $ports end]"
}

# restitch
# the chains are first stitched on a placement without timing; the timed placement then moves flops far
# from their chain neighbours (in one run a texture register's next flop stood 116 um away and put 26 fF
# on its output, 248 ps from clock to output). the chains are taken apart and stitched again on the
# timed places, before any repair sees those wires.
proc restitch_top_chains {column {order snake_order}} {
    set block [ord::get_db_block]
    set freed 0
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
            incr freed
        }
    }
    foreach port [top_scan_ports] {
        set out [$block findBTerm scan_out\[$port\]]
        if {[$out getNet] ne "NULL"} {
            $out disconnect
        }
    }
    puts "scan chains: $freed scan inputs freed for a new stitch"
    stitch_top_chains $column $order
}

# chains by clock leaf
# a hop between flops on different leaves of the tree must hold against the skew and the on-chip
# variation of both branches below their common buffer, and the hold repair on run f1's routed top gave
# the scan inputs over half of its 7,179 delay cells (1,069 on the arbiter's queue entries alone, whose
# neighbours in the snake hang on other clock gates). once the tree stands, each chain takes its flops
# leaf by leaf: the leaves in snake order of their flops' centre, and each leaf's flops in snake order
proc leaf_order {flops column} {
    set groups {}
    foreach flop $flops {
        lassign $flop x y inst
        set net [[$inst findITerm CLK] getNet]
        dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $flop
    }
    set centres {}
    dict for {name members} $groups {
        set sx 0
        set sy 0
        foreach member $members {
            lassign $member x y
            incr sx $x
            incr sy $y
        }
        lappend centres [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] $name]
    }
    set ordered {}
    foreach name [snake_order $centres $column] {
        lappend ordered {*}[snake_order [dict get $groups $name] $column]
    }
    return $ordered
}

# chains on a built tree
# once the ports have buffers and the repairs have put repeaters on the chains, a chain is taken apart
# at the scan pins alone: each scan input and the scan output buffers' inputs are freed, the repeaters
# left without a load are removed with their nets (the port buffers stay), and the chains are stitched
# from each scan input buffer's output to each scan output buffer's input. run g4 stitched the chains
# again at the ports themselves, which left each scan output buffer driving a net of the port's name
# beside the port (nine fighting drivers and a loop at sign-off).
proc port_buffer_net {port side} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
        error "no net on $port"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_repeater $inst]} continue
        if {$side eq "input" && [$iterm isInputSignal]} {
            return [list $inst [[$inst findITerm Y] getNet]]
        }
        if {$side eq "output" && [$iterm isOutputSignal]} {
            return [list $inst [$inst findITerm A]]
        }
    }
    error "$port has no port buffer"
}

proc sweep_unloaded_repeaters {keep} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set found 0
        foreach inst [$block getInsts] {
            if {![is_repeater $inst] || [lsearch -exact $keep $inst] >= 0} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            if {[llength [$output getBTerms]]} continue
            set loaded 0
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    set loaded 1
                    break
                }
            }
            if {$loaded} continue
            # a repeater on a held net (a bus), or held itself, is taken off with the hold lifted
            $inst setDoNotTouch 0
            set held {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net isDoNotTouch]} {
                    $net setDoNotTouch 0
                    lappend held $net
                }
            }
            odb::dbInst_destroy $inst
            if {![llength [$output getITerms]]} {
                $output setDoNotTouch 0
                odb::dbNet_destroy $output
                set held [lsearch -all -inline -not -exact $held $output]
            }
            foreach net $held {
                $net setDoNotTouch 1
            }
            incr removed
            set found 1
        }
        if {!$found} break
    }
    return $removed
}

proc restitch_built_chains {column order} {
    set block [ord::get_db_block]
    set ports [top_scan_ports]
    set heads {}
    set tails {}
    set keep {}
    foreach port $ports {
        lassign [port_buffer_net scan_in\[$port\] input] buffer net
        dict set heads $port $net
        lappend keep $buffer
        lassign [port_buffer_net scan_out\[$port\] output] buffer pin
        dict set tails $port $pin
        lappend keep $buffer
    }
    set freed 0
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
            incr freed
        }
    }
    dict for {port pin} $tails {
        $pin disconnect
    }
    set removed [sweep_unloaded_repeaters $keep]

    set clock_flops {}
    set ring_flops {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        lassign [center_of $inst] x y
        switch -- [clock_root $inst] {
            clk { lappend clock_flops [list $x $y $inst] }
            ring_clk { lappend ring_flops [list $x $y $inst] }
            default { error "scan flop [plain_name $inst] on neither clk nor ring_clk" }
        }
    }
    set chains $::env(TOP_SCAN_CLOCK_CHAINS)
    set clock_flops [lsort -integer -index 0 $clock_flops]
    set count [llength $clock_flops]
    set strips {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend strips [lrange $clock_flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    }
    lappend strips $ring_flops
    set lengths {}
    foreach port $ports strip $strips {
        set previous [dict get $heads $port]
        set ordered [move_sync_from_end [$order $strip $column]]
        foreach inst $ordered {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $previous
            }
        }
        [dict get $tails $port] connect $previous
        lappend lengths [llength $ordered]
    }
    puts "scan chains stitched again on the built tree: $freed scan inputs freed, $removed repeaters without a load removed, [join $lengths { }] flops on ports [lindex $ports 0] to [lindex $ports end]"
}

# chain order
# traced on the layout as it stands, through any buffers and inverters on the chain, with each flop's
# clock; the trace fails on a broken chain, a chain that changes clock, a chain that ends on a
# synchronizer's first stage and a scan flop that no chain holds
proc write_top_chains {path ports} {
    set block [ord::get_db_block]
    set file [open $path w]
    puts $file "chain\tposition\tinstance\tcell\tinversions_at_scan_input\tclock"
    set total 0
    set problem ""
    foreach port $ports {
        set net [[$block findBTerm scan_in\[$port\]] getNet]
        set inversions 0
        set position 0
        set chain_clock ""
        set last ""
        while 1 {
            set next [next_scan_pins $net $inversions]
            if {[llength $next] != 1} {
                set problem "chain $port breaks after position $position: [llength $next] scan pins follow"
                break
            }
            lassign [lindex $next 0] kind object inversions
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$port\]"} {
                    set problem "chain $port ends at $object"
                } elseif {$last ne "" && [is_first_sync_stage $last]} {
                    set problem "chain $port ends on the first synchronizer stage [plain_name $last]"
                }
                puts $file "$port\tend\t$object\t-\t$inversions\t$chain_clock"
                break
            }
            set clock [clock_root $object]
            if {$chain_clock eq ""} {
                set chain_clock $clock
            } elseif {$clock ne $chain_clock} {
                set problem "chain $port changes from $chain_clock to $clock at [plain_name $object]"
                break
            }
            incr position
            incr total
            puts $file "$port\t$position\t[plain_name $object]\t[[$object getMaster] getName]\t$inversions\t$clock"
            set net [[$object findITerm QN] getNet]
            set last $object
            incr inversions
        }
        if {$problem ne ""} break
    }
    close $file
    if {$problem ne ""} {
        error $problem
    }
    set flops 0
    foreach inst [$block getInsts] {
        incr flops [is_scan_flop $inst]
    }
    if {$total != $flops} {
        error "the chains hold $total of $flops scan flops"
    }
    puts "scan chain order written for $total flops: $path"
}
