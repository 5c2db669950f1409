# Stand-alone constraints for the hand-off

set sdc_commands {
    create_clock create_generated_clock current_design group_path
    set_case_analysis set_clock_groups set_clock_latency set_clock_transition
    set_clock_uncertainty set_disable_timing set_driving_cell set_false_path
    set_input_delay set_input_transition set_load set_max_capacitance
    set_max_delay set_max_fanout set_max_transition set_min_delay
    set_multicycle_path set_output_delay set_propagated_clock set_timing_derate
    set_units
}
set sdc_queries {
    all_clocks all_inputs all_outputs all_registers get_cells get_clocks
    get_lib_cells get_nets get_pins get_ports
}
set required_commands {
    create_clock set_propagated_clock set_case_analysis set_input_delay
    set_output_delay set_load set_driving_cell
}

# List what keeps a written SDC from standing alone at the chip
proc sdc_faults {path} {
    global sdc_commands sdc_queries required_commands
    if {![file readable $path]} {
        return [list "$path can't be read"]
    }
    set file [open $path]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file

    set faults {}
    set seen {}
    set number 0
    set previous ""
    foreach line [split $text "\n"] {
        incr number
        set line [string trim $line]
        set where "$path:$number"

        # Find local paths anywhere, comments included
        if {[regexp {(/opt/|/work/|/var/|/home/|/tmp/|/root/|/usr/|~/|\.\./|(^|[^A-Za-z0-9_.])build/)} $line match]} {
            lappend faults "$where names a local path ([string trim $match])"
        }
        if {[regexp {\.lib\y|_(SS|TT|FF)_nldm} $line match]} {
            lappend faults "$where names a corner's library ($match)"
        }
        if {$line eq "" || [string index $line 0] eq "#"} {
            set previous $line
            continue
        }

        # Blank out braced words, whose text is literal
        set outside ""
        set depth 0
        foreach char [split $line ""] {
            if {$char eq "\{"} {
                incr depth
            } elseif {$char eq "\}" && $depth > 0} {
                incr depth -1
            } elseif {$depth == 0} {
                append outside $char
            }
        }
        if {$depth != 0} {
            lappend faults "$where has unbalanced braces"
        }
        if {[string first "\$" $outside] >= 0} {
            lappend faults "$where uses a variable"
        }
        if {[string first ";" $outside] >= 0} {
            lappend faults "$where holds more than one command"
        }

        # Accept only constraint commands and queries
        set command [lindex [split $outside] 0]
        if {$command ni $sdc_commands} {
            lappend faults "$where runs $command, which is no constraint"
        }
        foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $outside] {
            if {$query ni $sdc_queries} {
                lappend faults "$where calls $query inside brackets"
            }
        }
        if {$command eq "set_driving_cell" && [regexp {\s-library\s} $outside]} {
            lappend faults "$where ties the port driver to one corner's library"
        }
        if {$command eq "set_case_analysis" && [string index $previous 0] ne "#"} {
            lappend faults "$where has no comment with its reason"
        }
        dict incr seen $command
        set previous $line
    }

    # Require the clock, the case analysis, the budgets and the port environment
    foreach command $required_commands {
        if {![dict exists $seen $command]} {
            lappend faults "$path has no $command"
        }
    }
    return $faults
}

# Report the faults of the named files and stop with their verdict
proc check_files {paths} {
    set failed 0
    foreach path $paths {
        set faults [sdc_faults $path]
        foreach fault [lrange $faults 0 19] {
            puts "check_handoff_sdc: $fault"
        }
        if {[llength $faults]} {
            puts "check_handoff_sdc: FAIL $path, [llength $faults] fault[expr {[llength $faults] > 1 ? "s" : ""}]"
            set failed 1
        } else {
            puts "check_handoff_sdc: PASS $path"
        }
    }
    return $failed
}

# Check only, where files are named. This part runs in a plain tclsh too.
if {[info exists ::env(HANDOFF_SDC_CHECK)]} {
    if {![llength $::env(HANDOFF_SDC_CHECK)]} {
        puts "check_handoff_sdc: FAIL no file named"
        exit 1
    }
    exit [check_files $::env(HANDOFF_SDC_CHECK)]
}

source flow/settings.tcl

set mode $::env(HANDOFF_MODE)
set phase [expr {[info exists ::env(HANDOFF_PHASE)] ? $::env(HANDOFF_PHASE) : "write"}]
set source_sdc constraints/hibiscus_prc.$mode.sdc
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(CHECK_WORK)
set sdc_name [expr {[info exists ::env(HANDOFF_NAME)] ? $::env(HANDOFF_NAME) : $mode}]
set handoff_sdc $out_dir/hibiscus_prc.$sdc_name.sdc
set summary_file $work_dir/$sdc_name.slacks.txt
set corners {ss tt ff}
file mkdir $out_dir $work_dir
if {$phase ni {write check}} {
    error "write_handoff_sdc: phase $phase is neither write nor check"
}

# Read every corner with the hand-off parasitics
define_corners {*}$corners
foreach corner $corners {
    set upper [string toupper $corner]
    foreach lib $liberty_files {
        read_liberty -corner $corner [string map [list _SS_ _${upper}_] $lib]
    }
}
read_db $::env(CHECK_DESIGN)
foreach corner $corners {
    read_spef -corner $corner $::env(CHECK_SPEF_DIR)/hibiscus_prc_$corner.spef
}

# Read the project's constraints with the tree built, or the written ones
if {$phase eq "write"} {
    set ::clock_tree_built 1
    read_sdc $source_sdc
} else {
    read_sdc $handoff_sdc
}
puts "write_handoff_sdc: $sdc_name $phase, read [expr {$phase eq "write" ? $source_sdc : $handoff_sdc}]"

# Sum up the timing by corner and the worst slack of every port
set summary {}
foreach corner $corners {
    lappend summary [list corner $corner [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} {
        continue
    }
    lappend summary [list port $name [get_property $port slack_max] [get_property $port slack_min]]
}

if {$phase eq "check"} {
    # Compare with the timing of the project's constraints
    set file [open $summary_file]
    set expected [split [string trim [read $file]] "\n"]
    close $file
    set gaps 0
    set worst 0.0
    foreach want $expected have $summary {
        lassign $want kind name setup hold
        lassign $have have_kind have_name have_setup have_hold
        if {$kind ne $have_kind || $name ne $have_name} {
            puts "write_handoff_sdc: FAIL $mode, $kind $name against $have_kind $have_name"
            exit 1
        }
        foreach a [list $setup $hold] b [list $have_setup $have_hold] {
            if {[string is double -strict $a] && [string is double -strict $b] && abs($a) < 1e20 && abs($b) < 1e20} {
                set gap [expr {abs($a - $b)}]
                set worst [expr {max($worst, $gap)}]
            } elseif {$a eq $b} {
                set gap 0.0
            } else {
                set gap 1e30
            }
            if {$gap > 0.01} {
                incr gaps
                if {$gaps <= 20} {
                    puts "write_handoff_sdc: $kind $name slack $a ps from the project's constraints, $b ps from the written ones"
                }
            }
        }
    }
    foreach item $summary {
        if {[lindex $item 0] eq "corner"} {
            puts [format "write_handoff_sdc: %s %s setup %.2f ps, hold %.2f ps" $mode [lindex $item 1] [lindex $item 2] [lindex $item 3]]
        }
    }
    puts [format "write_handoff_sdc: %s %d slack pairs compared, largest gap among timed ones %.3f ps" $mode [llength $summary] $worst]
    if {$gaps} {
        puts "write_handoff_sdc: FAIL $mode, $gaps slacks differ by more than 0.01 ps"
        exit 1
    }
    puts "write_handoff_sdc: PASS $sdc_name, the written constraints time as the project's"
    exit 0
}

set file [open $summary_file w]
puts $file [join $summary "\n"]
close $file

# Measure how far the reference register lies from the mean at each corner
set reference [get_full_name [lindex $outside [expr {[lsearch -exact $outside -reference_pin] + 1}]]]
set arrivals {}
foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $reference]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "write_handoff_sdc: no rising clock arrival at $reference at $corner"
    }
    set pin [expr {($early + $late) / 2.0}]
    lappend arrivals [format "#   %s: mean %.1f ps, reference %.1f ps" [string toupper $corner] $mean $pin]
    puts [format "write_handoff_sdc: %s mean register clock arrival %.2f ps, reference pin %.2f ps" [string toupper $corner] $mean $pin]
}

# Take the reason of the case analysis from the project's constraints
set file [open $source_sdc]
set source_lines [split [read $file] "\n"]
close $file
set reason {}
foreach line $source_lines {
    if {[string match "#*" $line]} {
        lappend reason $line
    } elseif {[string match "set_case_analysis*" $line]} {
        break
    } else {
        set reason {}
    }
}
if {![llength $reason]} {
    error "write_handoff_sdc: $source_sdc has no comment above its case analysis"
}

# Write the resolved constraints
set raw_sdc $work_dir/hibiscus_prc.$sdc_name.raw.sdc
write_sdc -digits 4 $raw_sdc

# Fix up what the writer loses or adds. It drops every comment, names the
# SS library in each port driver once several corners are loaded, repeats
# the SRAM derates for each corner, and merges the cell and net derates into
# one line, which some timers read as cells only.
set file [open $raw_sdc]
set raw_lines [split [read $file] "\n"]
close $file
set lines {}
set kept {}
set dropped 0
foreach line $raw_lines {
    if {[regexp {^# (generated-by|libraries):} $line]} {
        continue
    }
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line "" line
    }
    if {$line ne "" && ![string match "#*" $line]} {
        if {[dict exists $kept $line]} {
            incr dropped
            continue
        }
        dict set kept $line 1
    }
    if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> side value]} {
        lappend lines "set_timing_derate -cell_delay $side $value" "set_timing_derate -net_delay $side $value"
        continue
    }
    if {[string match "set_case_analysis *" $line]} {
        lappend lines {*}$reason
    }
    lappend lines $line
}

set file [open $handoff_sdc w]
set period [get_property [get_clocks clk] period]
puts $file [format "# hibiscus_prc %s mode at a clock period of %.0f ps, generated by scripts/write_handoff_sdc.tcl from hibiscus_prc.%s.sdc on the routed layout" $mode $period $mode]
puts $file "# Times are in ps and capacitances in fF."
puts $file "# Port budgets count from the clock arrival at $reference, the register nearest the mean arrival at every corner:"
puts $file [join $arrivals "\n"]
puts $file "set_units -time ps -capacitance fF"
puts $file [join $lines "\n"]
close $file
puts "write_handoff_sdc: wrote $handoff_sdc, reference pin $reference, $dropped repeated lines dropped"

# Check the result
exit [check_files [list $handoff_sdc]]
