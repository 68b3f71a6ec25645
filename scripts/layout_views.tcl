# netlist and parasitics of a level's layout database, for the netlist simulations and flat timing
# a routed database is extracted with the kit's rules; a globally routed or placed one gets estimated wires,
# which the SPEF's header names
source $::env(FLOW_DIR)/common.tcl

read_corner_libs slow
read_slvt_libs slow
foreach lib $::env(VIEW_EXTRA_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(KIT_RC)
set_thread_count $::env(VIEW_THREADS)

# netlist
# fill, taps and decaps carry no logic and are left out
write_verilog -remove_cells [get_lib_cells {FILLER* TAPCELL* DECAP*}] $::env(VIEW_NETLIST)
puts "views: netlist $::env(VIEW_NETLIST)"

# chain order
# traced on the database by the flow's own procedures, for a stage before the route stage writes it. A
# level whose chains are not stitched yet gets no chain file, which the scan check then reports, and
# its netlist and parasitics are still written
if {[info exists ::env(VIEW_CHAINS)] && $::env(VIEW_CHAINS) ne ""} {
    file delete -force $::env(VIEW_CHAINS)
    if {$::env(VIEW_LEVEL) eq "partition"} {
        set trace {
            source $::env(FLOW_DIR)/partition_scan.tcl
            write_scan_chains $::env(VIEW_CHAINS) $::env(PARTITION_SCAN_CHAINS)
        }
    } else {
        set trace {
            source $::env(FLOW_DIR)/top_scan.tcl
            write_top_chains $::env(VIEW_CHAINS) [top_scan_ports]
        }
    }
    if {[catch $trace message]} {
        file delete -force $::env(VIEW_CHAINS)
        puts "views: no chain order: $message"
    } else {
        puts "views: chain order $::env(VIEW_CHAINS)"
    }
}

# parasitics
set method $::env(VIEW_PARASITICS)
if {$method eq "extract"} {
    # a layout with shorts or opens is not extracted unless VIEW_ALLOW_FAULTS is 1, for a first look at a
    # route that is not clean yet
    set faults [expr {[info exists ::env(VIEW_ALLOW_FAULTS)] && $::env(VIEW_ALLOW_FAULTS) eq "1" ? "-allow_connection_faults" : ""}]
    extract_parasitics -ext_model_file $::env(KIT_RCX_RULES) {*}$faults
    write_spef $::env(VIEW_SPEF)
} elseif {$method eq "global_routing" || $method eq "placement"} {
    # the level's wires before routing take the resistance and capacitance that its own placement report
    # takes (VIEW_WIRE_LAYERS; the top's long nets run on M4 and above, the kit's default is M2 and M3)
    if {[info exists ::env(VIEW_WIRE_LAYERS)] && $::env(VIEW_WIRE_LAYERS) ne ""} {
        set_wire_rc -signal -layers $::env(VIEW_WIRE_LAYERS)
        puts "views: signal wires estimated as on $::env(VIEW_WIRE_LAYERS)"
    }
    estimate_parasitics -$method -spef_file $::env(VIEW_SPEF)
} else {
    error "unknown parasitics method $method"
}
if {![file exists $::env(VIEW_SPEF)]} {
    error "no SPEF written to $::env(VIEW_SPEF)"
}
puts "views: parasitics by $method in $::env(VIEW_SPEF)"
