# clock delay trim on the routed wires
# the tree stage puts delay cells in front of early leaves, gates and port registers while it reads the
# new nets without wires (flow/top_clock_balance.tcl, flow/top_cts.tcl), and the routed cells then give
# more delay than it read: on run g6's routed top the texture's stage-1 leaf stood behind six delay
# cells and its registers came 61 to 65 ps after the mean at the slow corner, and 522 registers
# behind delay cells came more than 33 ps after it (sign-off's arrivals). here each chain of delay
# cells is judged on the extracted wires by the mean arrival of the registers below it: where they
# come more than the limit after the mean at the slow corner, the cells nearest the loads are taken
# out, as many as bring the registers nearest the mean at both corners at once. no cell is added and
# nothing is moved; the nets whose loads changed are routed again by the caller.
# procs from flow/top_clock_balance.tcl: balance_arrival, balance_registers, balance_mean

proc trim_is_delay_cell {inst cell} {
    expr {[$inst getMaster] ne "NULL" && [[$inst getMaster] getName] eq $cell && [string match *clock_delay* [$inst getName]]}
}

# the chains: lists of delay cells from the one nearest the loads up to the first, each cell driving
# only the next
proc trim_chains {cell} {
    set chains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![trim_is_delay_cell $inst $cell]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        # the lowest cell of a chain drives no other delay cell
        set lowest 1
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal] && [trim_is_delay_cell [$iterm getInst] $cell]} {
                set lowest 0
            }
        }
        if {!$lowest} continue
        set chain [list $inst]
        set up $inst
        while 1 {
            set net [[$up findITerm A] getNet]
            if {$net eq "NULL"} break
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set above [$driver getInst]
            if {![trim_is_delay_cell $above $cell]} break
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads != 1} break
            lappend chain $above
            set up $above
        }
        lappend chains $chain
    }
    return $chains
}

proc trim_pin_arrival {inst pin corner} {
    balance_arrival [get_pins [plain_name $inst]/$pin] $corner
}

# takes out the lowest count cells of a chain; their loads join the net that fed the last one taken.
# returns that net
proc trim_remove {chain count} {
    set top [lindex $chain [expr {$count - 1}]]
    set feed [[$top findITerm A] getNet]
    set lowest [lindex $chain 0]
    set out [[$lowest findITerm Y] getNet]
    set loads {}
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $feed
    }
    foreach inst [lrange $chain 0 [expr {$count - 1}]] {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && $net ne $feed && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    return $feed
}

# judges every chain and takes out cells where the registers below come over limit ps late at the
# slow corner; returns the nets to route again
proc trim_clock_delays {limit cell} {
    set mean [mean_clock_arrival clk slow]
    set fast_mean [mean_clock_arrival clk fast]
    set chains [trim_chains $cell]
    set nets {}
    set trimmed 0
    set removed 0
    foreach chain $chains {
        set lowest [lindex $chain 0]
        set registers [balance_registers [[$lowest findITerm Y] getNet]]
        if {![llength $registers]} continue
        set slow_off [expr {[balance_mean $registers slow] - $mean}]
        if {$slow_off <= $limit} continue
        set fast_off [expr {[balance_mean $registers fast] - $fast_mean}]
        # the arrival at the loads, and at each cell's input: taking out the lowest m cells puts the
        # loads where the input of the m-th stands
        set out_slow ""
        set out_fast ""
        foreach iterm [[[$lowest findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set out_slow [trim_pin_arrival $inst $pin slow]
                set out_fast [trim_pin_arrival $inst $pin fast]
                break
            }
        }
        if {$out_slow eq "" || $out_fast eq ""} continue
        set best 0
        set best_cost [expr {max(abs($slow_off), abs($fast_off))}]
        set best_after [list $slow_off $fast_off]
        for {set m 1} {$m <= [llength $chain]} {incr m} {
            set inst [lindex $chain [expr {$m - 1}]]
            set gain_slow [expr {$out_slow - [trim_pin_arrival $inst A slow]}]
            set gain_fast [expr {$out_fast - [trim_pin_arrival $inst A fast]}]
            set after_slow [expr {$slow_off - $gain_slow}]
            set after_fast [expr {$fast_off - $gain_fast}]
            set cost [expr {max(abs($after_slow), abs($after_fast))}]
            if {$cost < $best_cost} {
                set best $m
                set best_cost $cost
                set best_after [list $after_slow $after_fast]
            }
        }
        if {!$best} continue
        set name [plain_name $lowest]
        lappend nets [trim_remove $chain $best]
        incr trimmed
        incr removed $best
        puts [format "clock trim: %s, %d of %d cells out, %d registers from %.1f to %.1f ps (slow) and %.1f to %.1f ps (fast) off the mean" \
            $name $best [llength $chain] [llength $registers] $slow_off [lindex $best_after 0] $fast_off [lindex $best_after 1]]
    }
    puts [format "clock trim: %d chains judged against %.1f ps (slow) and %.1f ps (fast), %d trimmed, %d delay cells out" \
        [llength $chains] $mean $fast_mean $trimmed $removed]
    return $nets
}
