source $::env(FLOW_DIR)/common.tcl

# design and libraries
# the partitions are hard macros here, read from their placed abstract and slow timing view
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    read_db $::env(STAGE_INPUT)
    read_corner_libs slow
    read_slvt_libs slow
    read_liberty $::env(TOP_PARTITION_SLOW_LIB)
} else {
    read_kit slow
    read_slvt_libs slow
    read_lef $::env(TOP_PARTITION_LEF)
    read_liberty $::env(TOP_PARTITION_SLOW_LIB)
    read_verilog $::env(STAGE_INPUT)
    link_design silverbell_icf
}
read_sdc $::env(TOP_SDC)

# layout rules
set_thread_count $::env(TOP_THREADS)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE_CELLS)
# synthesis maps each flop to the smallest size, and the scan stage swaps it for the scan flop of that
# size, which the list of unused cells bars; the repairs may size registers up among these. on run t7e's
# placement the worst paths started at x1 scan flops whose outputs drove 7 to 9 fF at 118 to 127 ps of
# slew (128 ps from clock to output), and one round of setup repair with the sizes free took the
# worst slack from -235.0 to -202.2 ps by sizing 445 registers up
unset_dont_use $::env(TOP_FLOP_SIZES)

# SLVT cells serve setup repair alone, which lifts this
set_dont_use $::env(KIT_SLVT_CELLS)
