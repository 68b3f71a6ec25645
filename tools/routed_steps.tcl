# steps on a routed design that the router offers as commands of its own, under the flow's names
# the flow's layout scripts call these procedures; every option of the router's commands stays here

# a copy of the design in memory, and the way back to it
proc keep_layout {name} {
    save_snapshot -replace $name
}

proc back_to_layout {name} {
    restore_snapshot $name
}

# mends the markers that the detailed router left on its own wires; returns the count that remains
proc mend_router_markers {} {
    finish_route
}

# opens, shorts and loops of wire; returns their count
proc wiring_faults {} {
    check_wiring
}

# timing repair on extracted wires: each round repairs, routes the changed nets and extracts again, and
# a round that ends worse is taken back. the settings are a dict in the flow's terms:
#   rounds         most rounds
#   setup_margin   setup slack to aim for (ps)
#   hold_margin    hold slack to aim for (ps)
#   rules          extraction rules file
#   drc_report     report of the router's markers
#   every_gain     1: a round is routed for any gain
#   keep_sizes     1: no cell is sized down
#   keep_layers    1: late long nets are not first routed again on faster layers
proc repair_on_extracted_wires {settings} {
    set options {}
    dict for {key value} $settings {
        switch -- $key {
            rounds { lappend options -rounds $value }
            setup_margin { lappend options -setup_margin $value }
            hold_margin { lappend options -hold_margin $value }
            rules { lappend options -extract_args [list -ext_model_file $value] }
            drc_report { lappend options -route_args [list -output_drc $value] }
            every_gain { if {$value} { lappend options -all_gains } }
            keep_sizes { if {$value} { lappend options -repair_args {-skip_size_down} } }
            keep_layers { if {$value} { lappend options -skip_layers } }
            default { error "repair on extracted wires: unknown setting $key" }
        }
    }
    repair_routed_timing {*}$options
}
