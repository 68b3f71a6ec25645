source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_nets.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set picture [new_raster $::env(TOP_PICTURE_WIDTH)]

# areas
# the always-on strips along the north and south edges and the spine between the rows in dark tones,
# the boxes of the two texture stages brighter; they are found from the partitions' places
set die [$block getDieArea]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
}
set rows [lsort -integer -unique $rows]
lassign $rows south_bottom south_top north_bottom north_top
paint_box picture [$die xMin] [$die yMin] [$die xMax] $south_bottom {24 70 44}
paint_box picture [$die xMin] $north_top [$die xMax] [$die yMax] {24 70 44}
paint_box picture [$die xMin] $south_top [$die xMax] $north_bottom {30 44 84}
foreach share [list $::env(TOP_TEXTURE_STAGE1_X) $::env(TOP_TEXTURE_STAGE2_X)] {
    set centre [expr {[$die xMin] + $share * [$die dx]}]
    set half [ord::microns_to_dbu 15]
    paint_box picture [expr {$centre - $half}] $south_top [expr {$centre + $half}] $north_bottom {110 40 120}
}

# partitions
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    paint_box picture [$box xMin] [$box yMin] [$box xMax] [$box yMax] {44 44 52}
    paint_box picture [$box xMin] [$box yMin] [$box xMax] [$box yMax] {200 200 210} 1
}

# texture routes
# the global routes of the texture bus: M6 and M7 in light blue, lower layers in orange
set texture [texture_nets]
foreach net $texture {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set color [expr {[[$guide getLayer] getName] in {M6 M7} ? {70 170 230} : {240 140 40}}]
        paint_box picture [$box xMin] [$box yMin] [$box xMax] [$box yMax] $color
    }
}

# cells
# texture pipe registers and their repeaters in magenta, clock tree cells in yellow, the rest grey
set texture_cells {}
foreach net $texture {
    foreach iterm [$net getITerms] {
        dict set texture_cells [[$iterm getInst] getName] 1
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} continue
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match *clock_gate* $name] || [string match *u_gate/u_cell $name]} {
        set color {250 220 40}
    } elseif {[dict exists $texture_cells $name] || [string match u_texture_pipe.* $name]} {
        set color {240 80 220}
    } else {
        set color {150 150 150}
    }
    set box [$inst getBBox]
    paint_box picture [$box xMin] [$box yMin] [$box xMax] [$box yMax] $color
}

save_raster $picture $::env(PICTURE)
puts "picture $::env(PICTURE): [dict get $picture width] x [dict get $picture height] pixels"
