source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/partition_scan.tcl
read_kit slow
read_verilog $::env(STAGE_INPUT)
link_design icf_partition
read_sdc $::env(PARTITION_SDC)

# outline
# the core is the whole die, so that rows, straps and pins reach the edges that the top abuts
initialize_floorplan -site $::env(KIT_SITE) -rows $::env(PARTITION_ROWS) -sites $::env(PARTITION_SITES) -core_space 0
source $::env(KIT_TRACKS)
set_layout_rules
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# scan flops
# every flop becomes its scan twin now, so that placement sees the final cells and the fences below take
# the new instances
swap_scan_flops

# macro grid
# macro pins sit on M4 tracks (offset 0.012, pitch 0.048) when a macro's origin is a multiple of 0.048 in y;
# in x the origin goes on the site grid
proc snap {value step} {
    return [expr {round(floor($value / $step + 1e-6)) * $step}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc find_inst {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[plain_name $inst] eq $name} {
            return $inst
        }
    }
    error "no instance $name"
}

# data macros
# two rows of four facing pairs; row 0 (bytes 0 to 31) is written from the fill writer's gather register,
# which holds a beat for a whole cycle and can stand near its row, so it goes along the outer (south)
# edge; row 1 (bytes 32 to 63) is written straight from the fill input register at the spine pins, so it
# goes along the spine (north) edge. In each pair macro a (MY) and macro b (R0) turn their pins to the
# logic channel between them
set data_master [[ord::get_db] findMaster fakeram7_64x256]
set data_width [ord::dbu_to_microns [$data_master getWidth]]
set data_height [ord::dbu_to_microns [$data_master getHeight]]
set channel $::env(PARTITION_CHANNEL)
set row_pairs $::env(PARTITION_ROW_PAIRS)
set pair_width [expr {2 * $data_width + $channel}]
set pair_gap [expr {($width - $row_pairs * $pair_width) / $row_pairs}]
if {$pair_gap < 0} {
    error "a row of $row_pairs pairs with $channel um channels needs [expr {$row_pairs * $pair_width}] um"
}
set site_width [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]
set row_y {}
foreach edge $::env(PARTITION_ROW_EDGES) {
    if {$edge eq "south"} {
        lappend row_y [snap $::env(PARTITION_SOUTH_STRIP) 0.048]
    } else {
        lappend row_y [snap [expr {$height - $::env(PARTITION_NORTH_STRIP) - $data_height}] 0.048]
    }
}

# channels
# a macro's read data pins lie at its south end and its write data pins in its middle, both facing the
# channel; so every channel takes its write data at its north end and gives its first level of the way
# select at its south end, towards the response register at the outer edge
proc drives_macro_input {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}

proc fence {name x_low y_low x_high y_high} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
        [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]
    return [odb::dbGroup_create $region $name]
}

# channel fences
# in one fence over the whole channel the placer spread the pair's cells evenly along it, and the
# wires from the pins to them filled the channel's vertical tracks; so the cells that drive the macros'
# inputs are fenced beside the write data pins and all others beside the read data pins
set halo $::env(PARTITION_MACRO_HALO)
set channel_edges {}
set pair_count 0
set fenced_read 0
set fenced_write 0
for {set row 0} {$row < $::env(PARTITION_PAIR_ROWS)} {incr row} {
    set y [lindex $row_y $row]
    set read_top [lindex $::env(PARTITION_READ_ZONE) $row]
    lassign [lrange $::env(PARTITION_WRITE_ZONE) [expr {2 * $row}] [expr {2 * $row + 1}]] write_bottom write_top
    for {set pair 0} {$pair < $row_pairs} {incr pair} {
        set name [format $::env(PARTITION_PAIR_INSTANCE) $row $pair]
        set left [snap [expr {$pair_gap / 2 + $pair * ($pair_width + $pair_gap)}] $site_width]
        set right [snap [expr {$left + $data_width + $channel}] $site_width]

        # macro b abuts the next pair's macro a where the row leaves them less than the spacing of the
        # macros' obstructions; the router marks a narrower gap on M1 to M4, and a gap of one site still
        # on M4
        set next_left [snap [expr {$pair_gap / 2 + ($pair + 1) * ($pair_width + $pair_gap)}] $site_width]
        if {$pair < $row_pairs - 1 && $next_left - $right - $data_width < $::env(PARTITION_PAIR_MIN_GAP)} {
            set right [expr {$next_left - $data_width}]
        }
        set macro_a [find_inst $name/$::env(PARTITION_PAIR_MACRO_A)]
        set macro_b [find_inst $name/$::env(PARTITION_PAIR_MACRO_B)]
        put_macro $macro_a $left $y MY
        put_macro $macro_b $right $y R0

        set channel_left [expr {$left + $data_width + $halo}]
        set channel_right [expr {$right - $halo}]
        if {$row == 0} {
            lappend channel_edges [list [expr {$left + $data_width}] $right]
        }
        set read_group [fence channel_${row}_${pair}_read $channel_left $y $channel_right [expr {$y + $read_top}]]
        set write_side [expr {$write_bottom >= $data_height ? $::env(PARTITION_BAND_WRITE_SIDE) : 0.0}]
        set write_group [fence channel_${row}_${pair}_write [snap [expr {$channel_left - $write_side}] $site_width] \
            [expr {$y + $write_bottom}] [snap [expr {$channel_right + $write_side}] $site_width] [expr {$y + $write_top}]]
        foreach inst [$block getInsts] {
            if {[string first $name/ [plain_name $inst]] != 0 || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[drives_macro_input $inst] || [string first $name/$::env(PARTITION_PAIR_WRITE_CELLS) [plain_name $inst]] == 0} {
                $write_group addInst $inst
                incr fenced_write
            } else {
                $read_group addInst $inst
                incr fenced_read
            }
        }
        incr pair_count
    }
}
if {$pair_count * 2 != [llength [macros_of fakeram7_64x256]]} {
    error "placed [expr {2 * $pair_count}] data macros of [llength [macros_of fakeram7_64x256]]"
}
puts "cells fenced beside the read data pins: $fenced_read, beside the write data pins: $fenced_write"

# tag macros
# four facing pairs in the middle of the central band, kept off the mouths of the data channels, whose
# select outputs and write data cross the band there; pairs 0 and 3 stand midway between channels 0 and
# 1 and channels 2 and 3, and pairs 1 and 2 split the space between channels 1 and 2 in thirds
set tag_master [[ord::get_db] findMaster fakeram_32x46]
set tag_width [ord::dbu_to_microns [$tag_master getWidth]]
set tag_height [ord::dbu_to_microns [$tag_master getHeight]]
set tag_pair_width [expr {2 * $tag_width + $::env(PARTITION_TAG_CHANNEL)}]
set band_bottom [expr {[tcl::mathfunc::min {*}$row_y] + $data_height}]
set band_top [tcl::mathfunc::max {*}$row_y]
puts [format "central band %.2f um high" [expr {$band_top - $band_bottom}]]
set tag_y [snap [expr {($band_bottom + $band_top - $tag_height) / 2}] 0.048]
set middle_gap [expr {[lindex $channel_edges 2 0] - [lindex $channel_edges 1 1]}]
set tag_centers [list \
    [expr {([lindex $channel_edges 0 1] + [lindex $channel_edges 1 0]) / 2}] \
    [expr {[lindex $channel_edges 1 1] + $middle_gap / 3}] \
    [expr {[lindex $channel_edges 1 1] + 2 * $middle_gap / 3}] \
    [expr {([lindex $channel_edges 2 1] + [lindex $channel_edges 3 0]) / 2}]]

set tag_macros [macros_of fakeram_32x46]
if {[llength $tag_macros] != 8} {
    error "expected 8 tag macros, found [llength $tag_macros]"
}
foreach inst $tag_macros {
    if {![regexp $::env(PARTITION_TAG_WAY_PATTERN) [plain_name $inst] -> way]} {
        error "no way index in [plain_name $inst]"
    }
    set left [expr {[lindex $tag_centers [expr {$way / 2}]] - $tag_pair_width / 2}]
    if {$way % 2 == 0} {
        put_macro $inst [snap $left $site_width] $tag_y MY
    } else {
        put_macro $inst [snap [expr {$left + $tag_width + $::env(PARTITION_TAG_CHANNEL)}] $site_width] $tag_y R0
    }
}

# pins
# fetch pins leave the outer (south) edge, and the miss, fill, control and scan pins the spine (north) edge,
# with the clock in the middle of it; the wide buses are spread over the whole edge
proc bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc spread_pins {names y from to} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set x [expr {$from + $step / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer M3 -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

set rsp_data [bits fetch_rsp_data*]
set south [concat [lrange $rsp_data 0 255] \
    [bits fetch_req_valid] [bits fetch_req_addr*] [bits fetch_req_ready] [bits fetch_rsp_valid] [bits fetch_rsp_hit] \
    [lrange $rsp_data 256 511]]
spread_pins $south 0 1.0 [expr {$width - 1.0}]

set fill_data [bits fill_data*]
set west_of_clock [concat [lrange $fill_data 0 127] [bits fill_valid] [bits fill_beat*] [bits fill_line*] \
    [bits miss_valid] [bits miss_ready] [bits miss_line*] [bits rst_n]]
set east_of_clock [concat [bits ctl_*] [bits scan_en] [bits test_mode] [bits scan_in*] [bits scan_out*] \
    [lrange $fill_data 128 255]]
place_pin -pin_name clk -layer M3 -location [list [expr {$width / 2}] $height] -force_to_die_boundary
spread_pins $west_of_clock $height 1.0 [expr {$width / 2 - 1.0}]
spread_pins $east_of_clock $height [expr {$width / 2 + 1.0}] [expr {$width - 1.0}]

# port register fences
# each fence spans the pins of its register's bits, in the rows along their edge
proc pin_span {names} {
    set xs {}
    foreach name $names {
        lassign [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] found x y
        lappend xs [ord::dbu_to_microns $x]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

proc fence_cells {group pattern {index_low 0} {index_high 1000000}} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name $inst]
        if {![string match $pattern $name]} {
            continue
        }
        if {[regexp {\[([0-9]+)\]} $name -> index] && ($index < $index_low || $index > $index_high)} {
            continue
        }
        $group addInst $inst
        incr count
    }
    return $count
}

set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set response_top [expr {$::env(PARTITION_RESPONSE_ROWS) * $row_height}]
set half [expr {[llength $rsp_data] / 2}]
lassign [pin_span [lrange $rsp_data 0 [expr {$half - 1}]]] low_left low_right
lassign [pin_span [lrange $rsp_data $half end]] high_left high_right
set low_group [fence response_low [snap $low_left $site_width] 0 [snap $low_right $site_width] $response_top]
set high_bottom $::env(PARTITION_RESPONSE_HIGH_BOTTOM)
set high_group [fence response_high [snap $high_left $site_width] $high_bottom [snap $high_right $site_width] \
    [expr {$high_bottom + $response_top}]]
set low_count [fence_cells $low_group $::env(PARTITION_RESPONSE_CELLS) 0 [expr {$half - 1}]]
set high_count [fence_cells $high_group $::env(PARTITION_RESPONSE_CELLS) $half [expr {2 * $half - 1}]]
puts "response register bits fenced: $low_count low, $high_count high"

# fill input register
# each bit stands under its own pin: in one fence along the whole edge the placer drew the bits towards
# the middle of their loads, up to 150 um from their pins, and the fill inputs needed 170 ps of setup
# inside the partition. The bits are taken in runs along the edge, and each run gets a fence that ends
# halfway to the pins of the next run
proc fill_input_pin {inst} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return ""
    }
    set nets [list [$data getNet]]
    set driver [[$data getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    foreach net $nets {
        foreach bterm [$net getBTerms] {
            if {[string match fill_* [$bterm getName]]} {
                return $bterm
            }
        }
    }
    return ""
}

set fill_bits {}
foreach inst [$block getInsts] {
    if {![string match $::env(PARTITION_FILL_INPUT_CELLS) [plain_name $inst]]} {
        continue
    }
    set bterm [fill_input_pin $inst]
    if {$bterm eq ""} {
        error "no fill pin found for [plain_name $inst]"
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lappend fill_bits [list [ord::dbu_to_microns $pin_x] $inst]
}
set fill_bits [lsort -real -index 0 $fill_bits]
set fill_bottom [expr {$height - $::env(PARTITION_FILL_INPUT_ROWS) * $row_height}]
set run $::env(PARTITION_FILL_INPUT_RUN)
set run_count [expr {([llength $fill_bits] + $run - 1) / $run}]
for {set index 0} {$index < $run_count} {incr index} {
    set first [expr {$index * $run}]
    set last [expr {min([llength $fill_bits], $first + $run) - 1}]
    if {$index == 0} {
        set run_left 0.0
    } else {
        set run_left [expr {([lindex $fill_bits [expr {$first - 1}] 0] + [lindex $fill_bits $first 0]) / 2}]
    }
    if {$last == [llength $fill_bits] - 1} {
        set run_right $width
    } else {
        set run_right [expr {([lindex $fill_bits $last 0] + [lindex $fill_bits [expr {$last + 1}] 0]) / 2}]
    }
    set run_group [fence fill_input_$index [snap $run_left $site_width] $fill_bottom [snap $run_right $site_width] $height]
    foreach bit [lrange $fill_bits $first $last] {
        $run_group addInst [lindex $bit 1]
    }
}
puts "fill input register bits fenced under their pins: [llength $fill_bits] in $run_count runs"

# taps
# rows are cut around the macros with the halo, and a row piece that got no tap from the checkerboard
# (short pieces beside macros) gets one in its middle
tapcell -distance $::env(PARTITION_TAP_DISTANCE) -tapcell_master $::env(KIT_TAP_CELL) -endcap_master $::env(KIT_TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo
set tap_master [[ord::get_db] findMaster $::env(KIT_TAP_CELL)]
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] tap_x tap_y
        dict lappend taps_by_row $tap_y $tap_x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set has_tap 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach tap_x [dict get $taps_by_row [$box yMin]] {
            if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
                set has_tap 1
                break
            }
        }
    }
    if {!$has_tap} {
        set step [$row getSpacing]
        set middle [expr {[$box xMin] + ([$box dx] / 2 / $step) * $step}]
        set inst [odb::dbInst_create $block $tap_master TAP_ROW_[incr added]]
        $inst setOrient [$row getOrient]
        $inst setLocation $middle [$box yMin]
        $inst setPlacementStatus LOCKED
    }
}
puts "taps added to untapped row pieces: $added"

# power grid
source $::env(FLOW_DIR)/partition_pdn.tcl

save_stage 2_floorplan
