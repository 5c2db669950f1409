# Setup slack by unit and register group

source scripts/read_layout.tcl
source scripts/endpoint_groups.tcl

set report [open $::env(CHECK_REPORT) w]

# Collect the worst setup slack of every register and macro data pin and of
# every output port
set endpoints {}
foreach pin [all_registers -data_pins] {
    lappend endpoints [get_full_name [get_cells -of_objects $pin]] [get_property $pin slack_max]
}
foreach cell [get_cells -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[string match *clk [get_property $pin lib_pin_name]]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF"} {
            lappend endpoints "[get_full_name $cell]/[get_property $pin lib_pin_name]" $slack
        }
    }
}
foreach port [get_ports -filter "direction == output"] {
    lappend endpoints [get_full_name $port] [get_property $port slack_max]
}

# Count the endpoints below 0, -20 and -50 ps by group
array set below0 {}
array set below20 {}
array set below50 {}
array set worst {}
array set total {}
set counted 0
foreach {name slack} $endpoints {
    if {$slack eq "" || $slack eq "INF"} {
        continue
    }
    incr counted
    set group [group_of $name]
    if {![info exists total($group)]} {
        set total($group) 0
        set below0($group) 0
        set below20($group) 0
        set below50($group) 0
        set worst($group) $slack
    }
    incr total($group)
    if {$slack < $worst($group)} {
        set worst($group) $slack
    }
    if {$slack < 0} { incr below0($group) }
    if {$slack < -20} { incr below20($group) }
    if {$slack < -50} { incr below50($group) }
}
if {$counted == 0} {
    error "endpoint_slack: no endpoint has a setup slack"
}

# Write the failing groups, or every group with CHECK_ALL_GROUPS=1, worst
# first
set all_groups [expr {[info exists ::env(CHECK_ALL_GROUPS)] && $::env(CHECK_ALL_GROUPS)}]
puts $report [format "%-60s %9s %7s %7s %7s %7s" group worst_ps ends "<0" "<-20" "<-50"]
set rows {}
foreach group [array names total] {
    lappend rows [list $group $worst($group)]
}
set all0 0
set all20 0
set all50 0
foreach row [lsort -real -index 1 $rows] {
    set group [lindex $row 0]
    incr all0 $below0($group)
    incr all20 $below20($group)
    incr all50 $below50($group)
    if {$below0($group) == 0 && !$all_groups} {
        continue
    }
    puts $report [format "%-60s %9.1f %7d %7d %7d %7d" $group $worst($group) $total($group) \
        $below0($group) $below20($group) $below50($group)]
}
puts $report [format "%-60s %9s %7d %7d %7d %7d" total "" $counted $all0 $all20 $all50]

# Report the paths that cross the core
proc worst_path {label args} {
    global report
    set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        error "endpoint_slack: no path for $label"
    }
    set path [lindex $paths 0]
    puts $report [format "%-40s %9.1f  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report ""
puts $report [format "%-40s %9s" path slack_ps]
set srams [get_cells -filter "ref_name =~ fake*"]
set coef_srams [get_cells -filter "ref_name == fakeram7_128x64"]
worst_path "coefficient read to lane" -from $coef_srams -to [get_cells -hierarchical g_lane*.u_lane.coef_*]
worst_path "broadcast replica to lane" -from [get_cells -hierarchical u_bcast.*replica*] -to [get_cells -hierarchical g_lane*.u_lane.*]
worst_path "scheduler to SRAM" -from [get_cells -hierarchical u_sched.*] -to $srams
worst_path "east clock to output" -to [get_ports out_*]
worst_path "south clock to output" -to [get_ports south_*]
worst_path "scan chain end to output" -to [get_ports scan_out*]
worst_path "west input to capture" -from [get_ports {in_* rst_n scan_in*}]
worst_path "north input to capture" -from [get_ports north_*]
close $report
puts "endpoint_slack: $counted endpoints, $all0 below 0 ps, $all20 below -20 ps, $all50 below -50 ps"
