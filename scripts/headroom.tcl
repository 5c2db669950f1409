# Setup headroom by unit

source scripts/read_layout.tcl
source scripts/endpoint_groups.tcl

# Check that the constraints took the grade's period
set period $::env(CLOCK_PERIOD_PS)
set clock_period [get_property [get_clocks clk] period]
if {abs($clock_period - $period) > 0.01} {
    error "headroom: clock period is $clock_period ps, CLOCK_PERIOD_PS asks for $period ps"
}

# Take a slack as a setup check only when it is finite, since the timer
# gives INF, which Tcl reads as a number, where there is none
proc has_check {slack} {
    expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

# Collect the setup endpoints by unit: register and SRAM data pins, clock
# gate enables and output ports. Scan pins are left out, because scan_en is
# held low and they carry no data in this mode.
set endpoints {}
set scan_pins 0
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] in {SI SE}} {
        incr scan_pins
        continue
    }
    lappend endpoints [unit_of [get_full_name [get_cells -of_objects $pin]]] [get_full_name $pin] [get_property $pin slack_max]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"] {
    lappend endpoints [unit_of [get_full_name [get_cells -of_objects $pin]]] [get_full_name $pin] [get_property $pin slack_max]
}
foreach port [get_ports -filter "direction == output"] {
    lappend endpoints "output ports" [get_full_name $port] [get_property $port slack_max]
}

# Tally each unit, with endpoints without a setup check counted apart. A
# spare gate costs about 50 ps at SS, so the shares are taken at 50 ps and
# at half of it.
set unconstrained_names {}
foreach {unit name slack} $endpoints {
    if {![info exists total($unit)]} {
        set total($unit) 0
        set unconstrained($unit) 0
        set above50($unit) 0
        set above25($unit) 0
        set worst($unit) ""
    }
    if {![has_check $slack]} {
        incr unconstrained($unit)
        lappend unconstrained_names $name
        continue
    }
    incr total($unit)
    if {$worst($unit) eq "" || $slack < $worst($unit)} {
        set worst($unit) $slack
    }
    if {$slack >= 50} { incr above50($unit) }
    if {$slack >= 25} { incr above25($unit) }
}

# Match the count with the timer's own endpoints, scan inputs included
set timer_ends [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]]
set counted 0
foreach unit [array names total] {
    incr counted $total($unit)
}
set scan_timed 0
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SI" && [has_check [get_property $pin slack_max]]} {
        incr scan_timed
    }
}
if {$counted == 0 || $counted + $scan_timed != $timer_ends} {
    error "headroom: $counted endpoints and $scan_timed scan inputs have a setup slack, the timer reports $timer_ends endpoints"
}

# Write one row a unit, the ports last, and the total
proc share {count all} {
    if {$all == 0} {
        return "-"
    }
    format "%.1f%%" [expr {100.0 * $count / $all}]
}
set report [open $::env(CHECK_REPORT) w]
puts $report "Setup headroom at SS, $period ps clock period, $::env(CHECK_DESIGN)"
puts $report ""
puts $report [format "%-14s %9s %8s %8s %9s %13s" unit endpoints ">=50ps" ">=25ps" worst_ps unconstrained]
set units [lsort [array names total]]
if {"output ports" in $units} {
    set units [concat [lsearch -all -inline -not -exact $units "output ports"] [list "output ports"]]
}
set sum_total 0
set sum_unconstrained 0
set sum_above50 0
set sum_above25 0
set sum_worst ""
foreach unit $units {
    set worst_text [expr {$worst($unit) eq "" ? "-" : [format "%.1f" $worst($unit)]}]
    puts $report [format "%-14s %9d %8s %8s %9s %13d" $unit $total($unit) [share $above50($unit) $total($unit)] \
        [share $above25($unit) $total($unit)] $worst_text $unconstrained($unit)]
    incr sum_total $total($unit)
    incr sum_unconstrained $unconstrained($unit)
    incr sum_above50 $above50($unit)
    incr sum_above25 $above25($unit)
    if {$worst($unit) ne "" && ($sum_worst eq "" || $worst($unit) < $sum_worst)} {
        set sum_worst $worst($unit)
    }
}
puts $report [format "%-14s %9d %8s %8s %9.1f %13d" total $sum_total [share $sum_above50 $sum_total] \
    [share $sum_above25 $sum_total] $sum_worst $sum_unconstrained]
puts $report ""
puts $report "Scan pins left out: $scan_pins (SI and SE, scan_en held low)"
puts $report "Endpoints without a setup check: [llength $unconstrained_names]"
array set unconstrained_groups {}
foreach name $unconstrained_names {
    incr unconstrained_groups([regsub {^spare_[0-9]+_[0-9]+_} [group_of $name] {spare_*_}])
}
foreach group [lsort [array names unconstrained_groups]] {
    puts $report [format "  %-50s %5d" $group $unconstrained_groups($group)]
}
close $report
puts [format "headroom: %d ps, %d endpoints, %s with >= 50 ps, %s with >= 25 ps, worst %.1f ps, %d without a setup check" \
    $period $sum_total [share $sum_above50 $sum_total] [share $sum_above25 $sum_total] $sum_worst $sum_unconstrained]
