# flat timing of the top with every partition's netlist and parasitics beneath it, at one corner a session
# the slow corner gives setup and the fast corner hold; both report the worst paths through the pins of each
# partition, which are the paths that cross its boundary
source $::env(FLOW_DIR)/common.tcl

set corner $::env(FLAT_CORNER)
set delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]

# design
# the partition is read as its netlist, never as its timing view, so that its paths are timed inside it
read_corner_libs $corner
read_slvt_libs $corner
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design silverbell_icf
set partitions [get_cells u_partition*]
if {[llength $partitions] != 8} {
    error "the linked top has [llength $partitions] partition instances, not 8"
}
set_thread_count $::env(FLAT_THREADS)

# parasitics
# one file for the top and the partition's file for each of its copies. a net without parasitics counts
# only if it has loads and carries no constant, from a tie cell or a buffer of one
proc is_tie {cell} {
    return [expr {$cell ne "" && [string match TIE* [get_property $cell ref_name]]}]
}

proc is_constant {cell} {
    if {$cell eq ""} {
        return 0
    }
    if {[is_tie $cell]} {
        return 1
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {![regexp {^(BUF|HB|INV)} [get_property $cell ref_name]] || [llength $inputs] != 1} {
        return 0
    }
    set net [get_nets -quiet -of_objects $inputs]
    if {$net eq ""} {
        return 0
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"] {
        if {![is_tie [get_cells -of_objects $pin]]} {
            return 0
        }
    }
    return 1
}

read_spef $::env(FLAT_TOP_SPEF)
for {set partition 0} {$partition < 8} {incr partition} {
    read_spef -path u_partition$partition $::env(FLAT_PARTITION_SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated 0
foreach line [split $text "\n"] {
    # a net that the checks below cannot judge counts as unannotated, so an odd name fails the run
    set code [catch {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        set cell ""
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        } else {
            set cell [lindex [get_cells -quiet -of_objects [lindex $driver 0]] 0]
        }
        if {$driver eq ""} {
            error "unparsed line of the annotation report: $line"
        }
        # a name can match a pin of the top and the same pin under a partition's hierarchy
        set driver [lindex $driver 0]
        set net [get_nets -quiet -of_objects $driver]
        if {[llength $net] == 0 || [is_constant $cell]} {
            continue
        }
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$loads > 0} {
            # a port's net can come back with the partition's net beneath it; the first names them
            puts "flat timing: no parasitics on [get_full_name [lindex $net 0]], driven by $name"
            incr unannotated
        }
    } problem]
    if {$code == 1} {
        puts "flat timing: cannot judge the parasitics of [string trim $line]: $problem"
        incr unannotated
    }
}

# constraints and clocks
# once the top's clock tree is built every clock is propagated, and the port budgets count from the mean
# clock arrival at the registers, partitions' included, so the constraints are read after the parasitics.
# before that the top's clock net is a single placed net, so every clock stays ideal and the partitions'
# tree latency is left out
if {$::env(FLAT_PROPAGATE) eq "all"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_PROPAGATE) eq "all"} {
    set_propagated_clock [all_clocks]
}

proc figure {name value} {
    puts "FIGURE $name $value"
}

proc path_figures {prefix paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        figure ${prefix}_slack_ps none
        return
    }
    figure ${prefix}_slack_ps [format %.1f [sta::time_sta_ui [$worst slack]]]
    figure ${prefix}_from [get_full_name [$worst startpoint]]
    figure ${prefix}_to [get_full_name [$worst endpoint]]
}

figure flat_corner $corner
figure flat_clocks $::env(FLAT_PROPAGATE)
figure flat_unannotated_nets $unannotated

# worst path anywhere, and the total of the misses
path_figures flat_${check} [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
figure flat_${check}_tns_ps [format %.1f [sta::total_negative_slack -$delay]]
set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
figure flat_${check}_failing_endpoints [llength $failing]

# paths across each partition's boundary, either way
set boundary {}
for {set partition 0} {$partition < 8} {incr partition} {
    set paths [find_timing_paths -path_delay $delay -through [get_pins u_partition$partition/*] -sort_by_slack -group_path_count 1]
    path_figures flat_${check}_boundary$partition $paths
    lappend boundary {*}$paths
}
path_figures flat_${check}_boundary $boundary

# reports
report_checks -path_delay $delay -through [get_pins u_partition*/*] -group_path_count 10 -format end
report_checks -path_delay $delay -through [get_pins u_partition*/*] -fields {fanout capacitance slew} -digits 1
report_checks -path_delay $delay -group_path_count 10 -format end
puts "flat timing: done"
