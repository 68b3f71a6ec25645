source $::env(FLOW_DIR)/top_setup.tcl
source $::env(FLOW_DIR)/top_scan.tcl
source $::env(FLOW_DIR)/top_lanes.tcl

proc snap {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# grid and partition size
set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
    if {[$lib findSite $::env(KIT_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(KIT_SITE)]
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set partition_master [$db findMaster icf_partition]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# columns, west to east
set edge [snap $::env(TOP_EDGE_WIDTH) $site_width]
set channel [snap $::env(TOP_CHANNEL_WIDTH) $site_width]
set columns {}
for {set column 0} {$column < 4} {incr column} {
    lappend columns [snap [expr {$edge + $column * ($partition_width + $channel)}] $site_width]
}
set die_width [snap [expr {[lindex $columns 3] + $partition_width + $edge}] $site_width]

# track alignment
# the partition's pins are short M3 stubs at its edges, reached by a via onto one of its own M4 tracks
# inside the stub. the partition was laid out on the kit's tracks from its own origin, so each row of
# partitions stands on a row position where those tracks fall on the top's: a multiple of the M4 pitch
# for the south row, and for the mirrored north row one where the flipped tracks do. off the grid the
# router found no way into the pins on one edge.
set file [open $::env(KIT_TRACKS)]
regexp {make_tracks M4 [^\n]*-y_offset ([0-9.]+) -y_pitch ([0-9.]+)} [read $file] -> track_offset track_pitch
close $file
proc aligned_row {y orientation} {
    upvar row_height row partition_height height track_offset offset track_pitch pitch
    set row_dbu [ord::microns_to_dbu $row]
    set pitch_dbu [ord::microns_to_dbu $pitch]
    set shift [expr {$orientation eq "MX" ? [ord::microns_to_dbu $height] - 2 * [ord::microns_to_dbu $offset] : 0}]
    set planned [expr {round($y / $row)}]
    for {set step 0} {$step < 64} {incr step} {
        foreach rows [list [expr {$planned - $step}] [expr {$planned + $step}]] {
            if {($rows * $row_dbu + $shift) % $pitch_dbu == 0} {
                return [ord::dbu_to_microns [expr {$rows * $row_dbu}]]
            }
        }
    }
    error "no row position near $y um puts the partition on the M4 tracks"
}

# rows, south to north
# the strips are as tall as each other, so the die maps onto itself mirrored about x
set south_y [aligned_row $::env(TOP_STRIP_HEIGHT) R0]
set spine_bottom [expr {$south_y + $partition_height}]
set north_y [aligned_row [expr {$spine_bottom + $::env(TOP_SPINE_HEIGHT)}] MX]
set spine_top $north_y
set north_top [expr {$north_y + $partition_height}]
set die_height [ord::dbu_to_microns [expr {[ord::microns_to_dbu $north_top] + [ord::microns_to_dbu $south_y]}]]
set strip $south_y

# the core stands two sites and one row inside the die, so that the supply straps, which reach the
# core's edge and snap a few nm past it, stay inside the die
set core_x [expr {2 * $site_width}]
set core_y $row_height
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]] \
    -site $::env(KIT_SITE)
source $::env(KIT_TRACKS)
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# scan flops
# every flop becomes its scan twin now, so that placement and the regions see the final cells; the
# chains are stitched after a first placement
swap_scan_flops
puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um" \
    $die_width $die_height $partition_width $partition_height]
puts [format "floorplan: strips %.3f um, spine %.3f um (%.3f to %.3f), channels %.3f um, edges %.3f um" \
    $strip [expr {$spine_top - $spine_bottom}] $spine_bottom $spine_top $channel $edge]

# partitions
# the north row is mirrored about x, so every partition has its fetch edge on the die edge and its
# fill, miss and control edge on the spine.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "icf_partition"} continue
    set name [$inst getName]
    regexp {u_partition(\d+)$} $name -> index
    if {$index < 4} {
        place_macro -macro_name $name -location [list [lindex $columns $index] $north_y] -orientation MX
    } else {
        place_macro -macro_name $name -location [list [lindex $columns [expr {$index - 4}]] $south_y] -orientation R0
    }
    $inst setPlacementStatus FIRM
}

# rows and taps
# the rows under the partitions are cut with a halo; the short rows of the channels get taps too
set halo $::env(TOP_PARTITION_HALO)
tapcell -distance 25 -tapcell_master $::env(KIT_TAP_CELL) -endcap_master $::env(KIT_TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

# fetch pins
# each bit of a core's fetch port leaves the die edge straight across the always-on strip from its
# partition's pin, so the port, its clamp and the partition pin line up. the pins are on M7, which
# the strips' supply straps leave free.
set corner_margin 4.0
foreach inst [$block getInsts] {
    if {![regexp {^u_partition(\d+)$} [$inst getName] -> index]} continue
    set edge_y [expr {$index < 4 ? $die_height : 0}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match fetch_* $pin]} continue
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name fetch${index}_[string range $pin 6 end] -layer M7 -location [list $x $edge_y] \
            -force_to_die_boundary
    }
}

# texture pins
# each bit of the texture bus enters the east edge and leaves the west edge on its lane, on M6
set texture_pins 0
dict for {bit y} [texture_lanes] {
    place_pin -pin_name tex_in_$bit -layer M6 -location [list $die_width $y] -force_to_die_boundary
    place_pin -pin_name tex_out_$bit -layer M6 -location [list 0 $y] -force_to_die_boundary
    incr texture_pins 2
}
puts "floorplan: $texture_pins texture pins on their lanes"

# other west pins
# the l2 port enters and leaves at the spine's height, where its registers stand, on the west edge.
# the ring, resets and rail handshake sit just north of the l2 port and the test ports over the south
# row, beside the texture lanes there.
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set_io_pin_constraint -pin_names [get_ports l2_*] \
    -region left:[expr {$spine_middle - 2}]-[expr {$spine_middle + 40}]
set_io_pin_constraint -pin_names [get_ports {ring_in_* ring_out_* ring_clk ring_rst_n rst_n pwr_*}] \
    -region left:[expr {$spine_middle + 41}]-[expr {$spine_middle + 60}]
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] \
    -region left:[expr {$strip + $corner_margin}]-[expr {$spine_middle - 60}]

# clock pin
# clk enters the south edge in the channel between partitions 5 and 6 and runs up it to the spine
set clock_x [expr {([lindex $columns 1] + $partition_width + [lindex $columns 2]) / 2}]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0] -force_to_die_boundary

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance $corner_margin

save_stage 2_1_floorplan
