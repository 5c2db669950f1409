# hibiscus_prc floorplan

source flow/settings.tcl

# Read the kit and the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
foreach lib $liberty_files {
    read_liberty $lib
}
read_verilog $netlist
link_design hibiscus_prc
read_sdc $sdc_file
set_dont_use $dont_use_cells

# Make the die and rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Report the planned utilisation
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilisation %.1f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
