# Timing of two abutted copies

set corner [string toupper $::env(CHECK_CORNER)]
set lower [string tolower $corner]
set work_dir $::env(CHECK_WORK)
set mean_arrival $::env(PAIR_MEAN_ARRIVAL)
if {![string is double -strict $mean_arrival]} {
    error "pair: no mean register arrival for $corner"
}
file mkdir $work_dir

set mode $::env(PAIR_MODE)
if {$mode ni {views flat}} {
    error "pair: mode $mode is neither views nor flat"
}
if {$mode eq "views"} {
    read_liberty $::env(VIEW_DIR)/hibiscus_prc_$lower.lib
} else {
    source flow/settings.tcl
    foreach lib $liberty_files {
        read_liberty [string map [list _SS_ _${corner}_] $lib]
    }
}

# Write the pair's netlist from the view, and reuse it for the flat timing
if {$mode eq "views"} {
    # Gather the block's ports into buses
    set buses [dict create]
    foreach pin [get_lib_pins hibiscus_prc/*] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            set top [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
            dict set buses $base [list $direction $top]
        } else {
            dict set buses $name [list $direction -1]
        }
    }
    foreach bus {north_tmg north_tlm south_tmg south_tlm clk} {
        if {![dict exists $buses $bus]} {
            error "pair: the view has no port $bus"
        }
    }

    # Write the pair: the upper copy's south buses drive the lower copy's
    # north buses, and every other port is a port of the pair
    set ports {clk}
    set declarations {"  input clk;"}
    set connections {upper {.clk(clk)} lower {.clk(clk)}}
    dict for {name item} $buses {
        lassign $item direction top
        set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
        if {$name eq "clk"} {
            continue
        }
        foreach copy {upper lower} {
            if {($copy eq "upper" && [string match south_* $name]) || ($copy eq "lower" && [string match north_* $name])} {
                set net abut_[string range $name 6 end]
            } else {
                set net ${copy}_$name
                lappend ports $net
                lappend declarations "  $direction $range$net;"
            }
            dict lappend connections $copy ".$name\($net\)"
        }
    }
    set file [open $work_dir/pair.v w]
    puts $file "module hibiscus_prc_pair ([join $ports {, }]);"
    puts $file [join $declarations \n]
    puts $file "  wire \[[lindex [dict get $buses south_tmg] 1]:0\] abut_tmg;"
    puts $file "  wire \[[lindex [dict get $buses south_tlm] 1]:0\] abut_tlm;"
    foreach copy {upper lower} {
        puts $file "  hibiscus_prc u_$copy ([join [dict get $connections $copy] {, }]);"
    }
    puts $file "endmodule"
    close $file

    read_verilog $work_dir/pair.v
    link_design hibiscus_prc_pair
} else {
    # Link both copies from the block's netlist, each with the parasitics
    # of the block
    read_verilog $::env(PAIR_NETLIST)
    read_verilog $work_dir/pair.v
    link_design -hier hibiscus_prc_pair
    foreach copy {upper lower} {
        read_spef -path u_$copy $::env(PAIR_SPEF)
    }
}

# Drive both copies from one clock
set clock_period 625
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
    set clock_period $::env(CLOCK_PERIOD_PS)
}
create_clock -name clk -period $clock_period [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_case_analysis 0 [get_ports *_scan_en]
set_load 10 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Put the block's own budgets on the other ports. They count from the
# mean register arrival inside the block, which the views hide behind the
# clock pin, so the arrival is added here.
foreach {pattern direction max} {
    {*_in_* *_rst_n *_scan_in*} input 270
    {*_out_* *_scan_out*} output 300
    {upper_north_*} input 240
    {lower_south_*} output 240
} {
    set selected [get_ports $pattern]
    if {$direction eq "input"} {
        set_input_delay -clock clk -max [expr {$max + $mean_arrival}] $selected
        set_input_delay -clock clk -min $mean_arrival $selected
    } else {
        set_output_delay -clock clk -max [expr {$max - $mean_arrival}] $selected
        set_output_delay -clock clk -min [expr {-$mean_arrival}] $selected
    }
}

# Measure the abutted paths into the lower copy's north pins
set abutted [get_pins {u_lower/north_*}]
if {[llength $abutted] == 0} {
    error "pair: no north pins on the lower copy"
}
set through [expr {$mode eq "views" ? "-to" : "-through"}]
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths $through $abutted -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        error "pair: no $check path into the lower copy's north pins"
    }
    set worst_$check [get_property [lindex $paths 0] slack]
    report_checks $through $abutted -path_delay $delay -format full_clock_expanded -digits 1 \
        > $work_dir/abutted_${check}_${mode}_$lower.rpt
}
puts [format "pair: %s at %s ps %s %d abutted pins, setup slack %.1f ps, hold slack %.1f ps" $corner $clock_period $mode [llength $abutted] $worst_setup $worst_hold]
puts [format "pair: %s at %s ps %s whole pair, setup WNS %.1f ps, hold WNS %.1f ps" $corner $clock_period $mode [sta::worst_slack -max] [sta::worst_slack -min]]

set verdict [expr {$worst_setup >= 0 && $worst_hold >= 0 ? "PASS" : "FAIL"}]
puts [format "pair: %s %s at %s ps %s abutted setup %.1f ps, hold %.1f ps" $verdict $corner $clock_period $mode $worst_setup $worst_hold]
if {$verdict ne "PASS"} {
    exit 1
}
