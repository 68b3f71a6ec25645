proc read_kit {corner} {
    read_lef $::env(KIT_TECH_LEF)
    foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
        read_lef $lef
    }
    read_corner_libs $corner
}

proc read_corner_libs {corner} {
    set libs [expr {$corner eq "fast" ? $::env(KIT_FAST_LIBS) : $::env(KIT_SLOW_LIBS)}]
    foreach lib [concat $libs $::env(KIT_MACRO_LIBS)] {
        read_liberty $lib
    }
}

proc set_layout_rules {} {
    set_thread_count $::env(THREADS)
    source $::env(KIT_RC)
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::env(PARTITION_SIGNAL_LAYERS) -clock $::env(PARTITION_CLOCK_LAYERS)
}

proc save_stage {name} {
    write_db $::env(STAGE_DIR)/$name.odb
    write_def $::env(STAGE_DIR)/$name.def
}
