# hibiscus_prc layout picture

source flow/settings.tcl

# Arguments come from the environment: the DEF to draw and the picture
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Draw the supply nets and the signal wires only where asked, as they hide the cells
set options {}
if {!$::env(IMAGE_POWER)} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
if {![info exists ::env(IMAGE_WIRES)] || !$::env(IMAGE_WIRES)} {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -width $width {*}$options $::env(IMAGE_FILE)
