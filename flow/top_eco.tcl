set clock_tree_built 1
source $::env(FLOW_DIR)/top_corners.tcl
source $::env(FLOW_DIR)/top_nets.tcl
source $::env(FLOW_DIR)/top_scan.tcl
source $::env(FLOW_DIR)/top_ports.tcl
source $::env(FLOW_DIR)/top_buses.tcl
source $::env(FLOW_DIR)/top_clock_balance.tcl
source $::env(FLOW_DIR)/top_clock_trim.tcl
source $::env(ROUTER_ROUTED_STEPS)
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# extraction
# a layout with shorts or opens is extracted only with the faults allowed, which the log then says. a plain
# extraction reaches the timer only through a SPEF: the timing between the stages takes the extraction
# handed to the timer (-for_timing, on which faults only warn), and the final one writes and reads a SPEF
proc extract_routed {} {
    if {[catch {extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)} message]} {
        puts "extraction with connection faults allowed: $message"
        extract_parasitics -ext_model_file $::env(KIT_RCX_RULES) -allow_connection_faults
    }
}

proc extract_for_timing {} {
    extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
}

# OpenROAD's extraction of the layout as it stands (flow/open_extract.tcl), read at both corners; the
# clock trim and the hold pads are judged on it
proc read_open_parasitics {name} {
    set def $::env(STAGE_DIR)/$name.def
    set spef $::env(STAGE_DIR)/$name.spef
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_LEFS) [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS) $::env(TOP_PARTITION_LEF)]
    exec $::env(EXTRACT_EXE) -exit -no_init $::env(FLOW_DIR)/open_extract.tcl > $::env(STAGE_DIR)/logs/$name.log 2>@1
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    file delete $def
    refresh_port_budgets
}

# router markers
# the markers that the route left are mended first, so that the timing repair extracts a sound layout
puts "router markers after the route: [mend_router_markers]"

# clock delay trim (flow/top_clock_trim.tcl) on OpenROAD's extraction; the nets whose loads changed are
# routed again before the repair
if {$::env(ECO_CLOCK_TRIM) ne ""} {
    read_open_parasitics 5_3_trim
    global_route -start_incremental
    set trim_nets [trim_clock_delays $::env(ECO_CLOCK_TRIM) $::env(TOP_CLOCK_DELAY_CELL)]
    foreach net [lsort -unique $trim_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -verbose 0
    puts "router markers after the clock trim: [mend_router_markers]"
}

# timing on the routed wires
# setup and hold are repaired on extracted parasitics, each round routed and extracted again; a round
# that ends worse is taken back. the delay cells serve hold, SLVT cells setup.
extract_for_timing
refresh_port_budgets
report_stage_slack 5_2_route
allow_slvt
unset_dont_use $::env(TOP_HOLD_CELLS)
set port_buffers [keep_port_buffers]
if {[catch {repair_on_extracted_wires [dict create rounds $::env(TOP_ECO_ROUNDS) hold_margin $::env(TOP_HOLD_MARGIN) \
        rules $::env(KIT_RCX_RULES) keep_sizes 1 keep_layers 1]} message]} {
    puts "timing repair on the routed wires stopped: $message"
}
set_dont_use $::env(TOP_HOLD_CELLS)
set_dont_use $::env(KIT_SLVT_CELLS)
release_port_buffers $port_buffers
extract_for_timing
restore_thresholds $::env(TOP_SLVT_MARGIN) $::env(TOP_SLVT_LIMIT)

# changed cells
# the cells' masters and places, before a step that changes some of them; after it, the changed and new
# cells are legalized with the others locked, and their nets routed again
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

proc route_changed_cells {before} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend changed $inst
        }
    }
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -verbose 0
    list [llength $changed] [dict size $nets]
}

# buffers whose loads still see a slower edge than the given slew (ps) are sized up a step, up to x24,
# where the repair left them (in run t18's ECO trial a 123 um net from an x6 buffer kept 298 ps)
proc upsize_slow_drivers {slew} {
    set next {BUFx2 BUFx4f BUFx3 BUFx4f BUFx4 BUFx4f BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx12f BUFx8 BUFx12f
              BUFx10 BUFx12f BUFx12 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24}
    set sized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] || ![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[RL]|_ASAP7_75t_SL)$} [[$inst getMaster] getName] -> size flavour]} continue
        if {![dict exists $next $size]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net isDoNotTouch]} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
            }
        }
        if {$worst > $slew} {
            replace_cell [get_cells [$inst getName]] [dict get $next $size]$flavour
            incr sized
        }
    }
    return $sized
}

# slew margin
# the sign-off extraction read some long nets slower than the flow's: in run t18 an input gate's
# buffer 250 um from its driver stood at 296 ps in the flow and 360 ps at sign-off, over the 320 ps
# limit. the drivers are repaired to the slew and capacitance limits less TOP_LIMIT_MARGIN percent, the
# port buffers kept
if {$::env(TOP_LIMIT_MARGIN) ne ""} {
    extract_for_timing
    set before [cell_state]
    set port_buffers [keep_port_buffers]
    global_route -start_incremental
    repair_design -slew_margin $::env(TOP_LIMIT_MARGIN) -cap_margin $::env(TOP_LIMIT_MARGIN)
    release_port_buffers $port_buffers
    lassign [route_changed_cells $before] cells nets
    puts "limit margin: $cells cells changed or added, $nets nets routed again"
    extract_for_timing
}

# start registers
# the repairs on the routed wires size few registers: in run e7 the worst path started at an x1 register
# whose output, 13 fF of wire to the pending table, rose in 172 ps and left it 132 ps after its clock.
# each register that starts a path under 0 ps at the slow corner, but for the port registers, is tried
# at the largest size of its flavour (TOP_START_REGISTER_SIZE); the size stays where the worst setup slack of its paths gains and
# the hold slack of its paths at the fast corner stays over TOP_HOLD_PAD_BELOW, or does not fall. the
# cells are then legalized with the others locked, and the nets of the sized cells routed again.
proc path_slack {from delay corner} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -from $from] 0]
    expr {$path eq "" ? 1e6 : [get_property $path slack]}
}

# registers on port paths keep their size: a larger register loads its clock branch, and the port
# registers are to stay within 5% of the period of their mean clock arrival (in run t18 the texture's
# sized output registers came 37.5 ps after the mean at the slow corner, over the 33.3 ps bar)
proc port_register_names {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match scan_* [get_full_name $port]] && [get_full_name $port] ne "test_mode"} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set names {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        if {![catch {get_cells -of_objects $pin} cell] && [llength $cell] == 1} {
            dict set names [get_full_name $cell] 1
        }
    }
    return $names
}

proc size_start_registers {size hold_bar} {
    set block [ord::get_db_block]
    set port_registers [port_register_names]
    set starts {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set pin [get_property $path startpoint]
        if {[catch {get_cells -of_objects $pin} cells] || [llength $cells] != 1} continue
        dict set starts [get_full_name $cells] 1
    }
    set sized {}
    foreach name [dict keys $starts] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $port_registers $name]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(SDFHx)([0-9])(_ASAP7_75t_[RL])$} $master -> stem drive flavour] || $drive >= $size} continue
        set cell [get_cells $name]
        set setup [path_slack $cell max slow]
        set hold [path_slack $cell min fast]
        replace_cell $cell $stem$size$flavour
        set new_setup [path_slack $cell max slow]
        set new_hold [path_slack $cell min fast]
        if {$new_setup > $setup + 0.5 && ($new_hold >= $hold_bar || $new_hold >= $hold)} {
            lappend sized $inst
            puts [format "start registers: %s to %s, setup %.1f to %.1f ps slow, hold %.1f to %.1f ps fast" \
                      $name $stem$size$flavour $setup $new_setup $hold $new_hold]
        } else {
            replace_cell $cell $master
        }
    }
    if {![llength $sized]} {
        return 0
    }
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sized $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    foreach inst $sized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -verbose 0
    llength $sized
}
if {$::env(TOP_START_REGISTER_SIZE) ne ""} {
    extract_for_timing
    puts "start registers: [size_start_registers $::env(TOP_START_REGISTER_SIZE) $::env(TOP_HOLD_PAD_BELOW)] sized up"
    extract_for_timing
}

# hold pads
# the repair's hold rounds can stop short of their margin at a few ends: in run t15 a fetch address bit
# into partition 6 kept 2.2 ps of hold at the fast corner, with 29.7 ps of setup slack at the slow one,
# and the sign-off timing, which reads the partition flat, found that end 4.6 ps worse (run t14: -2.4
# ps). the pads are judged on OpenROAD's extraction (flow/open_extract.tcl), at both corners, since the
# router's own extraction read the texture inputs' hold 15.6 ps better at the slow corner on run g6,
# where the sign-off timing found 213 of them under 0. every end under TOP_HOLD_PAD_BELOW of hold at
# either corner gets one cell before its pin, the
# first of TOP_HOLD_PAD_CELLS (least delay first) that lifts it over that bar, or else the largest that
# keeps TOP_HOLD_PAD_SETUP of setup slack at the slow corner; an end that no cell serves keeps none.
# a delay cell costs about twice at the slow corner what it gives at the fast one (HB1xp67_R 33 and 15
# ps), the SLVT buffer 1.8 times, so the bar is met where the setup slack allows. the router's own
# commands do the rest: the other cells are locked while the new ones are legalized, and only the
# nets that changed are routed.
# the hold slack of an end is the worse of the two corners
proc end_slacks {name} {
    set hold 1e6
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay min -corner $corner -to [get_pins $name]] 0]
        if {$path ne ""} {
            set hold [expr {min($hold, [get_property $path slack])}]
        }
    }
    set setup [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $name]] 0]
    list $hold [expr {$setup eq "" ? 1e6 : [get_property $setup slack]}]
}

proc pad_hold_ends {below setup_margin cells} {
    set block [ord::get_db_block]
    set ends {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $below -group_path_count 10000 \
                          -endpoint_path_count 1] {
            set name [get_full_name [get_property $path endpoint]]
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} continue
            if {$name ni $ends} {
                lappend ends $name
            }
        }
    }
    if {![llength $ends]} {
        puts "hold pads: no end under $below ps"
        return 0
    }
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    global_route -start_incremental
    set nets {}
    set padded 0
    foreach name $ends {
        lassign [end_slacks $name] hold setup
        set net [[$block findITerm $name] getNet]
        set kept ""
        foreach cell $cells {
            set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name hold_pad \
                         -net_name hold_pad_net]
            lassign [end_slacks $name] new_hold new_setup
            if {$new_setup < $setup_margin} {
                bus_remove [list $pad]
                break
            }
            set kept [list $pad $cell $new_hold $new_setup]
            if {$new_hold >= $below} break
            # the next cell replaces this one
            bus_remove [list $pad]
            set kept [list "" $cell $new_hold $new_setup]
        }
        if {$kept eq ""} {
            puts [format "hold pads: %s keeps none (hold %.1f ps, setup %.1f ps slow)" $name $hold $setup]
            continue
        }
        lassign $kept pad cell new_hold new_setup
        if {$pad eq ""} {
            set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name hold_pad \
                         -net_name hold_pad_net]
            lassign [end_slacks $name] new_hold new_setup
        }
        lappend nets $net
        incr padded
        puts [format "hold pads: %s gets %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps slow" \
                  $name $cell $hold $new_hold $setup $new_setup]
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -verbose 0
    return $padded
}
if {$::env(TOP_HOLD_PAD_BELOW) ne ""} {
    read_open_parasitics 6_1_pads
    unset_dont_use $::env(TOP_HOLD_PAD_CELLS)
    puts "hold pads: [pad_hold_ends $::env(TOP_HOLD_PAD_BELOW) $::env(TOP_HOLD_PAD_SETUP) $::env(TOP_HOLD_PAD_CELLS)] ends padded"
    set_dont_use $::env(TOP_HOLD_PAD_CELLS)
    extract_for_timing
}

# slew margin on the last routes
# the routes that the later steps change can come out longer than the repair took them; buffers whose
# loads see a slower edge than the margin allows are sized up a step
if {$::env(TOP_LIMIT_MARGIN) ne ""} {
    set slew_aim [expr {320.0 * (100 - $::env(TOP_LIMIT_MARGIN)) / 100}]
    set before [cell_state]
    global_route -start_incremental
    set sized [upsize_slow_drivers $slew_aim]
    lassign [route_changed_cells $before] cells nets
    puts "limit margin: $sized buffers over $slew_aim ps on the routed wires sized up, $nets nets routed again"
    extract_for_timing
}

# markers left by the repair's routing
puts "router markers after the timing repair: [mend_router_markers]"

# fill
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VDD_SW VSS} {
    check_power_grid -net $net
}
puts "wiring faults: [wiring_faults]"
report_bare_ports
file delete $reports/6_final_drc.rpt
detailed_route -check_only -output_drc $reports/6_final_drc.rpt -verbose 1

# the router's count on the final database, which the flow gate reads
set final_violations 0
if {[file exists $reports/6_final_drc.rpt]} {
    set drc_report [open $reports/6_final_drc.rpt]
    set final_violations [regexp -all -line {^violation type} [read $drc_report]]
    close $drc_report
}
set count_file [open $::env(STAGE_DIR)/router_violations.txt w]
puts $count_file $final_violations
close $count_file
puts "router violations on the final database: $final_violations"

# final database
# written before extraction, which drops the router's patches
save_stage 6_final
write_verilog $::env(STAGE_DIR)/6_final.v
write_top_chains $::env(STAGE_DIR)/scan_chains.txt [top_scan_ports]

# slack on the extracted wires
extract_routed
write_spef $::env(STAGE_DIR)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_DIR)/6_final.spef
}
refresh_port_budgets
report_clock_skew -corner slow
report_clock_skew -corner fast
report_clock_latency -include_internal_latency
report_stage_slack 6_final

# slack on OpenROAD's extraction of the final layout, the one that the sign-off timing reads
read_open_parasitics 6_2_open
report_stage_slack 6_final_open
report_cell_mix
report_wire_length -summary
