# Setup slack of an edit list's nets on the base

source scripts/read_layout.tcl
source eco/metal/queries.tcl

# Check that the constraints took the grade's period
set period $::env(CLOCK_PERIOD_PS)
set clock_period [get_property [get_clocks clk] period]
if {abs($clock_period - $period) > 0.01} {
    error "base_slack: clock period is $clock_period ps, CLOCK_PERIOD_PS asks for $period ps"
}

set edits_file $::env(ECO_EDITS)
if {![file exists $edits_file]} {
    error "base_slack: no edit list $edits_file"
}
set report [open $::env(CHECK_REPORT) w]
puts $report "# register\tnet\tperiod_ps\tsetup_ps\tendpoint"
set timed 0

# Time the output net of each register that the edit list names, with the
# worst setup path through it. The edit list is read here for its register
# names only, and no edit is made.
proc insert_pair_after_register {register margin} {
    set net [register_net $register]
    set path [find_timing_paths -through [get_nets $net] -path_delay max -group_path_count 1]
    if {![llength $path]} {
        error "base_slack: no setup path through $net"
    }
    set path [lindex $path 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        error "base_slack: $net has no setup check, slack $slack"
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $::report [join [list $register $net $::period [format %.1f $slack] $endpoint] \t]
    puts [format "base_slack: %s at %s ps, %s: output net %s, setup %.1f ps, endpoint %s" \
        [string tolower $::corner] $::period $register $net $slack $endpoint]
    incr ::timed
}

source $edits_file
close $report
if {!$timed} {
    error "base_slack: $edits_file names no register"
}
