# supplies
# the partition has one supply, VDD, which the top joins to its switched rail, and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid
# rails on M1 and M2 follow the rows, and M5 straps cross the whole partition; the straps are the
# partition's supply pins, which the top joins from M6
set pitch $::env(PARTITION_STRAP_PITCH)
set strap $::env(PARTITION_STRAP_WIDTH)
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap -spacing [expr {$pitch / 2 - $strap}] -pitch $pitch -offset [expr {$pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macros
# the macros' supply pins run along M4 every 0.768 um; the cell grid's M5 straps cross them and the macro
# grid adds only the vias
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeram_32x46} -voltage_domains CORE \
    -halo [lrepeat 4 $::env(PARTITION_MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
