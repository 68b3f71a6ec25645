read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, without the supply straps that would cover them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 2400 $::env(PICTURE)
