# Picture of the routed top: cells, macros and signal wires, without the supply grid or fill

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set arguments {}
foreach option {{Nets/Power false} {Nets/Ground false}} {
    lappend arguments -display_option $option
}
save_image -width 1200 {*}$arguments $::env(IMAGE)
