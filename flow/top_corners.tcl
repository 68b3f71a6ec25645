source $::env(FLOW_DIR)/common.tcl

# design and both corners
# setup is timed at the slow corner and hold at the fast one, each with its own partition view. a stage
# after the clock tree sets clock_tree_built first, so that the port delays follow the built tree.
read_db $::env(STAGE_INPUT)
define_corners slow fast
foreach corner {slow fast} {
    if {$corner eq "fast"} {
        set libs [concat $::env(KIT_FAST_LIBS) $::env(KIT_SLVT_FAST_LIBS)]
    } else {
        set libs [concat $::env(KIT_SLOW_LIBS) $::env(KIT_SLVT_SLOW_LIBS)]
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_liberty -corner slow $::env(TOP_PARTITION_SLOW_LIB)
read_liberty -corner fast $::env(TOP_PARTITION_FAST_LIB)

# constraints
# the layout leaves the scan enable free, so that hold repair also covers the shift paths between the
# scan flops; the functional mode holds it low only at sign-off
# the functional mode takes the paths from the scan inputs and into the partitions' scan inputs as false,
# but the shift mode times them for hold (into the chain heads and through the input gates), so the
# layout keeps those false paths for setup alone
proc read_top_sdc {} {
    read_sdc $::env(TOP_SDC)
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -from [get_ports scan_in*]
    set_false_path -setup -from [get_ports scan_in*]
    unset_path_exceptions -to [get_pins u_partition*/scan_in*]
    set_false_path -setup -to [get_pins u_partition*/scan_in*]
}
read_top_sdc

# port budgets on the stage's wires
# the port delays count from the register whose clock arrival lies nearest the mean, chosen when the
# constraints are read. read before the wires are estimated or extracted, the choice fell in run t7e's
# ECO stage on an arbiter register that the extracted wires put 54 ps (slow) and 43 ps (fast) before the
# mean: the fill inputs then seemed to need about 50 ps more hold delay than sign-off asks, and got four
# delay cells a bit (-222.8 ps of setup at sign-off). once a stage has its wires, and again whenever the
# tree changes, the constraints are read anew, so that the choice follows those wires.
proc refresh_port_budgets {} {
    read_top_sdc
    foreach corner {slow fast} {
        puts [format "port budgets: mean clk arrival %.1f ps at the %s corner" [mean_clock_arrival clk $corner] $corner]
    }
}

# layout rules
set_thread_count $::env(TOP_THREADS)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE_CELLS)
# synthesis maps each flop to the smallest size, and the scan stage swaps it for the scan flop of that
# size, which the list of unused cells bars; the repairs may size registers up among these. on run t7e's
# placement the worst paths started at x1 scan flops whose outputs drove 7 to 9 fF at 118 to 127 ps of
# slew (128 ps from clock to output), and one round of setup repair with the sizes free took the
# worst slack from -235.0 to -202.2 ps by sizing 445 registers up
unset_dont_use $::env(TOP_FLOP_SIZES)
set_dont_use $::env(TOP_SMALL_CELLS)
set_dont_use $::env(KIT_SLVT_CELLS)

# switched outputs
# each partition output reaches its clamp over one net, which placement marked; no repair may buffer it
set switched 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set_dont_touch [get_nets [plain_name [$iterm getNet]]]
            incr switched
        }
    }
}
puts "switched outputs: $switched nets kept as they are"
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# repair to the limits alone
# on global routes the router's repair also buffers the nets into and over the partitions against
# noise from their neighbours, which no limit of sign-off asks for; that took 11,460 buffers at the
# top and chains of them on every long span. a hook of the router's own settings turns it off.
if {[info exists ::env(ROUTER_REPAIR_LIMITS)]} {
    source $::env(ROUTER_REPAIR_LIMITS)
    repair_to_limits_only
}

# die-wide registers
# a register named in TOP_DIE_WIDE_SOURCES reaches the whole die, where no buffering of its net meets a
# cycle, so repair leaves its paths out and they are timed for the reports only
proc without_die_wide_paths {script} {
    set sources [get_cells -quiet $::env(TOP_DIE_WIDE_SOURCES)]
    if {[llength $sources]} {
        set_false_path -from $sources
    }
    uplevel 1 $script
    if {[llength $sources]} {
        unset_path_exceptions -from $sources
    }
}

# setup repair
# SLVT cells serve setup repair alone
source $::env(FLOW_DIR)/top_threshold.tcl

# hold repair
# the delay cells, which the kit's list of unused cells bars, serve hold repair alone
# before routing, the estimated clock wires come out about 16% slower than the extracted ones (run
# l1: a mean arrival of 853 ps at global route, 718 ps routed), so the on-chip derates of two clock
# paths at every port, and the hold misses that they make, look larger than they are: in run l3 the
# hold cells on l2_fill_data[5] left 39 ps of hold at the fast corner in sign-off and took 240 ps of
# its setup at the slow one. with TOP_HOLD_BEFORE_ROUTE at 0 hold is repaired on the routed wires alone
# (flow/top_eco.tcl).
proc repair_hold_before_route {} {
    if {$::env(TOP_HOLD_BEFORE_ROUTE)} {
        repair_hold
    } else {
        puts "hold repair: left to the routed wires"
    }
}

proc repair_hold {} {
    unset_dont_use $::env(TOP_HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -allow_setup_violations
    set_dont_use $::env(TOP_HOLD_CELLS)
}

# slack at both corners
proc report_stage_slack {stage} {
    set reports $::env(STAGE_DIR)/reports
    file mkdir $reports
    foreach corner {slow fast} {
        puts [format "%s %s: worst setup %.1f ps, setup tns %.1f ps, worst hold %.1f ps" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
    report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} > $reports/${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}
