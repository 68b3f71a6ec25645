source $::env(FLOW_DIR)/common.tcl

# design
# from the tree stage on (databases 4_ and later) the clocks are propagated through the built tree, and
# setup is judged at the slow corner and hold at the fast one, as the flow repairs them; before the
# tree, the slow corner alone with ideal clocks
set tree_built [regexp {^[4-9]_} [file tail $::env(METRICS_ODB)]]
if {$tree_built} {
    read_both_corners
    foreach lib $::env(METRICS_EXTRA_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(METRICS_EXTRA_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    read_corner_libs slow
    read_slvt_libs slow
    foreach lib $::env(METRICS_EXTRA_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(METRICS_ODB)
puts "metrics: reading constraints $::env(METRICS_SDC)"
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(METRICS_SDC)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(KIT_RC)
set block [ord::get_db_block]
set metrics [dict create]

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
# an endpoint that only a set_max_delay bounds (the first stage of a synchronizer) has no clocked check,
# yet it is constrained: count it only if no path with a required time ends there
set unconstrained 0
foreach line [split $text "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [regexp {unconstrained endpoints} $pin]} {
        continue
    }
    sta::redirect_string_begin
    report_checks -to [get_pins $pin] -path_delay max -format end
    set report [sta::redirect_string_end]
    if {[regexp {\(MET\)|\(VIOLATED\)} $report]} {
        puts "metrics: $pin is bounded by a maximum delay only"
    } else {
        puts "metrics: unconstrained endpoint $pin"
        incr unconstrained
    }
}
dict set metrics unconstrained_endpoints $unconstrained

# macros
# every macro placed, inside the core and clear of every other macro
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "metrics: macro [$inst getName] is unplaced or outside the core"
        incr illegal
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "metrics: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            incr illegal
        }
    }
}
dict set metrics macros [llength $macros]
dict set metrics illegal_macros $illegal

# supplies
set unconnected 0
foreach net $::env(METRICS_SUPPLIES) {
    if {[catch {check_power_grid -net $net} message]} {
        puts "metrics: supply $net: $message"
        incr unconnected
    }
}
dict set metrics unconnected_supplies $unconnected

# routing state
# a net with two or more terminals and no wire is unrouted once the design has any signal wire
set routed_nets 0
set unrouted_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted_nets
    } else {
        incr routed_nets
    }
}
dict set metrics routed $routed_nets
dict set metrics unrouted_nets [expr {$routed_nets > 0 ? $unrouted_nets : -1}]

# slack
# the timer works in seconds; the figures are in ps
# a routed database is extracted for the timer (-for_timing, on which faults of the layout only warn),
# and the constraints are read again so that the port budgets' reference register is chosen on the
# extracted wires; a database without routed wires gets placement parasitics
if {$routed_nets > 0} {
    extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
    read_sdc $::env(METRICS_SDC)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    puts "metrics: slack on extracted wires"
} else {
    # a level's wires before routing take the resistance and capacitance that its own placement report
    # takes (METRICS_WIRE_LAYERS; the top's long nets run on M4 and above, the kit's default is M2 and M3)
    if {[info exists ::env(METRICS_WIRE_LAYERS)] && $::env(METRICS_WIRE_LAYERS) ne ""} {
        set_wire_rc -signal -layers $::env(METRICS_WIRE_LAYERS)
        puts "metrics: signal wires estimated as on $::env(METRICS_WIRE_LAYERS)"
    }
    estimate_parasitics -placement
    puts "metrics: slack on placement parasitics"
}
proc corner_worst_slack {delay corner} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] 0]
    if {$path eq ""} {
        error "metrics: no $delay path at the $corner corner"
    }
    return [expr {[$path slack] * 1e12}]
}
if {$tree_built} {
    set setup_wns [corner_worst_slack max slow]
    set hold_wns [corner_worst_slack min fast]
} else {
    set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
}
dict set metrics setup_wns_ps [format %.1f $setup_wns]
dict set metrics setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
dict set metrics hold_wns_ps [format %.1f $hold_wns]

set out [open $::env(METRICS_OUT) w]
puts $out "\{"
set first 1
foreach key [dict keys $metrics] {
    puts -nonewline $out [expr {$first ? "" : ",\n"}]
    puts -nonewline $out "  \"$key\": [dict get $metrics $key]"
    set first 0
}
puts $out "\n\}"
close $out
puts "metrics: written $::env(METRICS_OUT)"
