source $::env(FLOW_DIR)/common.tcl
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros only
# the supply straps would cover everything, and cells under a pixel are not drawn by the viewer, so the
# picture is painted from the instance boxes: macros grey, channel cells orange, other cells blue
set raster [new_raster 1000]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        paint_box raster [$box xMin] [$box yMin] [$box xMax] [$box yMax] {150 160 150}
        paint_box raster [$box xMin] [$box yMin] [$box xMax] [$box yMax] {230 230 230} 1
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        continue
    } elseif {[$inst getGroup] ne "NULL"} {
        paint_box raster [$box xMin] [$box yMin] [$box xMax] [$box yMax] {255 150 40}
    } else {
        paint_box raster [$box xMin] [$box yMin] [$box xMax] [$box yMax] {90 160 255}
    }
}
save_raster $raster $::env(PICTURE)
