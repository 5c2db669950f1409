# Clock tree check

source scripts/read_layout.tcl

set insertion_limit 380.0
set skew_limit 60.0
set report [open $::env(CHECK_REPORT) w]

# Take a pin's latency from the clock port, midway between early and late
set clock_port [get_ports clk]
set port_arrival [expr {([get_property $clock_port arrival_min_rise] + [get_property $clock_port arrival_max_rise]) / 2}]
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "clock_tree: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2 - $::port_arrival}
}

# Measure every register clock pin, and every clock pin of the SRAMs,
# whose register files have a read and a write clock
set sinks {}
set registers 0
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
        lappend sinks $pin
        incr registers
    }
}
set srams 0
foreach cell [get_cells -quiet -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend sinks $pin
            incr srams
        }
    }
}
if {$registers == 0 || $srams != 21} {
    error "clock_tree: $registers register and $srams SRAM clock pins, expected 21 on the SRAMs"
}
set latencies {}
set register_sum 0.0
foreach pin $sinks {
    lappend latencies [list [latency $pin] [get_full_name $pin]]
    puts $report [format "%8.1f %s" [lindex $latencies end 0] [get_full_name $pin]]
    if {[llength $latencies] <= $registers} {
        set register_sum [expr {$register_sum + [lindex $latencies end 0]}]
    }
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]
set mean [expr {[tcl::mathop::+ {*}[lmap item $latencies { lindex $item 0 }]] / [llength $latencies]}]
puts "clock_tree: $corner $registers register and $srams SRAM clock pins"
puts [format "clock_tree: $corner earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "clock_tree: $corner latest %.1f ps at %s" $latest $latest_pin]
puts [format "clock_tree: $corner mean %.1f ps, register mean %.1f ps" $mean [expr {$register_sum / $registers}]]

# Average the pass-through registers, north behind the north ports and
# south in front of the south ports
foreach {group cells} [list \
    north [get_fanout -from [get_ports north_*] -endpoints_only -only_cells] \
    south [get_fanin -to [get_ports south_*] -startpoints_only -only_cells]] {
    set values {}
    foreach cell $cells {
        if {[get_full_name $cell] eq ""} {
            continue
        }
        set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $pin] == 1} {
            lappend values [latency $pin]
        }
    }
    if {[llength $values] == 0} {
        error "clock_tree: no $group pass-through registers"
    }
    set values [lsort -real $values]
    puts [format "clock_tree: $corner $group pass-through %d registers, mean %.1f ps, from %.1f to %.1f ps" \
        [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end]]
}
close $report

set verdict PASS
if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
}
puts [format "clock_tree: $verdict $corner insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
    $latest $insertion_limit $skew $skew_limit]
if {$verdict ne "PASS"} {
    exit 1
}
