# Timing views against the flat block

set corner [string toupper $::env(CHECK_CORNER)]
set lower [string tolower $corner]
set work_dir $::env(CHECK_WORK)
set view $::env(VIEW_DIR)/hibiscus_prc_$lower.lib
set limit 10.0
file mkdir $work_dir

# Time every port against the clock at the pin from time 0, with no
# delay and no driver
proc set_boundary {} {
    set inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports clk]]
    set_input_delay 0 -clock clk $inputs
    set_output_delay 0 -clock clk [get_ports -filter "direction == output"]
    set_clock_uncertainty 0 [get_clocks clk]
}

# Collect the worst setup and hold slack of every port, in ps
proc port_slacks {} {
    set slacks {}
    foreach port [get_ports *] {
        if {[get_full_name $port] in {clk VDD VSS}} {
            continue
        }
        dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}

if {$::env(CHECK_PHASE) eq "flat"} {
    # Time the flat block with the view's constraints and derates
    source scripts/read_layout.tcl
    set_boundary
    set slacks [port_slacks]
    set file [open $work_dir/flat_$lower.txt w]
    dict for {port pair} $slacks {
        puts $file "$port $pair"
    }
    close $file
    puts "check_views: $corner flat block, [dict size $slacks] ports timed"

    # Write a wrapper that holds the block as one cell
    set buses [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {VDD VSS}} {
            continue
        }
        set direction [get_property $port direction]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            set top [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
            dict set buses $base [list $direction $top]
        } else {
            dict set buses $name [list $direction -1]
        }
    }
    set file [open $work_dir/wrapper.v w]
    puts $file "module hibiscus_prc_view ([join [dict keys $buses] {, }]);"
    dict for {name item} $buses {
        lassign $item direction top
        puts $file [format "  %s %s%s;" $direction [expr {$top >= 0 ? "\[$top:0\] " : ""}] $name]
    }
    puts $file "  hibiscus_prc u_block ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
    puts $file "endmodule"
    close $file
    exit 0
}

# Time the view alone on the same boundary
read_liberty $view
read_verilog $work_dir/wrapper.v
link_design hibiscus_prc_view
set clock_period 625
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
    set clock_period $::env(CLOCK_PERIOD_PS)
}
create_clock -name clk -period $clock_period [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_boundary
set slacks [port_slacks]

# Compare port by port
set flat [dict create]
set file [open $work_dir/flat_$lower.txt]
while {[gets $file line] >= 0} {
    dict set flat [lindex $line 0] [lrange $line 1 2]
}
close $file
if {[dict size $flat] != [dict size $slacks]} {
    puts "check_views: FAIL $corner, the flat block has [dict size $flat] ports and the view [dict size $slacks]"
    exit 1
}
set worst 0.0
set worst_item ""
set compared 0
set file [open $work_dir/compare_$lower.txt w]
dict for {port pair} $slacks {
    foreach kind {setup hold} model $pair block [dict get $flat $port] {
        set model_timed [expr {[string is double -strict $model] && abs($model) < 1e20}]
        set block_timed [expr {[string is double -strict $block] && abs($block) < 1e20}]
        if {!$model_timed && !$block_timed} {
            continue
        }
        if {$model_timed != $block_timed} {
            set gap Inf
        } else {
            set gap [expr {abs($model - $block)}]
            incr compared
        }
        puts $file "$port $kind view $model block $block"
        if {$gap eq "Inf" || $gap > $worst} {
            set worst $gap
            set worst_item "$port $kind, view $model ps, block $block ps"
            if {$gap eq "Inf"} {
                break
            }
        }
    }
}
close $file
set verdict [expr {$worst ne "Inf" && $worst <= $limit && $compared > 0 ? "PASS" : "FAIL"}]
puts "check_views: $corner at $clock_period ps, $compared port checks compared, worst at $worst_item"
puts [format "check_views: %s %s at %s ps largest gap %s ps (limit %.0f)" $verdict $corner $clock_period [expr {$worst eq "Inf" ? "Inf" : [format %.1f $worst]}] $limit]
if {$verdict ne "PASS"} {
    exit 1
}
