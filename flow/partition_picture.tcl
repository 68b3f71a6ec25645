source $::env(FLOW_DIR)/common.tcl
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set wires $::env(PICTURE_WIRES)

# cells and macros only
# the supply straps would cover everything, and cells under a pixel are not drawn by the viewer, so the
# picture is painted from the instance boxes: macros grey, channel cells orange, other cells blue; under
# the wires of a routed picture the cells are dimmed
set raster [new_raster 1000]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        paint_box raster [$box xMin] [$box yMin] [$box xMax] [$box yMax] {150 160 150}
        paint_box raster [$box xMin] [$box yMin] [$box xMax] [$box yMax] {230 230 230} 1
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    } elseif {[$inst getGroup] ne "NULL"} {
        paint_box raster [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {$wires ? {90 60 20} : {255 150 40}}]
    } else {
        paint_box raster [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {$wires ? {30 55 90} : {90 160 255}}]
    }
}

# signal wires
# read from the DEF's routed nets, one colour a layer, upper layers over lower ones
if {$wires} {
    set colors {M1 {120 120 120} M2 {70 130 255} M3 {60 210 90} M4 {240 220 60} M5 {255 80 60}}
    set scale [dict get $raster scale]
    set x0 [dict get $raster x0]
    set y0 [dict get $raster y0]
    set height [dict get $raster height]
    set width [dict get $raster width]
    array set pixels {}
    set file [open $::env(PICTURE_DEF)]
    set in_nets 0
    set layer ""
    while {[gets $file line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS } $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {![regexp {(ROUTED|NEW) (M[0-9]) (.*)$} $line -> kind layer rest]} {
            continue
        }
        if {![dict exists $colors $layer]} {
            continue
        }
        set level [string index $layer 1]
        set rest [regsub -all {RECT \( [^)]* \)} $rest {}]
        set last {}
        foreach {all x y} [regexp -all -inline {\( ([-0-9*]+) ([-0-9*]+)(?: [-0-9]+)? \)} $rest] {
            if {$x eq "*"} {
                set x [lindex $last 0]
            }
            if {$y eq "*"} {
                set y [lindex $last 1]
            }
            if {[llength $last]} {
                lassign $last from_x from_y
                set left [expr {int((min($x, $from_x) - $x0) / $scale)}]
                set right [expr {int((max($x, $from_x) - $x0) / $scale)}]
                set top [expr {$height - 1 - int((max($y, $from_y) - $y0) / $scale)}]
                set bottom [expr {$height - 1 - int((min($y, $from_y) - $y0) / $scale)}]
                for {set row [expr {max(0, $top)}]} {$row <= min($height - 1, $bottom)} {incr row} {
                    for {set column [expr {max(0, $left)}]} {$column <= min($width - 1, $right)} {incr column} {
                        if {![info exists pixels($row,$column)] || $pixels($row,$column) < $level} {
                            set pixels($row,$column) $level
                        }
                    }
                }
            }
            set last [list $x $y]
        }
    }
    close $file
    set rows [dict get $raster rows]
    foreach key [array names pixels] {
        lassign [split $key ,] row column
        set row_bytes [lindex $rows $row]
        set offset [expr {3 * $column}]
        lset rows $row [string replace $row_bytes $offset [expr {$offset + 2}] \
            [binary format ccc {*}[dict get $colors M$pixels($key)]]]
    }
    dict set raster rows $rows
}
save_raster $raster $::env(PICTURE)
