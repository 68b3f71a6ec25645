# extraction of a routed DEF by OpenROAD's extractor, for the ECO stage's last timing decisions
# the router's own extraction prices most nets quickly; on run g6's final database the timer read hold
# at the slow corner 15.6 ps better (+0.5 against -15.1 ps, 219 texture inputs) and setup 17.9 ps better
# from it than from OpenROAD's extraction of the same layout, the one that the sign-off timing reads.
# environment: EXTRACT_DEF, EXTRACT_SPEF, EXTRACT_LEFS (technology LEF first), KIT_RC, KIT_RCX_RULES
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# the kit's via resistances (kilo-ohms in its RC settings) on the cut layers, where the extractor reads them
set tech [ord::get_db_tech]
set rc [open $::env(KIT_RC)]
set vias 0
foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        [$tech findLayer $layer] setResistance [expr {$kohm * 1000.0}]
        incr vias
    }
}
close $rc
if {!$vias} {
    error "no via resistance in $::env(KIT_RC)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "open extraction: $vias via layers, [llength [[ord::get_db_block] getNets]] nets, $::env(EXTRACT_SPEF)"
