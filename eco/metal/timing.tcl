# Timing through the spare cells in use

source scripts/read_layout.tcl

set block [ord::get_db_block]
set period 625
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
    set period $::env(CLOCK_PERIOD_PS)
}
set label "[string tolower $corner] at $period ps"

# Find the spare gates whose output reaches a net
set used {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^spare_[0-9]+_[0-9]+_[a-z0-9]+$} [$inst getName]] || [string match TIE* $master] || [string match SDF* $master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend used "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {![llength $used]} {
    error "eco_timing: no spare gate is in use in $::env(CHECK_DESIGN)"
}

# Give the worst setup and hold path through each one, with its endpoint
proc worst_through {pin delay} {
    set path [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1]
    if {![llength $path]} {
        error "eco_timing: no $delay path through $pin"
    }
    set path [lindex $path 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-24s %10s %10s  %s" pin setup_ps hold_ps "setup endpoint"]
foreach pin $used {
    lassign [worst_through $pin max] setup endpoint
    lassign [worst_through $pin min] hold
    puts $report [format "%-24s %10.1f %10.1f  %s" $pin $setup $hold $endpoint]
    puts [format "eco_timing: %s, %s: setup %.1f ps, hold %.1f ps, setup endpoint %s" $label $pin $setup $hold $endpoint]
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts $report [format "%-24s %10.1f %10.1f" overall $setup $hold]
close $report
puts [format "eco_timing: %s, overall: setup %.1f ps, hold %.1f ps" $label $setup $hold]
