# partition abstract for the top
# the partition's abstract blocks each of its layers over the whole outline and 23 nm past it, its pin
# stubs included, so every wire into a pin crossed the blockage of its own pin layer and counted as a
# short (one router marker for each of the 7,464 pins). this copy leaves the pin layer unblocked in a
# band along the two edges that hold the pins; the other layers keep their blockage.
set file [open $::env(TOP_PARTITION_LEF_SOURCE)]
set text [read $file]
close $file
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height
regexp {PIN \S+\s+DIRECTION \S+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER (\S+) ;} $text -> pin_layer
set clearance $::env(TOP_PIN_CLEARANCE)

set start [string first "  OBS" $text]
set end [string first "  END" $text $start]
set obstructions [string range $text $start $end]
set pattern "LAYER $pin_layer ;\n\\s+RECT\\s+(\[-0-9.\]+) \[-0-9.\]+ (\[-0-9.\]+) \[-0-9.\]+ ;"
if {![regexp $pattern $obstructions whole x_low x_high]} {
    error "no blockage on the pin layer $pin_layer"
}
set trimmed [format "LAYER %s ;\n     RECT  %s %.3f %s %.3f ;" $pin_layer $x_low $clearance $x_high [expr {$height - $clearance}]]
set obstructions [string map [list $whole $trimmed] $obstructions]
set text [string replace $text $start $end $obstructions]

# supply pins in pieces
# each of the partition's supply pins is an M5 strap of its full height, and the drop analysis at this
# level draws the partition's current at the middle of each pin shape, so a row's whole current entered
# the top's grid along one line, through the few stacks nearest it, over the partition's own strap (run
# t6: 5.17% on VDD_SW). the partition's current enters along its straps at every stack, and the drop
# along its own straps is the partition's share, judged in its own run. this copy gives each strap as
# abutting pieces of TOP_SUPPLY_PIN_PIECE um, so the analysis draws the current along the strap; the
# metal, the partition's layout and its GDS stay as they are.
set piece $::env(TOP_SUPPLY_PIN_PIECE)
set pieces 0
foreach pin {VDD VSS} {
    set start [string first "  PIN $pin\n" $text]
    set end [string first "  END $pin\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "no supply pin $pin in the partition's abstract"
    }
    set block [string range $text $start $end]
    set split ""
    foreach line [split $block "\n"] {
        if {[regexp {^(\s+)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> indent x0 y0 x1 y1] \
                && $y1 - $y0 > 1.5 * $piece} {
            set count [expr {int(round(($y1 - $y0) / $piece))}]
            for {set index 0} {$index < $count} {incr index} {
                set low [expr {$y0 + ($y1 - $y0) * $index / $count}]
                set high [expr {$y0 + ($y1 - $y0) * ($index + 1) / $count}]
                append split [format "%sRECT  %s %.3f %s %.3f ;\n" $indent $x0 $low $x1 $high]
                incr pieces
            }
        } else {
            append split "$line\n"
        }
    }
    set text [string replace $text $start $end [string range $split 0 end-1]]
}
puts "abstract: supply pins given as $pieces pieces of about $piece um"

set file [open $::env(TOP_PARTITION_LEF) w]
puts -nonewline $file $text
close $file
puts "abstract: $pin_layer blockage of icf_partition ($width x $height um) kept $clearance um from the pin edges"
