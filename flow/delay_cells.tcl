# Hold delay cells

# The kit's delay cells stand on the dont-use list with every other xp cell.
# They are freed for this step alone, because one delay cell chosen for what
# a pin needs replaces the chain of small buffers that hold repair builds,
# and setup at SS is checked on each pin that receives one.
unset_dont_use $delay_cells

# Find the ends that miss the hold target at FF
set ends [find_timing_paths -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $delay_hold_target]
set pins {}
foreach end $ends {
    lappend pins [get_property $end endpoint]
}
puts "delay_cells: [llength $pins] ends under $delay_hold_target ps of hold slack at FF"

# Give each pin the smallest delay cell that meets hold at FF and keeps
# setup at SS, trying each size in place
set added 0
set short 0
set kept_setup {}
set count [dict create]
foreach pin $pins {
    set hold_slack [get_property $pin slack_min]
    if {$hold_slack >= $delay_hold_target} {
        continue
    }
    set inst ""
    foreach cell $delay_cells {
        if {$inst eq ""} {
            set inst [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name holddly -net_name holddly_net]
        } else {
            replace_cell $inst $cell
        }
        set hold_slack [get_property $pin slack_min]
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack < $delay_setup_margin} {
            # Step back to the size before, or take the cell out
            set index [lsearch $delay_cells $cell]
            if {$index == 0} {
                remove_buffers [list $inst]
                set inst ""
            } else {
                replace_cell $inst [lindex $delay_cells [expr {$index - 1}]]
            }
            break
        }
        if {$hold_slack >= $delay_hold_target} {
            break
        }
    }
    if {$inst eq ""} {
        incr short
        continue
    }
    incr added
    dict incr count [get_name [get_lib_cells -of_objects $inst]]
    if {[get_property $pin slack_min] < $delay_hold_target} {
        incr short
    }
    lappend kept_setup [get_property $pin slack_max]
}

set_dont_use $delay_cells
set least_setup [expr {[llength $kept_setup] ? [tcl::mathfunc::min {*}$kept_setup] : 0}]
puts [format "delay_cells: %d cells added (%s), %d pins still short, least setup slack at SS on them %.1f ps" \
    $added [join [lmap {cell number} $count {format "%s %d" $cell $number}] ", "] $short $least_setup]
