# scan flop twins
# the kit's plain flop DFFHQNxN has the scan flop SDFHxN of the same size and threshold, with the same
# inverting output, so the functional logic keeps its polarity; only the chains invert at each stage
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
        return SDFHx${size}_ASAP7_75t_$flavour
    }
    return ""
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# swap
# the swap makes a new instance under the old name, moves the functional pins across and joins the scan
# enable; the scan inputs stay open until the chains are stitched by location after a first placement
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net scan_en]
    set swapped 0
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] || [is_scan_flop $inst]} {
            continue
        }
        set twin [scan_twin [$master getName]]
        if {$twin eq ""} {
            lappend plain "[plain_name $inst] ([$master getName])"
            continue
        }
        set name [$inst getName]
        $inst rename ${name}_plain
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        incr swapped
    }
    puts "flops swapped for scan flops: $swapped"
    if {[llength $plain]} {
        error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
    }
}

# cells passed through when chains are traced
proc is_repeater {inst} {
    return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# old ties
# synthesis drives the scan outputs low through a buffer from a tie cell; that driver goes, and so does
# the tie cell once nothing else reads it
proc free_scan_output {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    if {$net eq "NULL"} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {![is_repeater $driver] && ![string match TIE* [[$driver getMaster] getName]]} {
            error "[$bterm getName] is driven by [plain_name $driver], not by a tie"
        }
        set inputs {}
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                set tie [[lindex [$input getITerms] 0] getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $input
                }
            }
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# stitch
# the flops are cut into vertical strips of equal count, one chain a strip. The west half of a strip is
# walked in bands from north to south and the east half back from south to north, turning at the end of
# every band, so that a chain starts and ends by the scan pins on the spine edge; walked one way only,
# each chain ended on a select register at the outer edge, 150 um from its scan output
proc stitch_scan_chains {chains band} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            lassign [center_of $inst] x y
            lappend flops [list $x $y $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set band_dbu [ord::microns_to_dbu $band]
    set y_top [[$block getDieArea] yMax]
    set chain_order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set strip [lrange $flops $first $last]
        set middle [expr {[llength $strip] / 2}]
        set ordered {}
        foreach half [list [lrange $strip 0 [expr {$middle - 1}]] [lrange $strip $middle end]] direction {1 -1} {
            set keyed {}
            foreach flop $half {
                lassign $flop x y inst
                set row [expr {$direction * (($y_top - $y) / $band_dbu)}]
                set along [expr {$row % 2 ? -$x : $x}]
                lappend keyed [list $row $along $inst]
            }
            lappend ordered {*}[lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
        }

        set previous [port_net scan_in\[$chain\]]
        foreach inst $ordered {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $previous
            }
        }
        set out [$block findBTerm scan_out\[$chain\]]
        free_scan_output $out
        $out connect $previous
        lappend chain_order [llength $ordered]
    }
    puts "scan chains stitched: [join $chain_order { }] flops"
}

# scan enable tree
# the enable reaches every scan flop and clock gate; loads are split by halves of their spread until a
# group fits one buffer, and the buffers are grouped the same way until the port drives few enough
proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_groups [lrange $sorted $half end] $limit]]
}

proc build_scan_enable_tree {buffer fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set root [port_net scan_en]
    set loads {}
    foreach iterm [$root getITerms] {
        lassign [center_of [$iterm getInst]] x y
        lappend loads [list $x $y $iterm]
    }
    set level 0
    set added 0
    while {[llength $loads] > $fanout} {
        incr level
        set next {}
        set index 0
        foreach group [split_groups $loads $fanout] {
            set name scan_enable_${level}_[incr index]
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block $name]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load x y iterm
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            [output_iterm $inst] connect $net
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $root
                    lappend next [list $x $y $iterm]
                }
            }
            incr added
        }
        set loads $next
    }
    puts "scan enable tree: $added buffers in $level levels"
}

# chain order
# traced on the layout as it stands, through any buffers and inverters that repair put on the chain;
# the count of inversions from the scan input is given at each scan input pin and at the scan output
proc next_scan_pins {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[is_repeater $inst]} {
            set out [[output_iterm $inst] getNet]
            if {$out ne "NULL"} {
                set found [concat $found [next_scan_pins $out [expr {$inversions + [is_inverter $inst]}]]]
            }
        }
    }
    return $found
}

proc write_scan_chains {path chains} {
    set file [open $path w]
    puts $file "chain\tposition\tinstance\tcell\tinversions_at_scan_input"
    set total 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]
        set inversions 0
        set position 0
        while 1 {
            set next [next_scan_pins $net $inversions]
            if {[llength $next] != 1} {
                close $file
                error "chain $chain breaks after position $position: [llength $next] scan pins follow"
            }
            lassign [lindex $next 0] kind object inversions
            if {$kind eq "port"} {
                puts $file "$chain\tend\t$object\t-\t$inversions"
                break
            }
            incr position
            incr total
            puts $file "$chain\t$position\t[plain_name $object]\t[[$object getMaster] getName]\t$inversions"
            set net [[$object findITerm QN] getNet]
            incr inversions
        }
    }
    close $file
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr flops [is_scan_flop $inst]
    }
    if {$total != $flops} {
        error "the chains hold $total of $flops scan flops"
    }
    puts "scan chain order written for $total flops: $path"
}
