# port buffers
# every port that switches meets a buffer first. buffer_ports leaves out the ports whose net meets a cell
# that must stay as it is (a clamp or an input gate beside a fetch port), and a clamp's own buffer has no
# load pin to stand before where the clamp drives a port alone, so such a port gets its buffer here,
# beside the cell that its net meets. ports on a tie cell are constant and keep it.
proc is_buffer_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]}
}

# an input port is judged by every load on its net, an output port by its driver alone
proc bare_ports {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk ring_clk}} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set cells {}
        set tied 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                set tied 1
            }
            if {($input ? [$iterm isInputSignal] : [$iterm isOutputSignal]) && ![is_buffer_cell $inst]} {
                lappend cells $inst
            }
        }
        if {!$tied && [llength $cells]} {
            lappend found [list $bterm [lindex $cells 0]]
        }
    }
    return $found
}

# the buffer goes after the port's driver, which the tool refuses while a clamp or gate on the net is
# kept as it is; the mark is lifted for the insertion alone and the cell itself is not changed
proc buffer_bare_ports {buffer_cell} {
    set added 0
    set fetch_nets {}
    foreach item [bare_ports] {
        lassign $item bterm cell
        lassign [$cell getLocation] x y
        set net [$bterm getNet]
        set kept {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] isDoNotTouch]} {
                lappend kept [$iterm getInst]
                [$iterm getInst] setDoNotTouch 0
            }
        }
        insert_buffer -buffer_cell $buffer_cell -net [get_nets [plain_name $net]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name port_buffer -net_name port_net
        foreach inst $kept {
            $inst setDoNotTouch 1
        }
        if {[string match fetch* [$bterm getName]]} {
            lappend fetch_nets [$bterm getNet]
        }
        incr added
    }

    # a later repair could take a fetch port's buffer out where the clamp net has other loads too, so those
    # buffers, which stand across the strip from their ports, stay as they are. the scan outputs run to
    # the west edge, and repair extends their buffers
    foreach net $fetch_nets {
        foreach iterm [$net getITerms] {
            if {[string match *port_buffer* [[$iterm getInst] getName]]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
    puts "port buffers: $added ports that met a clamp, gate or other cell first"
}

proc report_bare_ports {} {
    set found [bare_ports]
    set names [lmap item $found {[lindex $item 0] getName}]
    puts "ports without a buffer: [llength $found] [lrange $names 0 9]"
}

# the port buffers are kept as they are through a stage's repairs: in run t8 the repair at global route
# took out the buffers of l2_fill_valid and l2_req_credit (their hold cells included), so that the clock
# gate's enable and an AND gate met the port's net themselves. returns the buffers it marked, which the
# stage frees again with release_port_buffers
proc keep_port_buffers {} {
    set kept {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_buffer_cell $inst] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend kept $inst
            }
        }
    }
    puts "port buffers kept through the repair: [llength $kept]"
    return $kept
}

proc release_port_buffers {kept} {
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
}
