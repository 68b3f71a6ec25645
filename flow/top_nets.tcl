# long buses
# the nets of a bus from its ports and registers up to the next register, gate or port, repeaters
# included: the texture pipe's spans and the fill broadcast from the spine centre to the partitions
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc bus_nets {port_pattern register_pattern} {
    set block [ord::get_db_block]
    set heads {}
    foreach bterm [$block getBTerms] {
        if {$port_pattern ne "" && [string match $port_pattern [$bterm getName]]} {
            lappend heads [$bterm getNet]
        }
    }
    foreach inst [$block getInsts] {
        if {[regexp $register_pattern [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend heads [$iterm getNet]
                }
            }
        }
    }
    set found {}
    while {[llength $heads]} {
        set heads [lassign $heads net]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_repeater $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend heads [$output getNet]
                }
            }
        }
    }
    return [dict values $found]
}

proc texture_nets {} {
    bus_nets tex_in_* {^u_texture_pipe\.(stage1|out)_(data|valid)}
}

proc broadcast_nets {} {
    bus_nets "" {^u_fill_broadcast\.broadcast_}
}

# the reset and rail handshake pins on the west edge, to and from their synchronizers and the rail
# sequencer at the spine centre
proc handshake_nets {} {
    set acknowledge {^u_rail_sequencer\.acknowledge_port}
    set nets [concat [bus_nets *rst_n $acknowledge] [bus_nets pwr_* $acknowledge]]
    # an output's nets back from its port through the repeaters to the gate that drives them
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || ![string match pwr_* [$bterm getName]]} continue
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            lappend nets $net
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    lsort -unique $nets
}

# bus layers
# the texture wires run over the partitions on M6 and M7, and the fill broadcast and the half die
# from the reset and rail pins to the spine centre on them too, leaving the lower layers to the rest;
# a layer range for each net is the router's own command, given by a hook. the texture bus takes
# TOP_TEXTURE_LAYERS, the broadcast TOP_BROADCAST_LAYERS, the few nets of the resets and the rail
# handshake TOP_HANDSHAKE_LAYERS; an empty range leaves the nets to the router
proc keep_buses_high {} {
    set groups {}
    foreach {name nets variable} [list texture [texture_nets] TOP_TEXTURE_LAYERS \
                                       broadcast [broadcast_nets] TOP_BROADCAST_LAYERS] {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            lappend groups $name $nets $::env($variable)
        } else {
            puts "bus layers: no range set for the $name nets, the router chooses"
        }
    }
    if {[info exists ::env(TOP_HANDSHAKE_LAYERS)] && $::env(TOP_HANDSHAKE_LAYERS) ne ""} {
        lappend groups handshake [handshake_nets] $::env(TOP_HANDSHAKE_LAYERS)
    } else {
        puts "bus layers: no range set for the handshake, the router chooses"
    }
    if {![llength $groups]} return
    if {![info exists ::env(ROUTER_NET_LAYERS)]} {
        puts "bus layers: no hook for a layer range per net, the router chooses"
        return
    }
    source $::env(ROUTER_NET_LAYERS)
    foreach {name nets layers} $groups {
        route_nets_on_layers $nets $layers
        puts "bus layers: [llength $nets] $name nets on $layers"
    }
}

# routing capacity
# the spine holds the top's cells, and the texture bus and the fill broadcast run along it beside them.
# with every track taken as free (run t15), the global router led a 100 um texture piece across M2, M4,
# M5, M6 and M7 with a layer change every few um, and the detailed router took it across M2, M4 and M6
# with 140 vias, about 45 ohm per um where clean M6 has 12: the texture's routed wire took about 1 ps
# per um where the placement estimate gave 0.55, and every long net of the spine lost likewise. the
# global router now leaves a share of each layer aside (TOP_LAYER_ADJUSTMENTS, pairs of a layer and
# its share), most of the thin M2 and M3, so that the long nets go up; in run e7 the routed layout
# came out 80 ps better. an empty list leaves every track to it
proc set_routing_capacity {} {
    if {![info exists ::env(TOP_LAYER_ADJUSTMENTS)] || $::env(TOP_LAYER_ADJUSTMENTS) eq ""} {
        puts "routing capacity: every track free"
        return
    }
    foreach {layer share} $::env(TOP_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $share
    }
    puts "routing capacity: layers adjusted by $::env(TOP_LAYER_ADJUSTMENTS)"
}
