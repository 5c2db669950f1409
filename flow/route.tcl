# hibiscus_prc routing

source flow/settings.tcl

define_corners ss ff
foreach lib $liberty_files {
    read_liberty -corner ss $lib
}
foreach lib $liberty_files_fast {
    read_liberty -corner ff $lib
}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_dont_use $dont_use_cells
source $platform/setRC.tcl
source tools/layout_hooks.tcl
set_wire_rc -clock -layer $clock_wire_layer

set report_dir $build_dir/reports/route
file delete -force $report_dir
file mkdir $report_dir

# Bar V4 cuts on the SRAM pin strips. The macros' M4 supply stripes start
# 48 nm inside the edge, level with the signal pins, so a via dropped on a
# pin puts its M4 enclosure too close to them; the pins are then reached
# along M4 from outside.
set block [ord::get_db_block]
set cut_layer [[$block getTech] findLayer V4]
set strip [expr {round($sram_pin_strip * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        odb::dbObstruction_create $block $cut_layer [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
    } else {
        odb::dbObstruction_create $block $cut_layer [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
    }
}

# Route globally on M2 to M7; an overflow stops the run here
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
puts [format "route: global route, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair on the global routes, setup at SS and hold at FF with scan_en free
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_vt_swap
unset_case_analysis [get_ports scan_en]
source flow/delay_cells.tcl

# Repair only the ends that the delay cells left short
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options -skip_vt_swap
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts [format "route: after repair, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
write_db $build_dir/global_route.odb

# Route in detail
detailed_route -output_drc $report_dir/drc.rpt -verbose 1

# Fill the rows and join the new supply pins
filler_placement $fill_cells
global_connect
check_placement -report_file_name $report_dir/check_placement.rpt

write_db $build_dir/route.odb
write_def $build_dir/route.def

# Count what the router's checker finds on the final wires
drt::check_drc -output_file $report_dir/drc_final.rpt
set drc [regexp -all -line {^\s*violation type} [exec cat $report_dir/drc_final.rpt]]

# Report area; timing is read from the extracted wires in a stage of its own
report_design_area > $report_dir/area.rpt
if {![regexp {area ([0-9.]+) um\^2 ([0-9.]+)% } [exec cat $report_dir/area.rpt] -> area utilisation]} {
    error "route: no area in the design area report"
}
set figures [open $report_dir/figures.txt w]
puts $figures [format "router_drc %d" $drc]
puts $figures [format "area_um2 %s" $area]
puts $figures [format "utilisation_pct %s" $utilisation]
close $figures
puts "route: [exec cat $report_dir/figures.txt]"
if {$drc} {
    error "route: the router's checker finds $drc violations"
}
