# clock branch balance
# the tree builder takes a clock gate's clock pin for a sink at its leaves, and balances its branches
# coarsely: on run g1's routed top (slow corner, mean 804 ps) the arbiter's centre registers came 50 to
# 80 ps after the mean and the pending table's 15 to 30 ps before it, so the table's decision paths
# lost about 100 ps to the skew alone; in run f1 the registers behind the table's entry gates came 109
# ps after the leaf that feeds their gate.
# each unit of the tree (a clock gate, or a leaf buffer whose input is driven by another buffer) is
# judged by the mean arrival of the registers below it. a unit whose registers come more than TOP_CLOCK_BALANCE
# ps after the mean is moved up its branch, to the net nearest the arrival that it lacks, within
# TOP_CLOCK_MOVE_REACH um; one whose registers come more than that before the mean gets delay cells in
# front of its input, as far as no register below it passes the mean by more than TOP_CLOCK_BALANCE.
# gates go first, then buffers from the leaves up. a unit with a partition below it is left to the
# partition balance, and the ring's registers have a clock of their own. a change that does not bring
# the unit's registers nearer the mean, as the timer reads it at once, is taken back. the timer reads a
# changed net without wires until the next global route, so a moved unit comes out later than it
# reads here: on run g4 the spread of the registers' arrivals after the tree stage was 38.9 ps (one
# standard deviation, slow corner). one pass is made; three in a row, each on the routes of the one
# before (run g5), chased the mean up by 65 ps and left 111.8 ns of failing setup against run g4's 41.3.

proc balance_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# the register clock pins below a net, through buffers, inverters and clock gates; {} if a block is there
proc balance_registers {net} {
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master isBlock]} {
                return {}
            } elseif {[string match ICG* $name]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend nets [[$inst findITerm GCLK] getNet]
                }
            } elseif {[$master isSequential]} {
                lappend registers [get_pins [plain_name $inst]/[[$iterm getMTerm] getName]]
            } elseif {[string match BUF* $name] || [string match INV* $name]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $registers
}

proc balance_mean {registers corner} {
    set total 0.0
    set count 0
    foreach pin $registers {
        set arrival [balance_arrival $pin $corner]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {!$count} {
        return ""
    }
    expr {$total / $count}
}

proc balance_latest {registers corner} {
    set latest -inf
    foreach pin $registers {
        set arrival [balance_arrival $pin $corner]
        if {$arrival ne ""} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    return $latest
}

# the units: clock gates with registers below them, then the leaf buffers driven by buffers, deepest first
proc balance_units {} {
    set block [ord::get_db_block]
    set gates {}
    set buffers {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set input [$inst findITerm CLK]
        } elseif {[string match BUF* $name] && [string match clkbuf* [$inst getName]]} {
            set input [$inst findITerm A]
        } else {
            continue
        }
        set net [$input getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {[string match ICG* $name]} {
            lappend gates $inst
            continue
        }
        # buffers that drive a register or a gate themselves: the leaves
        set leaf 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                set leaf 1
                break
            }
        }
        if {$leaf} {
            set depth 0
            set up $net
            while {$depth < 64} {
                set d [$up getFirstOutput]
                if {$d eq "NULL" || ![string match BUF* [[[$d getInst] getMaster] getName]]} break
                set up [[[$d getInst] findITerm A] getNet]
                incr depth
            }
            lappend buffers [list $depth $inst]
        }
    }
    set ordered $gates
    foreach entry [lsort -integer -decreasing -index 0 $buffers] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

proc balance_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

# the nets whose pins the moves changed, for an ECO to route again
set ::balance_touched_nets {}

proc balance_clock_tree {limit reach delay_cell delay_max fast_late} {
    set block [ord::get_db_block]
    set mean [mean_clock_arrival clk slow]
    set fast_mean [mean_clock_arrival clk fast]
    set moved 0
    set delayed 0
    set cells 0
    set units 0
    foreach inst [balance_units] {
        set input [balance_input $inst]
        set pin [get_pins [plain_name $inst]/[[$input getMTerm] getName]]
        set start [balance_arrival $pin slow]
        if {$start eq ""} continue
        set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
        set registers [balance_registers [[$inst findITerm $output] getNet]]
        if {![llength $registers]} continue
        set before [balance_mean $registers slow]
        if {$before eq ""} continue
        incr units
        set off [expr {$before - $mean}]
        lassign [$inst getLocation] x y
        if {$off > $limit} {
            # up the branch: each buffer's input net, with the arrival at that buffer's input
            set from [$input getNet]
            set aim [expr {$start - $off}]
            set best ""
            set best_gap $off
            set net $from
            while 1 {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set buffer [$driver getInst]
                if {![string match BUF* [[$buffer getMaster] getName]]} break
                lassign [$buffer getLocation] bx by
                if {[ord::dbu_to_microns [expr {abs($bx - $x) + abs($by - $y)}]] > $reach} break
                set net [[$buffer findITerm A] getNet]
                set arrival [balance_arrival [get_pins [plain_name $buffer]/A] slow]
                if {$arrival eq ""} break
                set gap [expr {abs($arrival - $aim)}]
                if {$gap < $best_gap} {
                    set best $net
                    set best_gap $gap
                }
                if {$arrival < $aim} break
            }
            if {$best eq ""} continue
            $input disconnect
            $input connect $best
            lappend ::balance_touched_nets $from $best
            set after [balance_mean $registers slow]
            if {abs($after - $mean) >= abs($off)} {
                $input disconnect
                $input connect $from
                continue
            }
            incr moved
            puts [format "clock balance: %s up its branch, %d registers from %.1f to %.1f ps off the mean" \
                [plain_name $inst] [llength $registers] $off [expr {$after - $mean}]]
        } elseif {$off < -$limit} {
            # delay cells in front of the input, while the latest register below stays within the limit
            set room [expr {$mean + $limit - [balance_latest $registers slow]}]
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            set added 0
            set after $before
            while {$added < $delay_max && $after < $mean - $limit} {
                set was [balance_arrival $pin slow]
                set cell [insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
                    -buffer_name branch_clock_delay -net_name branch_clock_delay]
                set step [expr {[balance_arrival $pin slow] - $was}]
                set fast [expr {[balance_latest $registers fast] - $fast_mean}]
                if {$step > $room || $fast > $fast_late || abs([balance_mean $registers slow] - $mean) >= abs($after - $mean)} {
                    set cell [$block findInst [get_full_name $cell]]
                    set in [[$cell findITerm A] getNet]
                    set out [[$cell findITerm Y] getNet]
                    $input disconnect
                    $input connect $in
                    odb::dbInst_destroy $cell
                    odb::dbNet_destroy $out
                    break
                }
                set room [expr {$room - $step}]
                set after [balance_mean $registers slow]
                incr added
            }
            if {$added} {
                incr delayed
                incr cells $added
                puts [format "clock balance: %s, %d delay cells, %d registers from %.1f to %.1f ps off the mean" \
                    [plain_name $inst] $added [llength $registers] $off [expr {$after - $mean}]]
            }
        }
    }
    puts [format "clock balance: %d units judged against a mean of %.1f ps, %d moved up, %d given %d delay cells" \
        $units $mean $moved $delayed $cells]
    list $moved $cells
}
