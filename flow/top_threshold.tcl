# threshold mix
# setup repair first works without threshold swaps, and swaps cells to SLVT only for what still misses
# after that, since given them at once it takes them for every bit of a failing bus. where the share still passes the
# limit, each SLVT cell whose outputs keep more than the margin of setup slack goes back to its LVT twin,
# widest slack first, as long as its paths keep the margin
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        if {[string match $::env(KIT_SLVT_CELLS) [$master getName]]} {
            incr slvt
        }
    }
    expr {100.0 * $slvt / max(1, $cells)}
}

proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins [plain_name $inst]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# lifting the bar on every SLVT cell also lifts it on the SLVT forms of the cells that the kit's list and
# the top's list of small cells bar, which are then barred again
proc allow_slvt {} {
    unset_dont_use $::env(KIT_SLVT_CELLS)
    set_dont_use $::env(DONT_USE_CELLS)
    set_dont_use $::env(TOP_SMALL_CELLS)
    set_dont_use $::env(TOP_HOLD_CELLS)
}

proc repair_setup_in_two_steps {args} {
    allow_slvt
    repair_timing -setup -skip_vt_swap {*}$args
    puts [format "thresholds: SLVT share %.1f%% before threshold swaps" [slvt_share]]
    repair_timing -setup {*}$args
    set_dont_use $::env(KIT_SLVT_CELLS)
    restore_thresholds $::env(TOP_SLVT_MARGIN) $::env(TOP_SLVT_LIMIT)
}

proc restore_thresholds {margin limit} {
    if {[slvt_share] <= $limit} {
        puts [format "thresholds: SLVT share %.1f%%" [slvt_share]]
        return
    }
    set db [ord::get_db]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match $::env(KIT_SLVT_CELLS) $name] || [$inst isDoNotTouch]} continue
        set twin [$db findMaster [regsub {_SL$} $name _L]]
        if {$twin ne "NULL"} {
            lappend candidates [list [output_slack $inst] $inst $twin [$inst getMaster]]
        }
    }

    # one cell at a time, timed again after each swap; a swap that leaves the cell's paths under the
    # margin is taken back
    set candidates [lsort -real -decreasing -index 0 $candidates]
    set swapped 0
    set kept {}
    foreach candidate $candidates {
        lassign $candidate before inst twin master
        if {$before <= $margin || [output_slack $inst] <= $margin} {
            lappend kept $candidate
            continue
        }
        $inst swapMaster $twin
        if {[output_slack $inst] < $margin} {
            $inst swapMaster $master
            lappend kept $candidate
        } else {
            incr swapped
        }
    }
    puts [format "thresholds: %d of %d SLVT cells back to LVT at a margin of %.0f ps, SLVT share %.1f%%" \
        $swapped [llength $candidates] $margin [slvt_share]]

    # the limit holds before timing: while the share passes it, the cells with the most slack go back
    # whatever their paths lose
    set forced 0
    foreach candidate $kept {
        if {$forced % 100 == 0 && [slvt_share] <= $limit} break
        lassign $candidate before inst twin master
        $inst swapMaster $twin
        incr forced
    }
    if {$forced} {
        puts [format "thresholds: %d more SLVT cells back to LVT to keep the limit of %.0f%%, SLVT share %.1f%%" \
            $forced $limit [slvt_share]]
    }
}
