proc read_kit {corner} {
    read_lef $::env(KIT_TECH_LEF)
    foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
        read_lef $lef
    }
    read_corner_libs $corner
}

proc read_corner_libs {corner} {
    set libs [dict get [dict create slow $::env(KIT_SLOW_LIBS) typical $::env(KIT_TYPICAL_LIBS) fast $::env(KIT_FAST_LIBS)] $corner]
    foreach lib [concat $libs $::env(KIT_MACRO_LIBS)] {
        read_liberty $lib
    }
}

proc read_slvt_libs {corner} {
    set libs [dict get [dict create slow $::env(KIT_SLVT_SLOW_LIBS) typical $::env(KIT_SLVT_TYPICAL_LIBS) fast $::env(KIT_SLVT_FAST_LIBS)] $corner]
    foreach lib $libs {
        read_liberty $lib
    }
}

# both corners
# from the clock tree on, setup is repaired at the slow corner and hold at the fast one in one session
proc read_both_corners {} {
    define_corners slow fast
    foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(KIT_SLVT_SLOW_LIBS) $::env(KIT_MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(KIT_FAST_LIBS) $::env(KIT_SLVT_FAST_LIBS) $::env(KIT_MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
}

# layout constraints
# the layout leaves the scan enable free, so that hold repair also covers the shift paths into the scan
# inputs; the functional mode holds it low only at sign-off
proc read_layout_sdc {} {
    read_sdc $::env(PARTITION_SDC)
    unset_case_analysis [get_ports scan_en]
}

# slack by corner
proc report_corner_slack {stage} {
    foreach {corner delay} {slow max fast min} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] 0]
        set slack [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
        puts "$stage $corner [expr {$delay eq "max" ? "setup" : "hold"}] worst slack $slack"
    }
    puts "$stage tns [format %.1f [sta::total_negative_slack -max]]"
}

# SLVT cells are read for timing but left to the last repair step, which lifts this
proc set_layout_rules {} {
    set_thread_count $::env(THREADS)
    source $::env(KIT_RC)
    set_dont_use $::env(DONT_USE_CELLS)
    set_dont_use $::env(KIT_SLVT_CELLS)
    set_routing_layers -signal $::env(PARTITION_SIGNAL_LAYERS) -clock $::env(PARTITION_CLOCK_LAYERS)
}

# cells that a stage created (clock and repair buffers) join the supplies by the rules the power grid stage
# stored in the database, before the stage's database is written
proc save_stage {name} {
    global_connect
    write_db $::env(STAGE_DIR)/$name.odb
    write_def $::env(STAGE_DIR)/$name.def
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# channel groups
# repair adds cells that belong to no group, and legalization would move any such cell that stands in a
# fence out of it, far from the loads it was placed for; a new cell joins the group of the fence it stands in
proc fence_at {inst} {
    lassign [$inst getLocation] x y
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return ""
}

proc fill_groups {} {
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set group [fence_at $inst]
        if {$group ne ""} {
            $group addInst $inst
            incr added
        }
    }
    puts "cells added to channel groups: $added"
}

# utilization and threshold mix
# utilization counts cells, taps and macros over the core; the SLVT share counts placed cells without taps
proc report_cell_mix {} {
    set block [ord::get_db_block]
    set cell_area 0
    set macro_area 0
    set tap_area 0
    set cell_count 0
    set slvt_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cell_count
            if {[string match $::env(KIT_SLVT_CELLS) [$master getName]]} {
                incr slvt_count
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    puts [format "placed cells %d without taps, cell area %.1f um2, tap area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
        $cell_count $cell_area $tap_area $macro_area $core_area [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
    set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
    puts [format "SLVT cells %d, %.1f%% of the placed cells" $slvt_count $slvt_share]
    return $slvt_share
}

# picture file
# a plain RGB raster written as PNG; rows is a list of byte strings of three bytes a pixel
proc png_chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc write_png {path width height rows} {
    set raw ""
    foreach row $rows {
        append raw \x00 $row
    }
    set header [binary format IIccccc $width $height 8 2 0 0 0]
    set file [open $path wb]
    puts -nonewline $file "\x89PNG\r\n\x1a\n"
    puts -nonewline $file [png_chunk IHDR $header]
    puts -nonewline $file [png_chunk IDAT [zlib compress $raw 9]]
    puts -nonewline $file [png_chunk IEND ""]
    close $file
}

# raster of the die
# pixel rows run from the top of the die down, and boxes are painted in database units
proc new_raster {width_pixels} {
    set die [[ord::get_db_block] getDieArea]
    set scale [expr {double([$die dx]) / $width_pixels}]
    set height_pixels [expr {int(ceil([$die dy] / $scale))}]
    set row [string repeat [binary format ccc 16 16 24] $width_pixels]
    set rows [lrepeat $height_pixels $row]
    return [dict create width $width_pixels height $height_pixels scale $scale \
        x0 [$die xMin] y0 [$die yMin] rows $rows]
}

proc paint_box {raster_name x_low y_low x_high y_high color {outline 0}} {
    upvar $raster_name raster
    set scale [dict get $raster scale]
    set width [dict get $raster width]
    set height [dict get $raster height]
    set left [expr {max(0, int(($x_low - [dict get $raster x0]) / $scale))}]
    set right [expr {min($width - 1, max($left, int(ceil(($x_high - [dict get $raster x0]) / $scale)) - 1))}]
    set top [expr {max(0, $height - int(ceil(($y_high - [dict get $raster y0]) / $scale)))}]
    set bottom [expr {min($height - 1, max($top, $height - 1 - int(($y_low - [dict get $raster y0]) / $scale)))}]
    set pixel [binary format ccc {*}$color]
    set rows [dict get $raster rows]
    dict set raster rows {}
    for {set y $top} {$y <= $bottom} {incr y} {
        set row [lindex $rows $y]
        if {$outline && $y != $top && $y != $bottom} {
            set row [string replace $row [expr {3 * $left}] [expr {3 * $left + 2}] $pixel]
            set row [string replace $row [expr {3 * $right}] [expr {3 * $right + 2}] $pixel]
        } else {
            set span [string repeat $pixel [expr {$right - $left + 1}]]
            set row [string replace $row [expr {3 * $left}] [expr {3 * $right + 2}] $span]
        }
        lset rows $y $row
    }
    dict set raster rows $rows
}

proc save_raster {raster path} {
    write_png $path [dict get $raster width] [dict get $raster height] [dict get $raster rows]
}
