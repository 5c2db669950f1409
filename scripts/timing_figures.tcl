# Routed timing figures at one corner

source scripts/read_layout.tcl

set corner [string tolower $corner]
set report_dir $::env(TIMING_DIR)
file mkdir $report_dir
set figures [open $report_dir/figures_$corner.txt w]

# Report setup at SS, and hold in both settings of scan_en
if {$corner eq "ss"} {
    puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
    puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
    report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report_dir/setup_$corner.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input fanout} -digits 1 >> $report_dir/setup_$corner.rpt
}
puts $figures [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min]]
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $report_dir/hold_$corner.rpt
unset_case_analysis [get_ports scan_en]
puts $figures [format "shift_hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min]]
close $figures
puts "timing: [string map {\n {, }} [string trim [exec cat $report_dir/figures_$corner.txt]]]"
