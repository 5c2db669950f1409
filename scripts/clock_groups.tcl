# Clock insertion by sink group

source scripts/read_layout.tcl
source scripts/endpoint_groups.tcl

set clock_port [get_ports clk]
set port_arrival [expr {([get_property $clock_port arrival_min_rise] + [get_property $clock_port arrival_max_rise]) / 2}]
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "clock_groups: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2 - $::port_arrival}
}

# Count the cells between the clk pin and a sink, clock gates included
array set cells_above {}
proc cells_to {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        error "clock_groups: [get_full_name $pin] is on no net"
    }
    set name [get_full_name $net]
    if {[info exists ::cells_above($name)]} {
        return $::cells_above($name)
    }
    if {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
        set ::cells_above($name) 0
        return 0
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "clock_groups: net $name has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    set input [lmap candidate [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $candidate lib_pin_name] ni {A CLK}} continue
        set candidate
    }]
    if {[llength $input] != 1} {
        error "clock_groups: no clock input on [get_full_name $cell]"
    }
    set ::cells_above($name) [expr {[cells_to $input] + 1}]
    return $::cells_above($name)
}

# Name the group of a sink: the SRAMs by kind and clock pin, the PRU slot
# registers apart from the rest of the PRU, other registers by unit
proc sink_group {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_full_name $pin]
    switch -glob -- $master {
        fakeregfile* {
            return "register files, [get_property $pin lib_pin_name]"
        }
        fakeram7* {
            return "coefficient SRAMs"
        }
        fakeram* {
            return "history SRAM"
        }
    }
    if {[string match u_pru.g_slot* $name]} {
        return "PRU slot registers"
    }
    return [unit_of [get_full_name [get_cells -of_objects $pin]]]
}

# Collect the sinks as the clock tree check takes them
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
        lappend sinks $pin
    }
}
foreach cell [get_cells -quiet -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend sinks $pin
        }
    }
}
puts "clock_groups: $corner [llength $sinks] clock sinks"

# Tally each group
foreach pin $sinks {
    set group [sink_group $pin]
    set value [latency $pin]
    set depth [cells_to $pin]
    if {$depth == 0} {
        error "clock_groups: [get_full_name $pin] is driven from the clk pin, with no clock tree"
    }
    lappend values($group) $value
    lappend depths($group) $depth
}

# Print the groups, earliest mean first
set rows {}
foreach group [array names values] {
    set list [lsort -real $values($group)]
    set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    set levels [lsort -integer -unique $depths($group)]
    lappend rows [list $mean $group [llength $list] [lindex $list 0] [lindex $list end] [lindex $levels 0] [lindex $levels end]]
}
puts [format "clock_groups: %-26s %6s %7s %7s %7s %s" group sinks min mean max cells]
foreach row [lsort -real -index 0 $rows] {
    lassign $row mean group count low high fewest most
    puts [format "clock_groups: %-26s %6d %7.1f %7.1f %7.1f %d-%d" $group $count $low $mean $high $fewest $most]
}
