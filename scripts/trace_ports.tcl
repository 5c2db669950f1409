# Nets on the worst paths through listed ports, clock paths included

source scripts/read_layout.tcl

set ports [split [string trim [exec cat $::env(TRACE_PORTS)]] "\n"]
set out [open $::env(TRACE_OUT) w]
set count 0
foreach port $ports {
    set nets {}
    foreach delay {max min} {
        sta::with_output_to_variable text [list report_checks -through [get_ports $port] -path_delay $delay \
            -group_path_count 5 -endpoint_path_count 5 -format full_clock_expanded -fields {net}]
        foreach line [split $text "\n"] {
            if {[regexp {^\s+(\S+) \(net\)} $line -> net]} {
                lappend nets $net
            }
        }
    }
    # Add the clock tree's nets for a clock port, whose arcs are its latency
    if {[sta::is_clock_src [sta::get_port_pin_error "port" [get_ports $port]]]} {
        foreach net [get_nets -quiet clknet_*] {
            lappend nets [get_full_name $net]
        }
        lappend nets $port
    }
    puts $out "$port [lsort -unique $nets]"
    incr count
}
close $out
puts "trace_ports: nets of the worst paths through $count ports written to $::env(TRACE_OUT)"
