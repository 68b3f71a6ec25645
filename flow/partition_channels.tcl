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
# a hold buffer that repair puts beside a macro pin adds a second wire through the channel. One whose driver
# stands in a fence outside the channels (the gathered copies above the outer row) joins that fence beside
# its driver, where it also drives the whole wire to the pins; any other moves to the channel end nearest its
# driver, so that the delay it gives stays and only one wire runs to the pin. Moved at the channel's top
# end, next to a full fence, such buffers were legalized into the channel mouth and crowded it. A buffer
# driven by another new one follows it in a later pass. The detailed placement after the move puts each on
# a free site
proc clear_channels {before} {
    set zones [channel_zones]
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lappend open $inst
    }
    set moved 0
    set fenced 0
    for {set pass 0} {$pass < 4 && [llength $open]} {incr pass} {
        set later {}
        foreach inst $open {
            lassign [$inst getLocation] x y
            set zone [zone_at $zones $x $y]
            if {$zone eq ""} {
                continue
            }
            set source NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
                    set source [[[$iterm getNet] getFirstOutput] getInst]
                }
            }
            if {$source eq "NULL"} {
                continue
            }
            lassign [$source getLocation] source_x source_y
            if {$pass < 3 && ![dict exists $before [$source getName]] && [zone_at $zones $source_x $source_y] ne ""} {
                lappend later $inst
                continue
            }
            if {[$inst getGroup] ne "NULL"} {
                [$inst getGroup] removeInst $inst
            }
            if {[$source getGroup] ne "NULL" && [zone_at $zones $source_x $source_y] eq ""} {
                $inst setLocation $source_x $source_y
                [$source getGroup] addInst $inst
                incr fenced
                continue
            }
            lassign $zone x_low y_low x_high y_high
            set driver_y $source_y
            if {$driver_y - $y_low < $y_high - $driver_y} {
                set target [expr {$y_low - 2 * $row_height}]
            } else {
                set target [expr {$y_high + $row_height}]
            }
            $inst setLocation $x $target
            incr moved
        }
        set open $later
    }
    puts "hold buffers moved out of the channels: $moved to a channel end, $fenced into their driver's fence"
}
