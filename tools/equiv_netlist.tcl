read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

# physical cells
# taps, fillers and end caps have no signal pins and no function in the libraries, so they are left out
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set signal_pins 0
    foreach terminal [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        lappend physical $master
    }
}
puts "left out as physical only: $physical"

# scan outputs
# only this copy of the design loses them; the database stays as the router wrote it
foreach pattern $::env(EQUIV_REMOVE_PORTS) {
    foreach terminal [$block getBTerms] {
        if {[string match $pattern [string map {\\ {}} [$terminal getName]]]} {
            odb::dbBTerm_destroy $terminal
        }
    }
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
