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

set file [open $::env(TOP_PARTITION_LEF) w]
puts -nonewline $file $text
close $file
puts "abstract: $pin_layer blockage of icf_partition ($width x $height um) kept $clearance um from the pin edges"
