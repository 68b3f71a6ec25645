read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(TOP_PARTITION_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# whole die
# the supply mesh covers everything, so it is left out of the picture; regions are drawn
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Regions true}}
save_image -width 3200 {*}$options $::env(PICTURE)

# spine centre
# the broadcast register and the channel of partitions 1 and 2, where the cells can be seen
save_image -width 2400 -area {560 150 720 215} {*}$options [file rootname $::env(PICTURE)]_centre.png
