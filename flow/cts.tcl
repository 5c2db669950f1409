# hibiscus_prc clock tree and timing repair

source flow/settings.tcl

define_corners ss ff
foreach lib $liberty_files {
    read_liberty -corner ss $lib
}
foreach lib $liberty_files_fast {
    read_liberty -corner ff $lib
}
read_db $build_dir/stitch.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set report_dir $build_dir/reports/cts
file delete -force $report_dir
file mkdir $report_dir

# Build one tree from the clk pin over the registers, the clock gates and
# the SRAM clock pins behind them
source tools/layout_hooks.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
report_cts -out_file $report_dir/cts.rpt

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file

estimate_parasitics -placement
report_clock_latency -corner ss -digits 1 > $report_dir/latency_ss_before.rpt
report_clock_skew -corner ss -digits 1 > $report_dir/skew_ss_before.rpt
puts [format "cts: before repair, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair slew and load on the new nets, then setup at SS. Thresholds and
# pins stay as synthesis chose them.
repair_design
repair_timing -setup -skip_pin_swap -skip_vt_swap

# Repair hold at FF with scan_en left free, so the shift paths from QN to
# SI are repaired along with the functional ones
unset_case_analysis [get_ports scan_en]
source flow/delay_cells.tcl

# Repair only the ends that the delay cells left short
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options -skip_vt_swap
set shift_hold_wns [sta::worst_slack -min]
set_case_analysis 0 [get_ports scan_en]

# Legalise
detailed_placement
check_placement -report_file_name $report_dir/check_placement.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

# Report timing at SS and FF on placement estimates
estimate_parasitics -placement
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded -fields {slew cap input fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_clock_latency -corner ss -digits 1 > $report_dir/latency_ss.rpt
report_clock_latency -corner ff -digits 1 > $report_dir/latency_ff.rpt
report_clock_skew -corner ss -digits 1 > $report_dir/skew_ss.rpt
report_clock_skew -corner ff -digits 1 > $report_dir/skew_ff.rpt
report_design_area > $report_dir/area.rpt

# Write the figures for the run record
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
        lappend sinks [get_property $pin arrival_max_rise]
    }
}
set sinks [lsort -real $sinks]
set cells 0
set fast_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr cells
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr fast_cells
        }
    }
}
if {![regexp {area ([0-9.]+) um\^2 ([0-9.]+)% } [exec cat $report_dir/area.rpt] -> area utilisation]} {
    error "cts: no area in the design area report"
}
set figures [open $report_dir/figures.txt w]
puts $figures [format "setup_wns_ps %.1f" $setup_wns]
puts $figures [format "setup_tns_ps %.1f" $setup_tns]
puts $figures [format "hold_wns_ps %.1f" $hold_wns]
puts $figures [format "shift_hold_wns_ps %.1f" $shift_hold_wns]
puts $figures [format "clock_sinks %d" [llength $sinks]]
puts $figures [format "insertion_ss_ps %.1f to %.1f" [lindex $sinks 0] [lindex $sinks end]]
puts $figures [format "skew_ss_ps %.1f" [expr {[lindex $sinks end] - [lindex $sinks 0]}]]
puts $figures [format "slvt_pct %.1f" [expr {100.0 * $fast_cells / $cells}]]
puts $figures [format "area_um2 %s" $area]
puts $figures [format "utilisation_pct %s" $utilisation]
close $figures
puts "cts: [exec cat $report_dir/figures.txt]"
