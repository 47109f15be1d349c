# Picture of the placed top: cells, macros and pins, without the supply grid

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The grid would hide the cells, so only Metal1 and the cells are drawn
set options [list {Nets/Power false} {Nets/Ground false}]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "Metal1"} {
        lappend options [list Layers/[$layer getName] false]
    }
}
set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image -width 1200 {*}$arguments $::env(IMAGE)
