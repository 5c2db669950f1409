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
source flow/settings.tcl
if {$mode eq "views"} {
    read_liberty $::env(VIEW_DIR)/hibiscus_prc_$lower.lib

    # Read the RVT buffers for the port driver
    foreach lib [lsearch -all -inline $liberty_files *_INVBUF_RVT_*] {
        read_liberty [string map [list _SS_ _${corner}_] $lib]
    }
} else {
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
    # north buses, and every other port is a port of the pair. Each copy
    # has a clock port of its own, so that each port driver loads one clock
    # pin, as a leaf of the chip's tree does.
    set ports {}
    set declarations {}
    set connections {upper {} lower {}}
    dict for {name item} $buses {
        lassign $item direction top
        set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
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
create_clock -name clk -period $clock_period [get_ports {upper_clk lower_clk}]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_case_analysis 0 [get_ports *_scan_en]

# Port drivers and loads, as the block's constraints give them
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% in every corner. The
# views hold this derate already.
if {$mode eq "flat"} {
    foreach macro $macro_masters {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
    }
}

# Time each input of a gate on its own. The timer's default picks the gates
# whose inputs it times as switching together by instance name, and gave
# one path of the upper copy 14.1 ps less slack than the same path of the
# lower copy.
source tools/timing_hooks.tcl
time_inputs_apart

# Put the block's own budgets on the other ports. They count from the
# mean register arrival inside the block. The views hide the registers
# behind the clock pin, so there the mean arrival is added. Flat, each
# copy's ports count from the clock pin of its register nearest the mean,
# picked as the block's constraints pick it.
if {$mode eq "flat"} {
    set ::clock_tree_built 1
    source /opt/signoff/sdc.tcl
    set outside [at_mean_arrival clk]
    if {![dict exists $outside -reference_pin]} {
        error "pair: no register arrival to count the ports from"
    }
    set reference [dict get $outside -reference_pin]
    regsub {^u_(upper|lower)/} [get_full_name $reference] {} reference_pin
    puts "pair: ports count from $reference_pin of each copy"
}
foreach {pattern direction max} {
    {in_* rst_n scan_in*} input 270
    {out_* scan_out*} output 300
    {north_*} input 240
    {south_*} output 240
} {
    foreach copy {upper lower} {
        set selected [get_ports -quiet [lmap name $pattern {string cat ${copy}_ $name}]]
        if {[llength $selected] == 0} {
            continue
        }
        if {$mode eq "flat"} {
            set outside [list -clock clk -reference_pin [get_pins u_$copy/$reference_pin]]
            set offset 0
        } else {
            set outside {-clock clk}
            set offset $mean_arrival
        }
        if {$direction eq "input"} {
            set_input_delay {*}$outside -max [expr {$max + $offset}] $selected
            set_input_delay {*}$outside -min $offset $selected
        } else {
            set_output_delay {*}$outside -max [expr {$max - $offset}] $selected
            set_output_delay {*}$outside -min [expr {-$offset}] $selected
        }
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

# Name where the worst paths of the whole pair run: inside one copy, across
# the abutment, or to or from a port of the pair
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        error "pair: no $check path in the whole pair"
    }
    set path [lindex $paths 0]
    set copies {}
    foreach end {startpoint endpoint} {
        set name [get_full_name [get_property $path $end]]
        lappend copies [expr {[regexp {^(u_upper|u_lower)/} $name -> copy] ? $copy : "port"}]
    }
    lassign $copies from to
    if {"port" in $copies} {
        set place "to or from a port"
    } elseif {$from ne $to} {
        set place "across the abutment"
    } else {
        set place "inside $from"
    }
    report_checks -path_delay $delay -format full_clock_expanded -digits 1 > $work_dir/whole_${check}_${mode}_$lower.rpt
    puts [format "pair: %s at %s ps %s whole pair, %s WNS %.1f ps %s, at %s" $corner $clock_period $mode $check \
        [get_property $path slack] $place $name]
}

# Compare the worst end of each copy, flat. The copies are alike inside, so
# their figures can differ only through the abutted pins and the ports.
if {$mode eq "flat"} {
    set ends {upper {} lower {}}
    foreach pin [concat [all_registers -data_pins] [all_outputs]] {
        if {[regexp {^(?:u_)?(upper|lower)[_/]} [get_full_name $pin] -> copy]} {
            dict lappend ends $copy $pin
        }
    }
    set figures {}
    foreach {check delay} {setup max hold min} {
        foreach copy {upper lower} {
            set paths [find_timing_paths -to [dict get $ends $copy] -path_delay $delay -group_path_count 1]
            if {[llength $paths] == 0} {
                error "pair: no $check path into the $copy copy"
            }
            lappend figures [format "%s %s %.1f ps" $check $copy [get_property [lindex $paths 0] slack]]
        }
    }
    puts [format "pair: %s at %s ps %s worst end of each copy, %s" $corner $clock_period $mode [join $figures {, }]]
}

set verdict [expr {$worst_setup >= 0 && $worst_hold >= 0 ? "PASS" : "FAIL"}]
puts [format "pair: %s %s at %s ps %s abutted setup %.1f ps, hold %.1f ps" $verdict $corner $clock_period $mode $worst_setup $worst_hold]
if {$verdict ne "PASS"} {
    exit 1
}
