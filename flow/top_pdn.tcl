source $::env(FLOW_DIR)/top_setup.tcl

# supplies
# each partition's own VDD pins are joined to the switched VDD_SW and the top's cells to the
# always-on VDD; VSS is shared. the first rule that matches a pin wins.
add_global_connection -net VDD_SW -inst_pattern {^u_partition[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# cell grid
# rails on M1 and M2 along the rows, and M5 straps in the top's own area (spine, strips, channels)
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08 -nets {VDD VSS}

# mesh
# M8 and M9 carry only supply, in straps 1.5 um wide with the 1 um gaps that straps across the die
# need. M6 and M7 stay free for the texture bus over the partitions: the mesh reaches the M5 straps of
# the top and of the partitions by via stacks alone. on M9 each net has a strap every 7.5 um, so a
# 16 um bump covers two of its own net
add_pdn_stripe -grid top -layer M9 -width 1.5 -spacing 1.0 -pitch 7.5 -offset 0.75 -nets {VDD_SW VSS VDD}

# M8 straps, zone by zone
# pdngen leaves out a strap that a later call puts 2 um or less from one drawn before, so zones stand
# 2.5 um apart. a zone holds whole sets of its nets, from its low or its high end
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_low [ord::dbu_to_microns [$core yMin]]
set core_high [ord::dbu_to_microns [$core yMax]]
set zone_gap 2.5
proc m8_zone {low high width nets {anchor low}} {
    upvar core_low core_low
    set step [expr {$width + 1.0}]
    set count [expr {[llength $nets] * int(floor(($high - $low + 1.0) / ($step * [llength $nets])))}]
    if {$count == 0} {
        return [list $low $low]
    }
    set first [expr {$anchor eq "low" ? $low + $width / 2 : $high - $width / 2 - ($count - 1) * $step}]
    add_pdn_stripe -grid top -layer M8 -width $width -spacing 1.0 -pitch [expr {$step * [llength $nets]}] \
        -offset [expr {$first - $core_low}] -number_of_straps [expr {$count / [llength $nets]}] -nets $nets
    return [list [expr {$first - $width / 2}] [expr {$first + ($count - 1) * $step + $width / 2}]]
}

# partition rows
# the drop analysis draws a partition's current at the middle of each of its M5 supply straps, so a
# whole row's current enters the mesh along one line. narrow straps of VDD_SW and VSS in turn on either
# side of the line give every partition strap a stack of its own net 0.75 um from it, straps of VDD_SW
# and VSS alone follow on both sides, and the rest of the row carries VDD too, for the channels' cells
set centre_width $::env(TOP_CENTRE_STRAP_WIDTH)
set centre_pairs $::env(TOP_CENTRE_STRAP_PAIRS)
set inner $::env(TOP_CENTRE_ZONE)
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "icf_partition"} continue
    set outline [$inst getBBox]
    set pins [[$inst findITerm VDD] getBBox]
    dict set rows [$outline yMin] [list [ord::dbu_to_microns [$outline yMin]] [ord::dbu_to_microns [$outline yMax]] \
        [ord::dbu_to_microns [expr {([$pins yMin] + [$pins yMax]) / 2}]]]
}
set free_low $core_low
set free {}
foreach key [lsort -integer [dict keys $rows]] {
    lassign [dict get $rows $key] low high middle
    set half [expr {$centre_pairs * ($centre_width + 1.0) - 0.5}]
    lassign [m8_zone [expr {$middle - $half}] [expr {$middle + $half}] $centre_width \
        [expr {$centre_pairs % 2 ? {VDD_SW VSS} : {VSS VDD_SW}}]] centre_low centre_high
    set inner_low [lindex [m8_zone [expr {$centre_low - $zone_gap - $inner}] [expr {$centre_low - $zone_gap}] 1.5 \
        {VSS VDD_SW} high] 0]
    set inner_high [lindex [m8_zone [expr {$centre_high + $zone_gap}] [expr {$centre_high + $zone_gap + $inner}] 1.5 \
        {VDD_SW VSS}] 1]
    m8_zone [expr {$low + $zone_gap / 2}] [expr {$inner_low - $zone_gap}] 1.5 {VDD_SW VSS VDD} high
    m8_zone [expr {$inner_high + $zone_gap}] [expr {$high - $zone_gap / 2}] 1.5 {VDD_SW VSS VDD}
    lappend free [list $free_low $low]
    set free_low $high
}
lappend free [list $free_low $core_high]

# strips and spine
# VDD, VSS and VDD_SW in turn, as many nets as a strip has room for
foreach range $free {
    lassign $range low high
    set nets {VDD VSS VDD_SW}
    while {[llength $nets] > 1 && $high - $low - $zone_gap + 1.0 < 2.5 * [llength $nets]} {
        set nets [lrange $nets 0 end-1]
    }
    m8_zone [expr {$low + $zone_gap / 2}] [expr {$high - $zone_gap / 2}] 1.5 $nets
}

# vias
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $::env(TOP_STACK_CUT_PITCH) -max_rows $::env(TOP_STACK_MAX_ROWS)
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $::env(TOP_MESH_CUT_PITCH)

# partitions
# the partitions' M5 straps are their supply pins; stacks from the mesh land on them
define_pdn_grid -name partitions -macro -instances {^u_partition[0-7]$} -voltage_domains CORE \
    -halo [lrepeat 4 $::env(TOP_PARTITION_HALO)]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $::env(TOP_STACK_CUT_PITCH) \
    -max_rows $::env(TOP_STACK_MAX_ROWS)

pdngen
save_stage 2_2_pdn

# bumps
# sites on a 50 um grid centred on the die. VSS takes every other site; of the rest VDD takes those of
# the spine's row and every second one in the rows nearest the strips, and VDD_SW the others, which lie
# over the partitions. VSS and VDD_SW sites are then 70 to 100 um apart, VDD's 100 um along the spine
# and up to 200 um near the strips, whose clamps and buffers draw little current.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pitch $::env(TOP_BUMP_PITCH)
set pad $::env(TOP_BUMP_SIZE)
set columns [expr {int($die_width / $pitch)}]
set rows [expr {int($die_height / $pitch)}]
set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]
set spine_row [expr {($rows - 1) / 2}]
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {($row + $column) % 2 == 0} {
            set net VSS
        } elseif {$row == $spine_row || (($row == 0 || $row == $rows - 1) && $column % 4 == 1)} {
            set net VDD
        } else {
            set net VDD_SW
        }
        lappend bumps [list $net [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]]
    }
}

# feed points
# a bump feeds its net along each of the net's M9 straps under the pad. the drop analysis takes each
# point as a square as wide as the strap, so points at most a strap width apart stand for the whole
# segment under the pad; these points are the sources that sign-off's drop analysis takes
set straps {}
foreach net {VDD VDD_SW VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                dict lappend straps $net [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {[$wire xMax] - [$wire xMin]}]]]
            }
        }
    }
}
set plan [open $::env(STAGE_DIR)/bumps.csv w]
puts $plan "net,x_um,y_um,feed_layer,feed_x_um,feed_y_um"
set counts {}
set feeds {}
foreach bump $bumps {
    lassign $bump net x y
    dict incr counts $net
    foreach strap [lsort -real -unique -index 0 [dict get $straps $net]] {
        lassign $strap centre width
        if {abs($centre - $x) > $pad / 2} continue
        set points [expr {int(ceil(($pad - $width) / $width)) + 1}]
        set segment {}
        for {set point 0} {$point < $points} {incr point} {
            set feed_y [expr {$y - ($pad - $width) / 2 + $point * ($pad - $width) / ($points - 1)}]
            puts $plan [format "%s,%.3f,%.3f,M9,%.3f,%.3f" $net $x $y $centre $feed_y]
            lappend segment [format {["M9", %.3f, %.3f]} $centre $feed_y]
        }
        dict lappend feeds $net [join $segment ", "]
    }
}
close $plan

# the same feed points as the sources of sign-off's drop analysis, for its [power] table
set sources [open $::env(STAGE_DIR)/bump_sources.toml w]
puts $sources "# feed points under the bumps, written by flow/top_pdn.tcl"
foreach net {VDD VDD_SW VSS} {
    puts $sources "sources.$net = \[\n    [join [dict get $feeds $net] ",\n    "],\n\]"
}
close $sources
puts "bumps: $columns x $rows sites at $pitch um, [join [lmap {net count} $counts {list $net $count}] {, }]"
