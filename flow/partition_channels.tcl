# channel zones
# the space between the two macros of a facing pair, from the macros' south to their north edge; the
# macros' pins use up its horizontal M4 tracks, so every cell that repair adds there costs routes
proc channel_zones {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
            lappend macros [$inst getBBox]
        }
    }
    set reach [ord::microns_to_dbu [expr {2 * $::env(PARTITION_CHANNEL)}]]
    set zones {}
    foreach west $macros {
        foreach east $macros {
            set gap [expr {[$east xMin] - [$west xMax]}]
            if {$gap > 0 && $gap < $reach && [$east yMin] == [$west yMin]} {
                lappend zones [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
            }
        }
    }
    return $zones
}

proc zone_at {zones x y} {
    foreach zone $zones {
        lassign $zone x_low y_low x_high y_high
        if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
            return $zone
        }
    }
    return ""
}

proc inst_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# hold buffers out of the channels
# a hold buffer that repair puts beside a macro pin adds a second wire through the channel; moved to the
# channel end nearest its driver, the delay it gives stays and only one wire runs to the pin. The
# detailed placement after the move puts it on a free site there
proc clear_channels {before} {
    set zones [channel_zones]
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set zone [zone_at $zones $x $y]
        if {$zone eq ""} {
            continue
        }
        lassign $zone x_low y_low x_high y_high
        set driver_y $y
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set source [[$iterm getNet] getFirstOutput]
                if {$source ne "NULL"} {
                    set driver_y [lindex [$source getAvgXY] 2]
                }
            }
        }
        if {$driver_y - $y_low < $y_high - $driver_y} {
            set target [expr {$y_low - 2 * $row_height}]
        } else {
            set target [expr {$y_high + $row_height}]
        }
        $inst setLocation $x $target
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        incr moved
    }
    puts "hold buffers moved out of the channels: $moved"
}
