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

# Draw the supply nets only where asked, as they hide the cells
set options {}
if {!$::env(IMAGE_POWER)} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
save_image -width 1200 {*}$options $::env(IMAGE_FILE)
